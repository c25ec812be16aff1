..
   ------------------------------------------------------------------
   integration.rst : notes for chip integration
   ------------------------------------------------------------------

===============================================
Grasmere-IDM iterative demapper: integration
===============================================

1 Hand-off views
================

The block is delivered as the top's GDS with the slice abstracts and
timing models, the constraints by mode, the cell-list script, and a Vt-mix
and list-compliance report per level. The make targets that build each view
are listed below.

==========================  ==============================================
View                        Built by
==========================  ==============================================
restricted libraries        ``make build/lib/approved_cells.txt``
netlists                    ``make build/idm_slice/synth/idm_slice.v``
                            and the same for idm_top
placed databases and DEF    ``make place``
slice abstract and models   ``make slice-views`` (SS, TT and FF, each
                            written in a session of its own)
compliance reports          ``make cell-reports``
==========================  ==============================================

Routed databases, GDS and SPEF follow with the clock tree and routing
stages, which are not yet part of the flow.

2 Clocks and resets
===================

clk and pclk enter on the south edge. The two clocks are asynchronous, and
the only paths between them are the configuration and status handshakes
and the reset synchronizers, each bounded by one core period. rst_n and
presetn may be asserted asynchronously, must be held for at least 8 clk
and 4 pclk cycles, and are released by the block's own synchronizers.

3 Power
=======

The block is fed on its M9 straps under the chip's bumps. The static drop
limit of 3% is shared as 2.5% for the top's grid and 0.5% inside a slice.
The top's share assumes one bump per rail every 40 um in both directions,
each modelled as feed points spread over its 16 um pad. A bump pattern
with wider spacing must be checked again before it is accepted.

4 Test
======

The chip's decompressor sees 104 chains: chains 0 to 7 are the top's own,
and chain 8 + 24k + j is chain j of slice k. scan_en is held at 0 in
functional mode and is never registered inside the block.

5 Decoder and transmitter
=========================

The block takes the chip's symbols and hands LLRs to the decoder with the
Gray map, bit order and nominal sample values of the specification
(section 3). No transmitter mapping was given for the block, so the
chip's transmitter and the decoder must be checked against that table at
integration. A transmitter that reads the sign bit the other way inverts
every sign-bit LLR, which is half of all bits, and no frame decodes.

The decoder must return the priors of every complete pass 1 or 2. Before
software writes FLUSH, and before rst_n is released, it must discard the
passes whose priors it still owes and confirm this (specification
section 5.4), because a late stream would be taken for the next group
that uses the same tag.

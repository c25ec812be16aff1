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

5 Layout checks
===============

Three checks cover what the sign-off command does not measure across
the level boundary. Each is a make target that runs OpenSTA or OpenROAD
sessions of four threads, writes its report under ``build/checks/`` and
fails on a miss, a missing input, a missing report section, an unparsed
line or a session that stops. The checks read the routed views of both
levels (``final.v``, ``final.spef`` and ``final.def``). Another file can
be named by the variables ``CHECK_TOP_NETLIST``, ``CHECK_TOP_SPEF``,
``CHECK_TOP_DEF`` and the ``CHECK_SLICE_`` variables of the same
names, for example a placed
DEF with its estimated parasitics. The limits are listed below.

=========================  ================================================  ==========================
Target                     Measurement                                       Limit
=========================  ================================================  ==========================
``check-flat-timing``      setup and hold at SS and FF, modes func and       no negative slack
                           shift, top and slices linked flat and again
                           with the slice timing models
``check-boundary-clock``   mean clock arrival at the registers of each       30 ps spread (project's
                           slice and at the top's boundary registers,        own limit)
                           mode func, SS, TT and FF
``check-ir-shift``         static drop on VDD and VSS of each level in       0.5% in the slice, 2.5%
                           scan shift                                        at the top, of 0.63 V
=========================  ================================================  ==========================

5.1 Flat timing
---------------

The top's netlist is linked with the slice's, so every slice instance is
a module. The top SPEF is read, then the slice SPEF once for each
instance with ``read_spef -path``, and the mode's SDC with propagated
clocks. One corner is loaded a session. The worst paths through the
slice pins are listed apart from the worst path overall. A second
session reads the top with the slice timing model of the same corner,
and the flat report sets both sets of figures side by side, so that an
optimistic model shows as a negative difference.

5.2 Boundary clock
------------------

The model session gives the top tree's arrival at each slice's clk pin.
A session of the slice alone gives its own insertion from the clk pin
to its registers (minimum, mean and maximum). The flat session gives
the register arrivals of each slice and of the top's registers that
drive slice inputs or take slice outputs. The spread of those five mean
arrivals is held to 30 ps.

5.3 IR drop in scan shift
-------------------------

Every input and register output toggles at 25% of the shift clocks
(100 MHz, from the shift SDC), and the power is taken at SS. Each store
is given a fixed power in place of its view's (5 mW per
fakeram_256x128, 3 mW per fakeram7_64x256, 8 mW per fakeram7_256x256).
At the top each slice is a macro whose power is the slice's own shift
power from the slice run. Each grid is fed at its block pins on their
one layer (M6 in the slice, M9 at the top), as sign-off feeds it. M8
and M9 are given the resistance of the kit's extraction rules, because
the platform gives them none.

5.4 Running the checks
----------------------

The three targets are run as ``make check-flat-timing``,
``make check-boundary-clock`` and ``make check-ir-shift``. A func
session of the timing check also writes the boundary clock figures of
its corner, so both targets in one make call share those sessions. The
slice is checked before the top, whose IR session reads the slice's
shift power from the slice's report.

5.5 Results
-----------

The checks were run with the routed slice (``build/idm_slice/final.v``,
``final.spef`` and ``final.def`` of one routing run, and the slice views
of the run before) and the placed top (``build/idm_top/place.def``, with
a netlist and estimated parasitics written from it). The top had no
clock tree, so its timing and clock figures are not meaningful, and
both timing checks missed, as they must. The slice figures follow.

=======================================  ========  ========  ========
Figure                                   SS        TT        FF
=======================================  ========  ========  ========
slice insertion, minimum (ps)            251.4     187.6     151.4
slice insertion, mean (ps)               263.3     198.0     160.7
slice insertion, maximum (ps)            294.7     220.4     180.2
slice shift power (mW, 38.0 in stores)   45.8
slice drop VDD and VSS (% of 0.63 V)     0.20
=======================================  ========  ========  ========

The top's IR run stopped on the placed top, because the VDD pins of
u_slice2 and u_slice3 and 70 M6 straps over the south slices were not
connected to the grid (PSM-0069). The top's drop is therefore not yet
measured.

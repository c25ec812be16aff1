..
   ------------------------------------------------------------------
   r05_scan_stitching.rst : scan chains stitched after placement
   ------------------------------------------------------------------

========================================
R05 Scan chains stitched by location
========================================

The placement stage now stitches the chains after global placement
(flow/stitch.tcl). Flops are split into strips by x, and each chain runs
out from the scan-port edge and back, so both ends sit near the pins.
SDFH has only QN, so each SI takes the previous flop's QN and the data
inverts at every stage. Clock gates are left out, no chain ends on a
synchronizer's first stage, and a trace from every scan_in to its
scan_out, with every flop in exactly one chain, ends the step. The trace
was seen to fail once on a bad input (one SI tied back to its own QN:
"chain 3 does not reach scan_out[3]").

The chain figures follow (run P4, commit 72aef32).

=========  ======  ================  ======================================
Level      Chains  Length (flops)    Clocks
=========  ======  ================  ======================================
idm_slice  24      382 each          clk
idm_top    8       294 to 295        clk; chain 2 takes the 74 pclk flops
=========  ======  ================  ======================================

Each level is balanced, but across the 104 chains the spread is
(382 - 294) / 382 = 23% against the 5% target, because the top holds
2,355 flops against the 3,056 that a third of a slice would need. Top
chain 2 changes clock twice and needs two lockup latches, which are not
inserted yet. Both items are listed in signoff/pending.

The first stitched top failed setup by -240 ps: the slices' timing
views now have a clock-to-scan_out arc, and the flow constraints gave the
scan ports 40% of the core period in mode func, where they carry no
data. Mode func now gives them a token 1% (mode shift keeps the
specification's 4 ns of 10 ns). The results follow.

==========  ============  ============  ============  ============
Level       WNS P3 (ps)   WNS P4 (ps)   Overflow P3   Overflow P4
==========  ============  ============  ============  ============
idm_slice   +7.6          +6.1          0             0
idm_top     +45.8         +50.1         382           227
==========  ============  ============  ============  ============

Hold on the shift paths is neither repaired nor timed yet: the flow
constraints hold scan_en at 0, and each SI sits next to the previous
flop, so a shift-mode hold pass is needed after the clock tree.

..
   ------------------------------------------------------------------
   r13_top_grid.rst : top power grid judged at the bumps
   ------------------------------------------------------------------

=====================================
R13 The top's power grid at the bumps
=====================================

The top's 2.5% share of the static drop rests on one bump per rail every
40 um in both directions, each spread over a 16 um pad. Run record R12
measured that pattern on the release layout and found 2.74% on VDD. This
run makes the pattern part of the top's sign-off configuration, feeds
the project's shift IR check from the same points, and redesigns the
top's M7 to M9 straps from the drop maps until both modes meet the
share with margin.

Two layouts were judged. G0 is the release layout, rebuilt by make from
a commit after the release that leaves its layout files as they were
(its ir figures equal R12's on REL2 to the last digit). G1 is the
top with the new mesh, rebuilt from G0's slice by ``make top-route
top-gds THREADS=4``; the slice was not rebuilt. Both were made in a
working copy that held the release 1.0 RTL (the prior lane registers at
the top) and this record's changes, which entered the main line as
commits cbfb626 (bump feed points), a34f06b (shift check), 69334fb
(drop maps) and 9bb83fc (mesh), after the prior lane change of run
record R14. The commits named below are those. Run L4 (section 6) is the
same mesh with release 1.1's RTL.

1 Method
========

``make bump-sources`` writes signoff/idm_top.bumps.toml from the routed
top with scripts/bump_sources.py, and signoff/idm_top.toml includes it
beside the locked limits, so every sign-off run of the top feeds VDD and
VSS at the bumps' feed points (600 and 495 points on the M9 straps).
``make check-bump-sources`` generates the file again from the routed
DEF and fails where the committed copy differs. It runs in ``make ci``
and as a step of ``make signoff``. It failed on a hand-edited copy, on
a missing DEF, and on the file of G0 once G1 was routed.

The shift check (scripts/ir_drop.tcl) reads the same file. At the top it
turns the M9 pins into plain wires and feeds each supply at the listed
points, each a square pin box as wide as the strap under it. A point on
no wire of its net, or a line that it cannot parse, stops the check; a
malformed point was seen to stop it.

The sign-off's ir item ran with ``--only ir`` on a scratch copy of the
configuration that adds ``macro_mw.idm_slice = 93.284`` (the slice's
release figure), because no checkout here holds a sign-off run of the
slice. The drop maps come from the ir folder of each run through ``make
ir-map`` (scripts/ir_map.py): the worst pin drop of each pixel on the
left, the current of every M6 to M9 segment on a log scale on the right.

Mesh candidates were first judged in a scratch session that rebuilt the
top's grid on G0's routed database with the layout's own PDN script and
solved it with the instance powers and layer resistances of the
sign-off run's analysis, fed at the same bump points. It reproduced G0's
19.16 mV exactly, and its VDD figures for the chosen mesh equalled G1's
sign-off figures at every slice. One row of the horizontal channel lost
its VSS vias when the grid was rebuilt on the routed database, so the
session's VSS figures of the top's cells were not used; its slice
figures matched G0's sign-off run on both rails.

2 Drop maps
===========

runs/r13_drop_g0.png shows G0's VDD analysis and runs/r13_drop_g1.png
G1's, both on a scale of 0 to 20 mV.

.. image:: r13_drop_g0.png
   :width: 600

On G0 each slice appears in the voltage file as one point, 94.068 um
from the slice's west edge, and it holds the worst drop of the level.
The analysis draws the slice's whole current there, at the middle of
each of the slice's 35 M6 pin straps per rail. The current map shows every slice's current converging
on that vertical line. The sign-off's segment currents give the cause:
the nearest M7 VDD straps stood 3.308 and 1.732 um from the line, so
each M6 strap carried its share of about 4 mA along up to 3.3 um of
0.288 um M6 (1.8 mA and 2.5 mA on the two sides at u_slice2, 97.84 um).
VSS reads lower because its bump columns lie 6 and 8 um from the two
lines, against 14 and 12 um for VDD.

Trials that made one part of the path ideal at a time (resistance near
zero) on the mesh with the aligned M7 gave the share of each part of the
15.5 mV that remained at u_slice2:

====================================  ==========  =========
Part made ideal                       VDD drop    Saved
====================================  ==========  =========
none (M7 aligned, M8/M9 at 10.08 um)  15.5 mV     0
V6 (M6 to M7 vias)                    14.8 mV     0.7 mV
V7 and V8                             13.7 mV     1.8 mV
M9                                    13.5 mV     2.0 mV
M7                                    12.9 mV     2.6 mV
M8                                    3.5 mV      12.0 mV
====================================  ==========  =========

The via arrays are already at the deck's cut spacing (V6 4 x 7 cuts,
V7 21 x 7, V8 14 x 14 at each crossing), and M7 can be no wider than
0.544 um. The M8 straps, which carry the current sideways from the M9
straps to the slices' middles, hold most of the drop. The same trials on
the chosen mesh left 9.1 mV, of which an ideal M8 would save 6.9 mV, ideal
V7 and V8 1.8 mV, an ideal M7 1.3 mV, an ideal M9 1.1 mV and an ideal V6
0.7 mV.

.. image:: r13_drop_g1.png
   :width: 600

On G1 the slices still hold the worst points, at 9.1 mV (u_slice0 and
u_slice2) and 8.3 mV (u_slice1 and u_slice3). The top's own cells
reach 7.2 mV, at the west ends of the rows beside the staging stores
(x = 36.8 um).

3 Changes
=========

The trials changed the top's straps only. The outline, the slices and
the other layers are those of G0.

=====================================  ============================  ==========  ==========
Trial (scratch session on G0)          M7 and M8/M9 straps (width,   VDD, worst  VSS, worst
                                       spacing, pitch, um)           slice       slice
=====================================  ============================  ==========  ==========
G0 mesh                                0.544/1.976/5.04;             19.2 mV     15.7 mV
                                       1.6/3.44/10.08
M7 aligned to the slices' middles      0.544/0.072/5.504;            15.5 mV     13.9 mV
                                       1.6/3.44/10.08
and M8/M9 at 5.2 um                    1.6/1.0/5.2                   9.0 mV      8.3 mV
and M8/M9 at 2.92 um                   0.96/0.5/2.92                 8.8 mV      7.1 mV
and M8/M9 at 6.0 um                    2.0/1.0/6.0                   8.6 mV      6.0 mV
and M8/M9 at 5.6 um (chosen, G1)       1.6/1.2/5.6                   9.1 mV      8.5 mV
=====================================  ============================  ==========  ==========

The chosen row gives G1's sign-off figures; the scratch session read the
same 9.1 mV on VDD.

The M7 pitch of 5.504 um is a 36th of the 198.144 um step between the
two slice columns, and its offset of 4.072 um puts a VSS strap at
153.760 um and a VDD strap at 154.376 um, 0.308 um either side of the
west slices' line at 154.068 um, and the same pair at 351.904 and
352.520 um over the east slices. The rails stand 0.072 um apart, the
wide-metal spacing of M7. The pitch is wider than G0's 5.04 um, so M7
takes fewer tracks from the top's signals in the channels.

Against the chosen mesh, 2.0 um straps at 6.0 um read 0.5 mV lower on
VDD and 2.5 mV lower on VSS, and the other two trials no more than
0.3 mV lower on VDD. The chosen mesh keeps the 1.6 um straps of the
release, which passed the DRC deck there, and spaces the rails 1.2 um apart,
above the 1.0 um that the router's rule asks of wide metal (R12's trial
at 0.92 um broke it on every pair). M8 and M9 carry no signals, so the
denser mesh costs no routing.

4 Results
=========

The table lists each figure before and after, with its run and the
commit that made it. Drops are the worst departure from the supply at
any pin of the level: 0.7 V at TT for func (the sign-off's workload
power, 424.5 mW on G0 and 423 mW on G1), 0.63 V at SS for shift.

=====================================  ========  =====================  =====================
Figure                                 Limit     G0                     G1
=====================================  ========  =====================  =====================
top func drop, VDD (sign-off ir)       2.5%      2.74%, 19.2 mV at      1.31%, 9.14 mV at
                                                 u_slice2 (cbfb626)     u_slice0 (9bb83fc)
top func drop, VSS (sign-off ir)       2.5%      2.25%, 15.7 mV at      1.22%, 8.54 mV at
                                                 u_slice2 (cbfb626)     u_slice3 (9bb83fc)
top shift drop, VDD / VSS              2.5%      1.46% / 1.20%          0.68% / 0.67%
(``make check-ir-shift``)                        (a34f06b)              (9bb83fc)
slice func drop (its sign-off ir)      0.5%      0.48% (REL2)           0.48% VDD, 0.39% VSS
                                                                        (slice unchanged)
slice shift drop, VDD / VSS            0.5%      0.12% / 0.13%          0.12% / 0.13%
sum of both levels, func, VDD / VSS    3%        3.22% / 2.64%          1.79% / 1.61%
router markers, top                    0         0                      0
sign-off drc, top                      pass      pass (REL2)            pass (9bb83fc)
flow setup / hold, top                 met       met                    met
sign-off timing, top (setup / hold)    pass      +4.6 / +11.8 ps        +12.6 / +13.0 ps
                                                 (REL2)                 (9bb83fc)
flat timing, func SS setup /           0 ps      +7.6 / +11.6 ps        +14.0 / +24.3 ps
boundary                                         (REL2)                 (9bb83fc)
flat timing, hold, worst corner        0 ps      +13.9 ps (REL2)        +13.9 ps (9bb83fc)
top cell area (flow)                   none      3,422.6 um2            3,580.3 um2
=====================================  ========  =====================  =====================

The sign-off run of G1 with ``--only timing`` passed all eight of its
checks (slack, clocks, corners, parasitics, electrical, sdc,
constrained, exceptions)::

    PASS  slack        36 of 36 items passed, 192 s
    figures: period_ns=0.714 setup_slack_ns=0.012569 hold_slack_ns=0.013021

Its run with ``--only ir,drc`` passed both (drc 3 of 3 items, 2,525 s),
and the ir item read both rails as::

    PASS  ir           2 of 2 items passed, 653 s
    drop/VDD: 1.3056 % (at most 2.5), 9.14 mV at u_slice0 (154.068, 298.352)
    drop/VSS: 1.2197 % (at most 2.5), 8.54 mV at u_slice3 (352.212, 100.528)

The top's cells grew by 158 um2 (4.6%) in G1. The placement and repair
of G1 differ from G0's because the M7 straps moved; G1's global route
read setup 4.3 ps short before repair, against 274.6 ps on G0, and the
routed flow met both with the same margins.

5 Not run or not met
====================

- No whole sign-off run of either level was made here, and no ``make
  signoff``. The top's ir item ran with the slice's power given as
  93.284 mW, the release figure, because its levels need a whole run of
  the slice; the slice's own ir run on G1's checkout drew 93.3 mW.
- The slice's own ir item ran on G1's checkout with ``--only ir``
  (0.48% on VDD, 3.37 mV, as in REL2, and 0.39% on VSS), not with the
  release bars. The top's change does not reach the slice's layout.
- The boundary clock, crosstalk, equivalence and the gate simulations
  were not rerun on G1, though the top's netlist changed with the
  new placement and repair.
- The top's analysis draws each slice's current at the middle of its M6
  pin straps, not where the slice's cells draw it, so the top's figure
  at a slice is that of one line of points per slice. The mesh is built
  for that line; a view of the slice with its current spread over its
  pins would read differently, most likely lower.
- The drop at the bumps depends on how each bump meets the grid. The
  feed points lie on the one M9 strap of the bump's rail nearest to it,
  4 um apart over the 16 um pad, as in R12; a pad that also reaches the
  rail's other straps under it would read lower. A bump pattern offset
  from the one assumed was not analysed.
- The row ends beside the west stores read up to 7.2 mV on VDD, the
  worst of the top's own cells; they meet the share and were not
  examined further. The grid generator still drops 42 M2 to M5 vias at
  x = 36.522 um, as in the release.
- The drc item ran the deck on 376 of the die's 1,880 windows, the
  sample that the sign-off command draws; the other windows of G1 were
  not checked. It left out 521,272 markers in 13 rules that the kit's
  own blocks break too, as in the release.
- Current density is not judged, since ASAP7 gives no limits. The
  largest segment current fell from 7.9 to 5.7 mA on VDD and from 8.6 to
  5.0 mA on VSS.

6 The mesh with release 1.1's RTL
=================================

Run L4 rebuilt the top at commit 9bb83fc on L3's slice (run record R14),
with the prior lane registers gone (``make route gds``, 8 threads). It
routed with no marker and met the flow's setup and hold, with 499 tracks
of overflow left by the last global route. The sign-off command with
``--only ir,slack,electrical`` on the same scratch copy of the
configuration passed all three::

    PASS  ir           2 of 2 items passed, 695 s
    drop/VDD 1.3054 % (at most 2.5), 9.14 mV at u_slice0 (154.068, 298.352)
    drop/VSS 1.2193 % (at most 2.5), 8.53 mV at u_slice3 (352.212, 100.528)
    figures: setup_slack_ns=0.00606 hold_slack_ns=0.007979

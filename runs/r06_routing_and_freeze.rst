..
   ------------------------------------------------------------------
   r06_routing_and_freeze.rst : clock trees, routing, GDS, RTL freeze
   ------------------------------------------------------------------

==============================================
R06 Clock trees, routing, GDS and RTL freeze
==============================================

Both levels now run from the netlist to a routed, filled and extracted
layout and a merged GDS (flow/cts.tcl, flow/route.tcl, scripts/def2gds.py).
The slice's views are written from the routed slice and its SPEF, one
corner a session. This record gives the causes and fixes of each step in
the order they were found. The final figures are those of run F5 (commit
b859c5b); the sign-off excerpts are in runs/signoff_slice.txt and
runs/signoff_top.txt.

Clock tree
==========

The first slice tree clocked the stores from a leaf net 52 um away, and a
store's clock pin loads a leaf buffer like a dozen registers, so the
stores were clocked 72 ps after the registers that feed them at FF. With
the stores' 50 ps hold, the hold repair then padded the address paths,
which are also the slice's longest, and setup fell to -881 ps. Each store
now takes its clock from a buffer of its own at its pin, fed one level
above the nearest leaf buffer. The address hold miss at the stores went
from -66 ps to met.

Shift-mode hold on the chains is repaired with the shift constraints and
only the SI pins as ends. A first pass that took every end padded
functional paths against the 10 ns shift clock and cost setup in func.
Where top chain 4 changes between clk and pclk, a lockup latch (DLLx1)
clocked by the first clock is placed, and cdc.sdc bounds its output path.

Routing
=======

=================================================  ========================
Finding                                            Fix
=================================================  ========================
4 spacing markers on M4 at the bottom pins of the  stacked stores keep
lower store of each column                         0.48 um apart
top global route failed: 1,050 nets across 879     west column 40 to 60 um
tracks beside the staging stores (5.6 um gap)
route stage timed ideal clocks, and re-read wire   clock_tree_built set in
values replaced extracted parasitics with          the stage; wire values
estimates: sign-off found input hold 20 to 33 ps   set once a session;
short at the slice's ld_data ports                 hold repaired again on
                                                   extracted wires
scan_en held constant in the flow, so its tree     tree repaired with the
was never repaired: 12 pins at 399 ps slew         case hold lifted, in
against 320                                        placement, tree, route
37 to 48 router violations where the slices'       prior turn registers
corners meet the channel crossing (188 um slices)  35 um from the crossing
=================================================  ========================

RTL freeze
==========

The slice outline comes from the routed slice at the 200 x 200 um first
outline: 11,387 um2 of macros and 9,976 um2 of cells at 54.7% asked for a
core of 34,456 um2 at 62%. The slice is now 188.16 x 188.16 um, a whole
number of its M6 periods, and its routed utilization was 62.0% (F2) and
is 64.2% (F5), after the SLVT change below. The
block is 461.32 x 396.32 um, 182,830 um2, at an aspect ratio of 1.16:1.
Two RTL changes came from the four-state reset simulation of the netlists
before the freeze (commit e2ab9cf); none came after it.

Results
=======

Run F2 met timing in the slice but left it at 36.7% SLVT instances
against the 28% cap (24.7% after placement): the tree and the repairs
after it swapped cells to SLVT. Repairs after placement now pick no SLVT
cell in the slice; run F5 has 4.9% SLVT, meets timing, and reaches 64.2%
utilization with the larger LVT cells. At the top, the mesh on M7 to M9
went to half its pitch after sign-off read 3.4% of static drop against
2.5%. The figures of the flow's own reports follow (setup at SS and hold
at FF on extracted wires; for the F5 top, on the global routes, since
extraction refused its shorts).

==========  ======  ========  ========  =======  ======  ==========  =====
Level       Run     Setup     Hold      Router   Util.   Cell area   SLVT
                    WNS (ps)  WNS (ps)  markers
==========  ======  ========  ========  =======  ======  ==========  =====
idm_slice   F2      0         0         0        62.0%   10,030 um2  36.7%
idm_slice   F5      0         0         0        64.2%   10,802 um2  4.9%
idm_top     F2      -305.5    0         5        82.9%   2,667 um2   17.7%
idm_top     F5      -445.5    -3.2      4        83.1%   2,981 um2   n/m
==========  ======  ========  ========  =======  ======  ==========  =====

The chains are 24 x 382 flops in each slice and 8 x 294 to 295 at the
top. The flow reads the top about 300 to 450 ps short of setup on three kinds
of path, none of which the layout can close on its own.

- Prior lanes of the west slices: from the east ports through 230 um of
  horizontal channel to the turn registers, about 640 ps where 330 are
  left after the 320 ps input budget.
- The LLR link: lane 1's sequence number from the slice pin through the
  top's compare to the clock gates of the output register, whose clock
  comes 120 ps before the slices' registers and which ask 84 ps of setup.
- Prior stream control (stream_tag, lane_slot) from the east column to
  all four slices and the scheduler.

Sign-off reads the F5 top closer: setup -146.8 ps at SS on 232 ends,
all on paths from the ports sym_valid, llr_ready and pri_data into the
top's first registers and clock gates, and hold met at every corner. On
an earlier layout (F4) the flat timing check read the boundary paths
within 93 ps (runs/checks_layout.txt as committed then; the file now
holds the release run's checks, and git keeps the earlier text).

Each needs an RTL change after the freeze, with this record as its reason:
a pipeline stage on the prior lanes at the east column (the turnaround
has 6 cycles in hand), a load decision that does not pass the clock
gates, and a copy of the prior controls for each slice. They are listed
in signoff/pending.

Not run or not met
==================

- The top's setup and its 5 router markers are open (signoff/pending).
- Chain lengths across the levels stay 23% apart (382 against 294).
- The flat timing and boundary clock checks (mk/checks.mk) were run on
  F2; their results were in runs/checks_layout.txt, which now holds the
  release run's checks (git keeps the earlier text).

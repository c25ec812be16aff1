..
   ------------------------------------------------------------------
   r18_outline_62.rst : slice outline at 62% and the top with it
   ------------------------------------------------------------------

============================================
R18 Slice outline at 62% and the top with it
============================================

Release 1.1.1's slice routed at 60.8% utilization in its 188.16 um
outline (run REL12), below the 62% +- 1 band. The outline was derived
again from REL12's routed slice (specification, section 13): a side of
185.856 um, the only nearby multiple of the M6 period whose column step
(195.84 um) holds exactly 36 of the top's M7 strap pitches (5.44 um). The
block follows at 456.712 x 391.712 um. The floorplan sections were read
against the requirements before the runs below (review log, findings 31
to 36); the slice's scan inputs were then held at the ends of its
control edge, and the specification corrected. Both runs used 8 threads
on one build, and the slice of N2 is N1's byte for byte.

=====  =======  ==========================================  ==========================================
Run    Commit   Change                                      Result
=====  =======  ==========================================  ==========================================
N1     35796a1  outline 185.856 um (slice) and 456.712 x    slice 62.14% routed, +4.1 / +11.4 ps;
                391.712 um (top), pins, register columns    top sign-off -0.6 ps on llr_data[632],
                and M7 straps moved with the edges          2 of 786 output endpoints
N2     5e5b718  top outputs left out of the flow's          top +4.9 / +12.4 ps, outputs +77.9 ps;
                functional hold repair                      6,431 hold buffers (REL12: 11,160)
=====  =======  ==========================================  ==========================================

1 Slice
=======

Each stage landed within 0.1 point of the utilization predicted from
REL12's cell areas, and the routed slice sits near the middle of the
band. The core is 33,719 um2 (680 rows of 3,401 sites).

===========  ==========  ==========  ======
Stage        Predicted   N1          REL12
===========  ==========  ==========  ======
floorplan    56.8%       56.77%      55.42%
placement    59.8%       59.69%      58.35%
clock tree   61.5%       61.27%      60.03%
routed       62.3%       62.14%      60.80%
===========  ==========  ==========  ======

The routed cell area fell from 9,616 to 9,567 um2, and sign-off (slack,
electrical and ir items alone) read setup +4.1 ps and hold +11.4 ps,
against +4.0 and +11.3 ps in REL12. The first global route of the slice
overflowed by 7 tracks (REL12: 15). The slice's drop fell from
0.45 / 0.49% to 0.40 / 0.39% (VDD / VSS): the worst cell is again a
clock buffer, now clkbuf_leaf_126_clk beside the east store columns, and
the slice's 34 and 35 M6 supply pins feed a core 2.5% smaller through
the same strap pitches. The straps were left as they are. The 308 east
pins stand 0.576 um apart from 7.5 to 184.3 um of the east edge, and the
slice's scan inputs at 0.7 to 11.2 um and 180.5 to 184.5 um.

2 Top in N1
===========

The top's first global route overflowed by 668 tracks (REL12: 850), and
the detailed router ended with no marker. Sign-off failed on two output
ports::

    output_setup/func/SS  -0.000595 ns (at least 0), u_llr_merge.entry1_data[632]$_DFF_P_/QN
                          to llr_data[632]; 2 of 786 endpoints miss, by 0.001187 ns in all

The path from the output entry to the port held six hold buffers, four
before the output multiplexer and two after the output buffer, 150 ps
at SS on a path that must end 320 ps before the edge. Sign-off read
+141.5 ps of hold at FF on the same lane with them. Four to six such
buffers stood on 620 of the 640 LLR lanes in N1 and on 615 in REL12,
whose +2.7 ps on llr_data[126] was the same limit. The output budget of
0 ps for hold is set against a register of the top's own tree. Before
any hold repair the flow's own timing read llr_data[632] +61.8 ps at FF
after the clock tree and +111.5 ps on global routes, yet the functional
hold repair at global route, which inserted 5,527 buffers in N1, put the
buffers there. The cause inside the repair was not found.

3 Fix in N2
===========

The top's functional hold repair now leaves the output ports out, with
a set_false_path -hold on them that is taken away again after each
repair (hold_repair_skips_outputs in flow/idm_top.tcl). The sign-off
constraints are unchanged, so sign-off still judges every output's hold.
The slice keeps its repair as it was, because its outputs feed the
top's registers and their hold is judged at the boundary.

============================================  ===========  ===========
Top figure                                    N1           N2
============================================  ===========  ===========
hold buffers                                  10,970       6,431
cell area, routed                             3,389 um2    3,036 um2
flow's own worst setup                        +3.49 ps     +5.55 ps
sign-off setup, worst (func SS)               -0.6 ps      +4.9 ps
sign-off output setup (func SS)               -0.6 ps      +77.9 ps
sign-off hold, worst (func FF)                +14.1 ps     +12.4 ps
sign-off output hold, worst (func FF)         +91.7 ps     +60.2 ps
top drop at the bumps, VDD / VSS              not run      1.32 / 1.39%
flat timing, func SS setup / boundary         +3.92 /      +5.47 /
                                              +23.12 ps    +24.64 ps
============================================  ===========  ===========

In N2 the functional hold repair at global route inserted 3,044 buffers.
The worst output hold is now apb_prdata[9] (+60.2 ps at FF, against the
pclk budget), which was never padded. The worst setup path of N2 is a
prior input, pri_data[131] to
u_pri_split.in_data[131], whose budget of 320 ps leaves the port
register 394 ps. The worst hold is a scan hop inside the prior input
register (in_data[380] to in_data[508] SI, +12.4 ps at FF), which the
flow's 12 ps hold margin sets; REL12's worst, a hop in the same
register, read +14.0 ps. The top's drop peaks at the slices' supply
lines (u_slice2 and u_slice3, 152.907 and 348.747 um), where the M7
straps stand 0.308 um either side.

Not run on N1 and N2: the full sign-off, the crosstalk, shift IR and
boundary clock checks, and the hand-off.

4 Release run REL13
===================

REL13 ran ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout
of fc5ee93 with an empty build folder and 8 threads
(runs/make_signoff_summary_rel13.txt). It rebuilt N2's layout (same cell
areas, 62.1% in the slice) and passed 13 of its 15 steps. Both sign-off
steps stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own (exit 2)

The makefile had passed ``--record`` beside ``--release``, which the
sign-off command refuses. The makefile now leaves ``--record`` out of a
release run, which must follow a recorded one. The sign-off command has
therefore not yet run on the new outline as a whole: release 1.2 is not
signed off, and N2's partial runs (slack, electrical and ir items) are
the only sign-off figures of this outline.

=================================================  ==============  ===========
Project check in REL13                             Figure          Limit
=================================================  ==============  ===========
flat timing, func SS setup / boundary (flat)       +5.47 / +24.64  0 ps
flat timing, hold at FF (flat)                     +12.75 ps       0 ps
boundary clock, mean spread                        4.2 to 4.8 ps   30 ps
shift IR, slice VDD / VSS                          0.12 / 0.12%    0.5%
shift IR, top at the bumps, VDD / VSS              0.69 / 0.72%    2.5%
slice utilization, routed                          62.1%           62% +- 1
chains, equivalence, scan and reset simulation     pass            pass
=================================================  ==============  ===========

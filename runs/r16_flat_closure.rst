..
   ------------------------------------------------------------------
   r16_flat_closure.rst : flat timing and top wires after release 1.1
   ------------------------------------------------------------------

================================================
R16 Flat timing and top wires after release 1.1
================================================

Release run REL11 failed two project checks (run record R15): flat
timing missed by 8.49 ps on a load input of u_slice3 and by 5.38 ps on a
prior input of u_slice0, and seven of the top's M7 wires ran over the
south slices. The runs below started from REL11's slice, which none of
them changed, and rebuilt the top from its floorplan with 8 threads.

=====  =======================  ================================================  ====================================
Run    Commit                   Change                                            Result
=====  =======================  ================================================  ====================================
M1     3ac1c8d + pins           views with derates; south pins of the east        first global route 4,313 tracks over;
                                slices' scan all at the vertical channel          stopped in detailed routing
M2     3ac1c8d + pins           scan ports split between the vertical channel     overflow 850; 0 wires over slices;
                                and the east column by slice pin position         flow -16.55 ps, flat -15.94 ps
M3     M2 + hook margin         routed repair with a 25 ps setup margin           flow -14.81 ps; dropped
M4     4ff4082                  setup repair on the full extraction after         flow +4.92 ps, flat +4.93 ps
                                routing
=====  =======================  ================================================  ====================================

1 Slice models
==============

The two failing paths were timed again on REL11's layout with their
reports expanded. On the load path the slice's internal data path (six
buffers, four of them for hold) takes 218.7 ps from the pin to
u_load.in_data[34]/D and its clock takes 263.9 ps from the clk pin to the
register. Flat, the derates make the data 5% later and the capture
clock 5% earlier. The slice's SS model was written from an SDC without
derates, and the top's derate reaches a model's delay arcs but not its
setup and hold arcs, so the model's setup arc held none of that
variation: -60.37 ps in the table row that the path used, where the flat
figures give -36.8 ps.

==========================================================  ===========  ===========
Path on REL11's layout (func, SS)                           Flat (ps)    Models (ps)
==========================================================  ===========  ===========
u_stage.pair1_data[162] to u_slice3/u_load.in_data[34]      -8.49        +15.71
same, model written with the slice's derates                             -8.64
u_pri_split.in_data[105] to u_slice0/u_soft.in_data[105]    -5.38        +14.47
same, model written with the slice's derates                             -5.54
==========================================================  ===========  ===========

Written with the derates, the model's setup arcs moved by 16 to 54 ps
and its hold arcs by 13 to 30 ps, and its clock-to-output and clock tree
arcs stayed the same to the last digit. Both view SDCs now source their
level's derates (3ac1c8d). An empty list of macros in the derate file
was tried on a small design and changes nothing, so a session with the
model alone keeps the 5%.

2 Top wires over the slices
===========================

The seven wires of REL11 joined scan ports under u_slice3 and u_slice2
to buffers in the horizontal channel: the pin placer had spread the
south pins over the whole edge, and the repairs then placed buffers in
the 5 um strip under the slices. The south pins now stand under the west
column, at the foot of the vertical channel and under the east column.

With every scan port of the east slices at the vertical channel (M1) the
first global route overflowed by 4,313 tracks, mostly on M2, M4 and M6
at the west end of the horizontal channel's east half (tightest at 288,
203 um, 141%). A count of the global routes across that channel gave
310 to 413 nets at each point east of the vertical channel, against 110
to 153 west of it: the west slices' prior and LLR lanes fill it. A
slice's scan inputs sit at the two ends of its control edge and its scan
outputs in the middle (95.8 to 110.5 um), so in M2 each port went to the
foot nearer its slice pin. The first global route then overflowed by
850 tracks (REL11: 499), tightest at 287, 197 um (126%), and the router
left no violation.

=========================================  =======  =====  =====
Top wires (crosstalk check, top_wires)     REL11    M2     M4
=========================================  =======  =====  =====
shapes above the slices' track layer       7        0      0
shapes on or off the reserved M6 tracks    0        0      0
=========================================  =======  =====  =====

3 Top timing
============

With the corrected models the top's flow ended M2 at -16.55 ps on
u_pri_split.in_data[116] to u_slice0/pri_data[116], a prior lane that
crosses the horizontal channel and rises the vertical one. The repair
on routed wires had read the design at +4.09 ps with its quick
extraction, which prices most nets roughly and takes their coupling to
ground. A wider margin for that repair (M3) changed four cells and left
-14.81 ps. M4 repairs setup once more after it, on the full extraction
that the flow writes: that repair read -29.35 ps on the same path,
swapped three cells to a faster threshold and left +5.35 ps.

==========================================  =========  =========  =========
Figure (func)                               REL11      M2         M4
==========================================  =========  =========  =========
flow setup, SS                              0          -16.55     +4.92
flat setup, SS (through the models)         -8.49      -15.94     +4.93
                                            (+4.86)    (-16.43)   (+4.71)
flat boundary setup, SS                     -8.49      -15.94     +6.01
flat hold, FF (through the models)          +11.58     n/m        +13.78
                                                                  (+14.35)
flat boundary hold, FF                      +58.57     n/m        +62.77
top sign-off setup / hold (--only)          +6.1 /     n/m        +2.7 /
                                            +8.0                  +14.0
top sign-off ir, VDD / VSS                  1.31% /    n/m        1.35% /
                                            1.22%                 1.22%
first global route overflow (tracks)        499        850        850
==========================================  =========  =========  =========

The top's sign-off figure of +2.7 ps is an LLR output port
(u_llr_merge.read_entry[0] to llr_data[126]); its worst internal path
is +13.7 ps, u_slice1/llr_seq[1] to u_llr_merge.fill[1]. Mode shift
met flat at SS (+196.5 ps setup). The shift run at FF was not looked at
before the release run.

4 Left as it is
===============

The horizontal channel east of the vertical one stays the block's most
crowded region, and the first global route still overflows there. The
prior lanes to u_slice0 keep the top's smallest margins after the LLR
outputs.

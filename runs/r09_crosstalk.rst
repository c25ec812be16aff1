..
   ------------------------------------------------------------------
   r09_crosstalk.rst : slice timing with the reserved M6 tracks occupied
   ------------------------------------------------------------------

=====================================================
R09 Crosstalk from the top's wires over the slices
=====================================================

The slice leaves every third M6 track free (offset 0.144 um in each
0.192 um period) so that the top can route its buses over it. The slice
is extracted and signed off with those tracks empty. This record times
the slice of run F5 with a wire on every reserved track and an allowance
for opposite switching, and compares it with the same flow on the empty
tracks. ``make check-crosstalk`` (mk/crosstalk.mk,
scripts/crosstalk_slice.tcl, scripts/crosstalk_spef.py) repeats it on
whatever slice and top layouts the build holds. With the F5 slice it
fails: the slice misses setup at SS by 81.4 ps and hold at FF by 3.4 ps
once the tracks are occupied.

1 Method
========

The slice's final DEF is read in OpenROAD and extracted with the flow's
RC rules, as the route stage does, with couplings down to 0.01 fF kept
as couplings. For the occupied case, one net tied to nothing is added on
every reserved M6 track, over each stretch of 2 um or more that no slice
shape (with its spacing) blocks, and the layout is extracted again. The
table below gives the tracks of the F5 slice.

=====================================  ==============
Reserved M6 tracks                     F5 slice
=====================================  ==============
tracks in the die                      980
under the 35 VDD and 35 VSS straps     140
occupied, the whole 188.16 um width    840
slice signal, pin or macro shapes      0
aggressor wire in all                  158,054 um
=====================================  ==============

OpenSTA has no crosstalk engine, so the Miller factor is applied to the
numbers. A small script turns every coupling between a slice net and an
aggressor into ground capacitance on the slice node: twice the coupling
in the SPEF that is read for late (max) delays, none in the one read for
early (min) delays. Couplings between slice nets are grounded at factor
1, as in sign-off, so the difference from the base is due to the top's
wires alone.

Late and early paths thus take opposite factors, whatever the check.
For setup, the launch clock and the data see factor 2 and the capture
clock factor 0. For hold, the launch clock and the data see factor 0
(aggressors switching in the same direction) and the capture clock
factor 2. A factor of 2 on a hold data path would slow it and so help
hold, which would be optimistic. Common clock pessimism is removed up
to the branch point as usual. For comparison, each session also reports
the slack with factor 2 on both sides ("factor 2 on both").

Each mode (func, shift) is timed in its own session at SS and at FF, with
the slice's sign-off SDC, propagated clocks, recovery, removal and
clock-gating checks, and the parasitics read before and after the SDC.
The limits are setup at SS and hold at FF in the occupied case. The base
is timed the same way, with no aggressor nets.

2 Results
=========

The slice's worst slacks are given below, base against occupied. The
base lies within 1.2 ps of the sign-off figures of F5 (+57.4 ps setup,
+17.7 ps hold). The sign-off extraction sets via resistances, which the
flow's extraction leaves out.

==============================  =========  ==========  ================  ===========
Worst slack (ps)                Base       Occupied    Factor 2 on both  Factor 1
==============================  =========  ==========  ================  ===========
setup, func, SS                 +56.7      **-81.4**   -24.3             +27.6
setup, shift, SS                +4711.0    +4594.5     +4645.0           +4687.9
hold, func, FF                  +18.9      **-3.4**    +14.1             +18.9
hold, shift, FF                 +19.1      **-0.8**    +18.8             +19.1
hold, func, SS                  +45.6      +12.1       +33.6             +45.6
setup, func, FF                 +198.2     +125.0      +149.7            +181.6
==============================  =========  ==========  ================  ===========

The last column has both factors at 1: the tracks carry wires that do
not switch. Their ground capacitance alone costs 29.2 ps of setup at SS
and no hold.

In func at SS, 17 endpoints miss setup (TNS -600.8 ps), all of them at
input ports. The worst register-to-register setup slack falls from
+76.0 ps to +11.5 ps and is still met. The endpoints that miss are listed
below.

====================================  ===============================  ===============  ===============
Start                                 End (pin)                        Occupied (ps)    Base (ps)
====================================  ===============================  ===============  ===============
scan_in[22]                           u_bm.proj_a[1][4][5] (SI)        -81.4            +61.4
scan_in[3]                            u_bm.proj_a[1][4][1] (SI)        -67.6            +81.2
scan_in[1]                            u_bm.proj_a[1][5][1] (SI)        -66.1            +83.2
scan_in[13]                           u_bm.proj_a[0][2][14] (SI)       -59.4            +56.7
scan_in[19]                           u_bm.proj_a[1][1][0] (SI)        -55.2            +67.7
scan_in[17]                           u_bm.out_pen[130] (SI)           -52.9            +84.6
llr_next[3]                           u_llr_out.next_seq[3] (D)        -44.9            +78.1
llr_next[1]                           u_llr_out.next_seq[1] (D)        -37.4            +79.7
scan_in[11], [12], [2], [16], [6]     u_bm scan flops (SI)             -36.7 to -1.9    +66.2 to +101.5
scan_in[14]                           u_corr.z_im[1][0][11] (SI)       -0.1             +85.5
pri_valid, pri_tag[1], pri_tag[0]     u_soft.in_valid, in_tag (D)      -25.2 to -16.5   +66.8 to +82.4
====================================  ===============================  ===============  ===============

The worst path loses 142.8 ps. Its input budget counts from the mean
clock arrival, which the coupling on the slice's clock tree makes 37 ps
later. The scan_in[22] port net goes from 5.9 to 17.9 fF (+20 ps), and
the last rebuffered net from 9.6 to 27.6 fF, with 168 ps slew at the SI
pin (+50 ps, and +16 ps of setup time). The capture clock arrives 11 ps
earlier at factor 0. In all, 6,794 slice nets couple to the aggressors,
with 10,194 fF of coupling, and 407 of them with more than 5 fF. The
largest are the long M6 port nets (scan_in[11]: 15.9 fF, 79% of its
capacitance) and the clock tree (299 clock nets, 634 fF; clknet_2_2__f_clk:
15.9 fF, 65%).

Hold misses at FF on four scan hops into the LLR output stage in func
(u_llr_out.g_entry[12].held_beat[84] to g_entry[13], -3.4 ps; then
-2.6, -1.3 and -0.7 ps; TNS -8.0 ps), which lost 29 to 34 ps each, and on
five input ports in shift (ld_data[53], [76], [82] and pri_data[100],
[101], -0.8 to -0.2 ps; TNS -2.6 ps).

3 Top's wires over the slices
=============================

The top's final DEF was read with the slice's abstract, and every signal
shape on M6 or above was clipped to each slice's outline and taken into
the slice's coordinates (u_slice0 and u_slice1 in R0, u_slice2 and
u_slice3 in MX, as flow/idm_top.tcl places them). The F5 top has no wire
over a slice. The shapes that touch a slice are pin landings and vias
at its edge, and none reaches more than 0.064 um into it, as the table
below shows.

==========  ======  ===========  ==========  ========  =========  ===========
Slice       Orient  Edge shapes  Deepest     Reserved  Off track  M7 and up
==========  ======  ===========  ==========  ========  =========  ===========
u_slice0    R0      466          0.064 um    0         0          0
u_slice1    R0      470          0.064 um    0         0          0
u_slice2    MX      460          0.064 um    0         0          0
u_slice3    MX      480          0.064 um    0         0          0
==========  ======  ===========  ==========  ========  =========  ===========

The west slices' lanes thus reach the east column through the channels
in F5, and the slice's timing under the top's actual wires is the base.
The occupied case bounds any top layout whose M6 wires over a slice
stay on the reserved tracks, which the slice's abstract enforces (it
closes the other two tracks of every period). It does not bound top
wires on M7 or above over a slice, so the check fails on any such wire
as well as on any M6 wire off the reserved tracks. A flat timing run of
the top with its slices was not made, because the top's layout cannot
be extracted while its shorts stand.

4 Fix
=====

The run of the same check on layout T6 (the new top RTL, and a slice
routed by the corrected flow) read the occupied case 50.3 ps short of
setup at SS and 16.4 ps short of hold at FF, and found one top wire on M7
running 90 um over u_slice3 (net1678). Closing the slice against the
occupied tracks would ask the repairs to see wires that do not exist in
the slice, on the very ports that take the top's budgets, so the top is
kept off the slices instead. The top's route stage gives the global
router no capacity on M6 and M7 over each slice, 1 um inside its edges
(partition_route_blockages in flow/idm_top.tcl), and the detailed routes
follow the global ones. A routing obstruction was tried first and met
the M7 power straps as 296 shorts.

With the top kept off the slices the occupied case no longer arises. The
check still times and reports it, and judges the top's wires over the
slices instead (XTALK_JUDGE_TRACKS=1 in mk/crosstalk.mk restores the old
verdict for a top that routes on the tracks). Trial T7, the layout that
the release run rebuilds, has no top wire over any slice, as the table
below shows.

==========  ===========  ==========  ========  =========  ===========
Slice       Edge shapes  Deepest     Reserved  Off track  M7 and up
==========  ===========  ==========  ========  =========  ===========
u_slice0    472          0.064 um    0         0          0
u_slice1    453          0.064 um    0         0          0
u_slice2    464          0.064 um    0         0          0
u_slice3    460          0.064 um    0         0          0
==========  ===========  ==========  ========  =========  ===========

The reserved tracks stay free in the slice, for a later top that closes
the slice against them.

5 Not covered
=============

- The bound has no timing windows: every aggressor switches at the
  worst moment in the worst direction, on every path at once.
- Couplings between slice nets stay at factor 1, as in sign-off. Those
  under 0.01 fF are grounded at factor 1.
- Functional noise (glitches on quiet slice nets) and the aggressors'
  own delays are not analysed.
- The top's supply mesh on M7 to M9 over the slices adds ground
  capacitance to the slice's M6 wires. It is in neither the slice's
  extraction nor this one.
- Stretches under 2 um and the 140 tracks under the supply straps are
  left empty. TT was not run.
- The figures of sections 2 and 3 belong to the F5 layouts of both
  levels, those of section 4 to T6 and T7. A new layout of either needs
  the check run again.

6 Check
=======

``make check-crosstalk`` reads $(BUILD)/idm_slice/final.def,
$(BUILD)/idm_top/final.def, the slice's abstract and the slice's
constraints, and writes $(BUILD)/checks/crosstalk_slice.txt, with
sessions and logs under $(BUILD)/checks/crosstalk. It takes about
10 minutes with two sessions at a time. It fails on a negative setup
slack at SS or hold slack at FF in the occupied case, on a slice shape
on a reserved track, on a top wire over a slice that the bound does not
cover, on a failed session and on a missing section.
XTALK_MILLER_LATE and XTALK_MILLER_EARLY set the factors (2 and 0).

With both factors at 1 (``XTALK_MILLER_LATE=1 XTALK_MILLER_EARLY=1``) it
passes on F5. With the factors of the bound it ends as follows::

    MISS crosstalk timing func SS tracks : setup_wns_ps -81.43 min 0.00 ps MISS
    MISS crosstalk timing func FF tracks : hold_wns_ps -3.35 min 0.00 ps MISS
    MISS crosstalk timing shift FF tracks : hold_wns_ps -0.79 min 0.00 ps MISS
    crosstalk_slice.txt: 0 faults, 3 sections with a miss

..
   ------------------------------------------------------------------
   r21_eco1.rst : ECO 1 and the release runs of release 1.3
   ------------------------------------------------------------------

===================================
R21 ECO 1 and release runs of 1.3
===================================

ECO 1 brings the symmetric LLR range (-15 .. +15) and ID revision 0x02
(specification, section 14) onto the signed-off layout of release 1.2.
It was worked out in run E1, on a copy of REL14's build, and built for
release in run REL15 from a clean checkout.

=====  =======  ==========================================================  ==============================
Run    Commit   Made                                                        Result
=====  =======  ==========================================================  ==============================
E1     various  the ECO stages on a copy of REL14's build, between          see section 2
                2531395 and 925d663; sign-off of both ECO configurations,
                the project's checks and equivalence on the ECO'd layout
REL15  774001d  ``make signoff THREADS=8``; the sign-off command with       sign-off PASS on both ECO
                                                                            configurations, with
                                                                            ``--record`` and with
                                                                            ``--release``; ``make
                                                                            signoff`` 16 of 16 PASS
                ``--release`` on both ECO configurations; ``make
                handoff``, ``make compliance``, ``make images``
=====  =======  ==========================================================  ==============================

1 Start
=======

REL15 rebuilt the frozen layout of release 1.2 from the committed files
before the ECO ran on it. Both levels' DEF have the SHA-256 of REL14's,
so the ECO's start is REL14's layout.

=========  ================================================================
Level      SHA-256 of final.def (REL14 and REL15)
=========  ================================================================
idm_slice  c7baeef7a3ab2a24e5b990eecaf2ea6bb7a60e1d4366172b2637e0a3369a7958
idm_top    4ba2696cdfba00e547f2f56a9c25205c1927d6b3beb18e88f04340f1afaac5a4
=========  ================================================================

The ECO reads the frozen routed database and the sign-off's parasitics
of it, from a run of the sign-off command with that check alone on each
frozen configuration (slice 445 s, top 225 s in E1).

2 Trials (run E1)
=================

The first slice ECO used RVT patch cells, placed beside the lane's bit-0
register, and read the lane paths on its own extraction at -6.3 ps. The
worst path runs through bit 3 of lane 13, whose AO331 driver takes the
floor gate as a second load. SLVT cells and the floor gate placed
between the register and the drivers of bits 1 to 3 gave +21.2 ps on
the script's extraction, +45.9 ps on sign-off's (section 4).

The first ECO sign-off of the slice held M6 in its [frozen] table and
failed there: 19 nets changed on M6, 18 of them nets that the ECO
changed and one neighbour (``_009440_``, a jog of a store read net).
Three ways to hold the router off M6 were tried on the same start:

==============================================  ==================  ==================
Trial                                           Nets changed on M5  Nets changed on M6
==============================================  ==================  ==================
as released (changed nets on M1 to M6)          32                  19
changed nets kept to M2 to M4                   134                 89
changed nets kept to M2 to M5                   77                  53
every other net marked dont_touch               32                  19
wider fill runs (4 and 10 sites of clearance)   35                  24, 20
==============================================  ==================  ==================

None held M6. The slice therefore keeps M7 to M9 and their vias only
(review log, finding 37); routing the changed nets among special nets
was not tried. Sign-off counts 228 nets rerouted at the slice, the 224
with changed pins and 4 neighbours, and 22 at the top, one neighbour
beside the 21.

The equivalence step proved the ECO'd slice equal to the patched RTL in
594 s and the top in 3 s, and found the ECO'd top not equal to the
frozen RTL (exit 1, 9 s). The bench's two port checks, the reference
model's self-test and the scan shift on the ECO'd netlists (104 of 104
chains) passed. E1's sign-off of the top passed every item but levels
(the slice's run had failed at M6) and record.

3 Sign-off (REL15)
==================

The sign-off command passed on both ECO configurations with ``--record``
(slice 28 items, 1,156 s; top 29 items, 1,994 s), inside ``make
signoff``, and again with ``--release`` into folders of their own, with
8 cores each (slice 29 items, 1,199 s; top 30 items, 1,878 s; the
record item 17 of 17 and 19 of 19 equal, and the top's levels item on
the slice's recorded run). The excerpts are runs/signoff_eco_slice.txt,
runs/signoff_eco_top.txt, runs/signoff_release_eco_slice.txt and
runs/signoff_release_eco_top.txt.

Each ECO run compared the ECO'd netlist with the patched RTL synthesized
anew (equiv, 6 of 6 items at each level) and with the patched RTL (rtl),
ran the bench with the two port checks on the patched RTL and on both
netlists (bench, gatesim), and judged the [frozen] table (slice 11 of
11 items, top 12 of 12) and the goals. The bench counted 304,964 LLRs
at -15 and none at -16 in the workload run. Mutants (96.7% / 100% at
the slice, 96.7% / 90.0% at the top) and coverage (100% of lines and
branches) equal release 1.2's.

================================  ================  ================
Item                              Slice             Top
================================  ================  ================
setup, worst mode and corner      +4.2 ps           +4.9 ps
hold, worst mode and corner       +11.7 ps          +12.4 ps
power, workload at TT             93.8 mW           423.2 mW
static drop, VDD / VSS            0.40% / 0.39%     1.33% / 1.39%
frozen, items passed              11 of 11          12 of 12
cells added / removed / moved     64 / 0 / 0        7 / 0 / 0
nets rerouted                     228               22
DRC violations (deck)             0                 0
================================  ================  ================

The slice's worst setup path (pri_sof into u_soft) and the top's (a
prior input port) are release 1.2's; the slice gained 0.1 ps of setup
and 0.3 ps of hold on them.

4 Touched paths
===============

``make eco-paths`` timed the patched ends on sign-off's parasitics,
before the ECO on the frozen layout and after it on the ECO'd one (SS
setup, FF hold). It ran from commit f8c53ae on REL15's build folder,
since the target came after 774001d.

=================================  ========  ========
Ends (ps)                          REL14     REL15
=================================  ========  ========
slice, lane bit 0, setup           +122.0    +45.9
slice, lane bit 0, hold            +37.6     +37.4
slice, all 160 LLR bits, setup     +107.9    +45.9
slice, all 160 LLR bits, hold      +27.6     +31.1
top, PRDATA bits 0 and 1, setup    +5,499.9  +5,467.1
top, PRDATA bits 0 and 1, hold     +28.9     +23.7
=================================  ========  ========

The worst lane path, lane 13 of the slice, from the after report:

::

     3.92   75.12  114.93  396.06 ^ u_demap.half_1[1][2][7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     4.11   56.90   85.96  835.36 v _082482_/Y (AO331x1_ASAP7_75t_R)
            57.08    1.89  837.25 v eco1_llr_floor_13/B (NOR3x1_ASAP7_75t_SL)
     2.65   45.55   23.85  861.10 ^ eco1_llr_floor_13/Y (NOR3x1_ASAP7_75t_SL)
     0.59   15.98   20.83  883.12 ^ eco1_llr_bit0_13/Y (AO21x1_ASAP7_75t_SL)
            15.98    0.05  883.17 ^ u_demap.llr_word[65]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
                            45.93   slack (MET)

The patch costs the worst lane path 62 ps of its 108 ps: the SLVT NOR3
takes 24 ps and the AO21 21 ps, and the AO331 that drives bit 3 slows
under the floor gate's load. The ID read's hold path now starts at
apb_paddr[8] and passes four patch gates. No touched path is the worst
of its level.

5 Before and after
==================

runs/eco1_figures.txt, written by scripts/eco_figures.py from REL14's
sign-off reports, REL15's ECO sign-off reports, make eco-paths and the
ECO scripts' summaries, holds the whole table with the [frozen] and goal
items as sign-off judged them.

=================================  ===============  ===============
Figure                             Slice            Top
=================================  ===============  ===============
placed cells                       64,569 / 64,633  22,506 / 22,513
registers                          9,168 / 9,168    3,003 / 3,003
cell area (um2)                    9,429.5 /        2,753.3 /
                                   9,437.5          2,753.9
utilization                        62.14 / 62.17%   --
die area (um2)                     34,542 / 34,542  178,900 / 178,900
wirelength (um)                    444,036 /        555,960 /
                                   444,435          556,039
worst setup (ps)                   +4.1 / +4.2      +4.9 / +4.9
worst hold (ps)                    +11.4 / +11.7    +12.4 / +12.4
power (mW)                         93.8 / 93.8      423.1 / 423.2
static drop, worse rail            0.40 / 0.40%     1.39 / 1.39%
cells added, removed, resized      64, 0, 0         7, 0, 0
cells moved                        0                0
nets rerouted (sign-off)           228              22
=================================  ===============  ===============

Each pair is REL14 / REL15. The slice's drop of REL15 is 0.40% on VDD
and 0.39% on VSS, the top's 1.33% and 1.39% at 40 um bumps, as in
REL14.

6 Project checks (REL15)
========================

``make signoff`` ran its 16 steps on the ECO'd layout
(runs/make_signoff_summary.txt, runs/checks_layout.txt). Each step
exited 0, but the run's summary ended FAIL, since its script had no rule
to read the new step check-model; the same logs read with commit
df70a55's script close with PASS, and the run was not repeated.

=======================  =============================================  ===================
Step                     REL15 (ECO'd layout)                           REL14
=======================  =============================================  ===================
flat timing, func SS     setup +5.47 ps, through the slice pins         +5.47, +24.64 ps
                         +24.65 ps
flat timing, hold        +12.75 ps (FF)                                 +12.75 ps
boundary clock spread    4.75 ps at SS, 4.39 at TT, 4.17 at FF          4.75 ps at SS
shift IR, slice / top    0.12 / 0.12%, 0.69 / 0.72%                     the same
crosstalk                no slice shape on a reserved track; the case   -126.8 ps
                         with every track occupied reads -115.9 ps
                         (not judged while the top keeps off)
scan shift, reset        104 of 104 chains (frozen stitch reports),     the same
                         no control output unknown
floorplan                utilization 62.2%; both ECO'd abstracts        62.1%
                         equal the frozen ones in size and pins
equivalence              both ECO'd levels equal the patched RTL        both levels
                         (slice 280 s)
cell reports             no off-list instance in any netlist or DB,     the same
                         SLVT 10.7% and 20.8% routed
model self-test          24,971 checks passed on the patched model      --
=======================  =============================================  ===================

``make handoff RUN=REL15`` passed with 70 files (528 MB). The ECO'd
slice's models agree with its layout within 1.01 ps and the top's
within 12.02 ps (both at SS), as in release 1.2.

7 Not done or open
==================

- No layer of the slice below M7 is held (section 2).
- REL15's ``make signoff`` summary ended FAIL for want of a reading rule
  for its check-model step, which passed; it was read again, not rerun.
- The sign-off command's mutant check still counts top survivors 14,
  103 and 106 and slice survivor 6; the bench's slice rules catch them
  in the project's runner only (tb/README.rst, section 5).
- The RVT patch was judged on the script's extraction only.
- The crosstalk rule of run XT8 was not run again on the ECO'd slice.
- The block model's APB address arcs grew by 43 to 57 ps at SS
  (specification, section 14.7); integration must time that hold again.

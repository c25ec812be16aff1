..
   ------------------------------------------------------------------
   r15_release.rst : release runs of release 1.1
   ------------------------------------------------------------------

=========================
R15 Release runs of 1.1
=========================

Release 1.1 was built once from a clean checkout of commit 9bb83fc
(run REL11), with an empty build folder, the layout of both levels
rebuilt from the committed files by make with 8 threads. Its RTL,
constraints and layout scripts are those of runs L3 (slice, run record
R14) and L4 (top, run record R13), and it rebuilt their layouts.

=====  =======  ==========================================================  ==============================
Run    Commit   Made                                                        Result
=====  =======  ==========================================================  ==============================
REL11  9bb83fc  ``make signoff``; the sign-off command with ``--release``   sign-off PASS at both levels,
                at both levels; ``make handoff``, ``make compliance``,      with ``--record`` and with
                ``make images``                                             ``--release``; ``make
                                                                            signoff`` FAIL on flat timing
                                                                            and crosstalk
=====  =======  ==========================================================  ==============================

1 A first attempt
=================

The first ``make signoff`` of REL11 passed ``SIGNOFF_FLAGS=--release`` to
both sign-off runs, which also record. The sign-off command refused both
runs at once (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``), so the run was stopped during
its flat timing step and ``make signoff`` started again without the
flag; the layout, already built, was not redone. The release bars then
ran on their own, into folders of their own.

2 Sign-off
==========

The sign-off command passed at both levels with ``--record`` (slice 27
items, 1,148 s; top 28 items, 1,795 s) and again with ``--release`` (slice
28, top 29 items, the record item 18 of 18 equal at the top), in the order
that the top's levels check needs. Their figures are listed below
(runs/signoff_slice.txt, runs/signoff_top.txt,
runs/signoff_release_slice.txt, runs/signoff_release_top.txt).

=======================================  ===================  ===================
Figure                                   Slice                Top
=======================================  ===================  ===================
setup slack, worst mode and corner       +4.0 ps (pri_data    +6.1 ps (llr_data
                                         to idm_soft, SS)     output, SS)
hold slack, worst mode and corner        +11.3 ps (FF)        +8.0 ps (FF)
power, workload at TT                    93.7 mW              423.7 mW
static drop, VDD / VSS                   0.45% / 0.49%        1.31% / 1.22% at
                                                              40 um bumps
maximum fanout (limit 64)                64                   64
cell area, synthesized cells             9,477 um2, 52,417    3,047 um2, 8,063
mutants caught (all / control)           96.7% / 100%         93.3% / 90.0%
=======================================  ===================  ===================

3 Project checks
================

``make signoff`` ended FAIL with 4 of its 15 results not PASS
(runs/make_signoff_summary.txt):

- check-floorplan: PENDING for the listed utilization miss (60.8%).
- check-flat-timing: FAIL, -8.49 ps setup in mode func at SS on
  u_stage.pair1_data[162] to u_slice3/u_load.in_data[34], and -5.38 ps
  on u_pri_split.in_data[105] to u_slice0/u_soft.in_data[105]; the same
  sessions through the slices' models met (run record R14).
- check-crosstalk: FAIL, seven of the top's M7 wires over the south
  slices, from the south edge to the horizontal channel (net10001,
  net17875, net17876, net3761, net3802 and net6564 over u_slice3 at x =
  353.9 to 356.3 um; net10455 over u_slice2 at x = 157.2 um). No top
  wire lies off the reserved M6 tracks.
- check-bump-sources: FAIL in the summary although the step passed
  (``check-bump-sources: signoff/idm_top.bumps.toml matches``), because
  the summary script had no rule for the step that the bump feed points
  added. The rule was added after the run; on REL11's step log the step
  then reads PASS, and on a log that does not say ``matches`` it fails.

Every other step passed: the gate-level shift through all 104 chains,
the four-state reset, the boundary clock (spread of means 9.94 ps at SS),
the shift IR drop (top 0.67% on both rails at the bumps, slice 0.12% and
0.13%), the chain lengths (375 to 382, 1.8%), routed slack and router
markers, cell lists and Vt mix (SLVT 10.2% of the slice's instances and
16.1% of the top's, no off-list instance), and the equivalence of both
routed netlists to the RTL. The layout step reads 3 s because the first
attempt had built it (640 s). runs/checks_layout.txt holds excerpts of
the checks' reports.

4 Hand-off
==========

``make handoff RUN=REL11`` passed: 70 files, 558.2 MB
(runs/handoff_manifest.txt), every view present, none empty or older
than its database, and the model comparison passed on all six pairs
(runs/model_compare.txt). The slice's models agree with the slice within
0.92 ps at every corner, and the top's within 7.92 ps (early clock to
output of llr_tag[1] at SS, model pessimistic). ``make compliance
RUN=REL11`` wrote both levels' pages (SLVT 10.2% and 16.1% of the
instances, no off-list instance), and ``make images`` the pictures of
both routed levels.

5 Not run or not met
====================

- The slice's utilization, 60.8% against 62% +- 1, is the listed miss of
  signoff/pending; the outline stays frozen in this release.
- The drc item runs the kit's deck on the windows that the sign-off
  command samples, not on the whole die.
- CI (.ci/run on a clean clone, empty HOME) passed on commit 9bb83fc in
  1,937 s, while REL11's sign-off ran beside it. The later commits change
  records, documents and the summary script only.
- The flat timing and crosstalk checks fail (section 3). Neither was run
  on the layouts L4 and G1 before the release run; the flat check had
  met on L2, before the top's new mesh. The seven M7 wires over the
  south slices lie where the top's last global route still had overflow
  to place (499 tracks, with the slices' M6 and M7 closed to it by a
  capacity of zero, not by an obstruction), which is the likely way they
  got there; it was not confirmed. One attempt (run OBS, not committed)
  added routing obstructions on M6 and M7 over each slice, 1 um inside
  its edges, to the top's route stage: the router then marked 272 shorts
  between the obstructions and the mesh's M7 straps over the slices
  (``violation type: Short``, ``net:VDD obstruction``), so it was
  dropped. Keeping the top's signals off M7 over the slices needs a
  blockage that leaves the straps out, or a layer range for the nets
  that cross there.

..
   ------------------------------------------------------------------
   r17_release.rst : release runs of release 1.1.1
   ------------------------------------------------------------------

============================
R17 Release runs of 1.1.1
============================

Release 1.1.1 was built once from a clean checkout of commit 4ff4082
(run REL12), with an empty build folder, the layout of both levels
rebuilt from the committed files by make with 8 threads. It rebuilt
release 1.1's slice (REL11) and run M4's top (run record R16) byte for
byte: the DEF of each level and the slice's SS timing model have the
same SHA-256 as theirs.

=====  =======  ==========================================================  ==============================
Run    Commit   Made                                                        Result
=====  =======  ==========================================================  ==============================
REL12  4ff4082  ``make signoff THREADS=8``; the sign-off command with       sign-off PASS at both levels,
                ``--release`` at both levels; ``make handoff``, ``make      with ``--record`` and with
                compliance``, ``make images``                               ``--release``; ``make
                                                                            signoff`` 14 of 15 PASS, the
                                                                            listed utilization PENDING
CI3    4ff4082  ``.ci/run`` on a clean clone, empty HOME, beside REL12      passed, 1,766 s
=====  =======  ==========================================================  ==============================

1 Sign-off
==========

The sign-off command passed at both levels with ``--record`` (slice 27
items, 1,211 s; top 28 items, 1,769 s) and again with ``--release`` into
folders of their own, with 6 cores each (slice 28 items; top 29 items,
the record item 18 of 18 equal). The excerpts are
runs/signoff_slice.txt, runs/signoff_top.txt,
runs/signoff_release_slice.txt and runs/signoff_release_top.txt.

=======================================  ===================  ===================
Figure                                   Slice                Top
=======================================  ===================  ===================
setup slack, worst mode and corner       +4.0 ps (pri_data    +2.7 ps (llr_data
                                         to idm_soft, SS)     output, SS)
hold slack, worst mode and corner        +11.3 ps (FF)        +14.0 ps (FF)
power, workload at TT                    93.7 mW              423.9 mW
static drop, VDD / VSS                   0.45% / 0.49%        1.35% / 1.23% at
                                                              40 um bumps
maximum fanout (limit 64)                64                   62
cell area, synthesized cells             9,477 um2, 52,417    3,146 um2, 8,063
mutants caught (all / control)           96.7% / 100%         93.3% / 90.0%
SLVT share of instances                  10.2%                18.4%
=======================================  ===================  ===================

2 Project checks
================

``make signoff`` passed 14 of its 15 steps (runs/make_signoff_summary.txt,
runs/checks_layout.txt). check-floorplan is PENDING for the listed
utilization miss (60.8%), and the summary counts it as not passed, so
it closes with FAIL.

======================================  ==================  ==================
Check                                   REL11               REL12
======================================  ==================  ==================
flat setup, func, SS, overall           -8.49 ps            +4.93 ps
flat setup, through the slice pins      -8.49 ps            +6.01 ps
flat setup through the models           +4.86 ps            +4.71 ps
flat hold, worst (func, FF)             +11.58 ps           +13.78 ps
boundary clock spread of means, SS      9.94 ps             7.37 ps
shift drop, top at the bumps, VDD       0.67%               0.68%
top wires over the slices               7 (M7)              0
chain lengths                           375 to 382          375 to 382
======================================  ==================  ==================

The crosstalk check's case with a wire on every reserved track is the
same as in REL11, since the slice is the same: the slice would miss
setup by 90.35 ps at SS and hold by up to 28.91 ps. It is not judged
while the top keeps off the slices.

3 Hand-off
==========

``make handoff RUN=REL12`` passed with 70 files, 560.5 MB
(runs/handoff_manifest.txt). The manifest marks the run
``REL12@4ff4082+``: the sign-off runs with ``--record`` had rewritten
runs/signoff.csv in the checkout, the only local change. The models
agree with their levels within 0.88 ps at the slice and 10.47 ps at the
top, every top figure erring toward the pessimistic side
(runs/model_compare.txt; integration notes, section 2.2). ``make
compliance`` and ``make images`` wrote the compliance pages and the
layout pictures from REL12.

4 Not done
==========

The shift case of the flat timing check at FF and the boundary clock
at TT were run as part of ``make signoff`` only, and were not looked at
apart from their verdicts and figures. The chip-level items of the
integration notes (section 10) are unchanged.

5 After the release
===================

The interface notes now give llr_sof, llr_tag and llr_pass a value of 0
from the fifth clk edge of a core reset until llr_valid next rises, and
the bench checks it. Its run ``corerst`` ends with 16 core resets swept
one clk cycle at a time through a pass on tag 1. Run MUT1, the sign-off
command's bench and mutant items alone on commit 6d6e5d3
(runs/signoff_mutants_mut1.txt), passed every bench run and caught 29 of
30 top mutants (96.7%) and 18 of 20 in control logic. Top survivor 8 is
caught by ``corerst``; 14, 103 and 106 are left (tb/README.rst, section
5). The RTL and the layout are those of REL12.


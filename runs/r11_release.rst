..
   ------------------------------------------------------------------
   r11_release.rst : release runs of release 1.0
   ------------------------------------------------------------------

=========================
R11 Release runs of 1.0
=========================

Release 1.0 was built three times from clean checkouts, each with an
empty build folder, the layout of both levels rebuilt from the committed
files by make with 8 threads. The RTL, constraints and layout scripts
are the same in all three commits; the later commits change checks,
make recipes and documents.

====  =======  ==========================================================  ==============================
Run   Commit   Made                                                        Result
====  =======  ==========================================================  ==============================
REL   9e928ca  ``make signoff``; the sign-off command with ``--release``   sign-off PASS at both levels;
               at both levels                                              ``make signoff`` FAIL on flat
                                                                           timing, and the two listed
                                                                           misses
REL2  c06cfb9  ``make signoff``; ``--release`` at both levels; ``make      sign-off PASS at both levels;
               handoff``, ``make compliance``, ``make images``             ``make signoff`` PASS but the
                                                                           two listed misses; hand-off
                                                                           FAIL on one file's date
REL3  62a5234  ``make route gds``; ``make handoff``                        hand-off PASS, 70 files
====  =======  ==========================================================  ==============================

1 REL: flat timing
==================

``make signoff`` on REL failed one project check, flat timing, with an
LLR output 6.79 ps short at SS in mode func (flat session). The check
counted the output port budgets from the mean clock arrival of every
register of the flat view, the slices' 36,672 registers included, where
the sign-off command counts them from the top's own registers.
Commit 0b35f3d makes the check count from the top's registers alone; the
same part of the check then read +7.60 ps on REL's layout.

2 REL2: make signoff
====================

REL2 ran ``make signoff`` from a clean checkout of c06cfb9
(runs/make_signoff_summary.txt). Its layout took 477 s. Every step
passed but check-floorplan (slice utilization 60.4% against 62% +- 1)
and check-scan-chains (spread 13.8% against 5%), both PENDING, listed in
signoff/pending, so the summary closes with a fail. The figures are
listed below.

==============================================  ======================  =============
Figure                                          REL2                    Limit
==============================================  ======================  =============
slice sign-off: setup / hold (ps)               +21.77 / +13.65         0 / 0
top sign-off: setup / hold (ps)                 +4.57 / +11.75          0 / 0
slice / top power at TT (mW)                    93.28 / 424.49          none
slice / top static IR drop, func                0.48% / 1.36%           0.5% / 2.5%
flat timing, func SS, overall / boundary (ps)   +7.60 / +11.60          0
flat timing, hold, worst of FF (ps)             +13.89                  0
boundary clock spread SS / TT / FF (ps)         16.94 / 11.77 / 8.81    30
shift IR drop, slice / top, VDD                 0.12% / 0.76%           0.5% / 2.5%
top shapes over a slice off the reserved        0                       0
tracks, and above M6
gate-level scan shift                           104 of 104 chains       all
four-state reset, outputs failed                0 of 11                 0
equivalence, routed netlists to the RTL         both levels             both
==============================================  ======================  =============

The sign-off runs with ``--record`` (runs/signoff_slice.txt,
runs/signoff_top.txt) took 920 s and 1,481 s, and those with
``--release`` (runs/signoff_release_slice.txt,
runs/signoff_release_top.txt) ended SIGNOFF PASS at both levels, with
their figures equal to the recorded ones (the top's record item: 18 of
18). The lock item is not applicable in a clean checkout, which has no
lock folder beside it.

The DEF, netlist and SPEF of both levels, and the slice's abstract and
timing models, are byte for byte those of REL; the GDS files differ
only in their dates, and ``strmcmp`` found both levels' GDS equal to
REL's. The figures above are therefore also REL's, which the sign-off
command's records of the two runs confirm.

3 REL2: hand-off
================

``make handoff RUN=REL2`` built all 70 files and compared the six timing
models with their levels, then failed its age check on one file:
``idm_top.spef: older than build/idm_top/route.odb``. The route stage
writes the top's SPEF during its run, and make's stage recipe dates the
declared outputs (route.odb, final.def, final.v) once the run has ended.
The top's SPEF is not a declared output, since a top that extraction
refuses is still written and judged, so it kept a date a few seconds
before route.odb's. The check was right to fail on a view older than its
database. Commit 62a5234 removes such an optional output before the
stage runs and dates it with the declared outputs when the stage has
written it, so a SPEF left from an earlier run cannot pass either.

4 REL3: hand-off
================

REL3 rebuilt the layout from a clean checkout of 62a5234 (``make route
gds``, 8 minutes) and ran ``make handoff RUN=REL3``: ``handoff: PASS, 70
files`` (runs/handoff_manifest.txt). The DEF, netlist and SPEF of both
levels are again byte for byte those of REL2, and so are the abstracts
and the six timing models. The model comparison (runs/model_compare.txt)
is listed below, as the largest difference of model minus level at the
ports, in ps.

======  ============================  ===========================
Corner  idm_slice                     idm_top
======  ============================  ===========================
SS      -1.05, clock to output early  +10.49, input setup (pclk)
TT      -0.88, clock to output early  +5.66, input setup (pclk)
FF      -0.61, clock to output        -3.40, clock to output early
======  ============================  ===========================

Each of the largest differences errs toward the pessimistic side: the
model asks more setup of the input, or gives an earlier clock to output
for hold. The slice's models are within 1.1 ps of the slice. The top's
largest differences are on the APB inputs (apb_pwdata[5],
apb_paddr[2]). They are estimates, since the paths to and from the
stores rest on the SRAM macros' typical-only views.

The sizes of the views are listed in doc/integration.rst, section 2.1.

5 Cell-list and Vt pages, pictures
==================================

``make compliance RUN=REL2`` wrote runs/compliance_idm_slice.rst and
runs/compliance_idm_top.rst: SLVT 10.2% of the slice's instances and
21.0% of the top's, against 28%; no off-list instance in either routed
netlist or database. ``make images`` drew runs/idm_top_route.png and
runs/idm_slice_route.png from REL2's layout.

6 Not run
=========

- ``make signoff`` was not run at 62a5234. That commit changes only the
  dates that make gives the top's SPEF, and REL3's layout files are
  byte for byte REL2's.
- ``make compliance`` and ``make images`` were not run at 62a5234, for
  the same reason.

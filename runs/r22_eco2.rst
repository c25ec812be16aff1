..
   ------------------------------------------------------------------
   r22_eco2.rst : ECO 2 and the release runs of release 1.4
   ------------------------------------------------------------------

===================================
R22 ECO 2 and release runs of 1.4
===================================

ECO 2 mends the two transfers between clk and pclk across resets
(specification, section 15). Until release 1.3 the core reset cleared
their clk side, the configuration acknowledge and the status sender,
while their pclk side was cleared by the APB reset alone. After a core
reset the acknowledge could thus disagree with the request: a CFG write
or FLUSH just after a core reset read XFER 0x2 before the core had taken
anything, a write during a long core reset could read as answered, and
an error event raised up to about 37 clk cycles before a core reset was
lost from STATUS. Now the APB reset alone resets both sides, the core
takes a configuration only outside its own reset, and the status word
holds while the APB reset is seen in clk. The change was worked out in
run E2 on a build of the present checkout and built for release in run
REL16 from a clean checkout.

=====  =======  ==========================================================  ==============================
Run    Commit   Made                                                        Result
=====  =======  ==========================================================  ==============================
E2     various  the frozen layout and ECO 1 rebuilt on this machine, then   see section 2
                the ECO 2 stage, between 17765ea and c461e0d; sign-off
                checks of the top alone, equivalence and the bench
REL16  c461e0d  ``make signoff THREADS=8``, whose top sign-off failed on    sign-off PASS on both ECO
       f24c32b  the bench run count; after the bench fix, the sign-off      configurations with
                command with ``--record`` on both ECO configurations;       ``--record``; project checks
                ``make eco-paths``, ``make handoff``, ``make compliance``,  PASS
                ``make images``
=====  =======  ==========================================================  ==============================

1 Start
=======

The build folders of earlier releases were not on this machine. E2 and
REL16 rebuilt the frozen layout of release 1.2 and ECO 1 from the
committed files. Both frozen DEFs have the SHA-256 of REL14's and
REL15's (run record R21, section 1), and the ECO'd slice's netlist,
SPEF, abstract and timing models have the SHA-256 that REL15's hand-off
manifest lists, so the slice of release 1.4 is that of release 1.3.

2 Trials (run E2)
=================

The RTL patch (eco/rtl2.patch) came first, and the twelve bench runs of
release 1.3 passed on it in both simulators. The netlist edit was then
written against the routed top. The first script stopped where a
synchronizer output reached its inverter through a buffer that timing
repair had added; the script now follows buffers. The first layout from
it had 14 cells, router and antenna checks clean and slack met, but the
sign-off command's frozen check failed on M6 and M7: the router had
taken four changed nets up to M7 (_02951_, the new apb_active net, and
two repair buffers' nets, net10016 and net10024).

==============================================  =========================================
Trial                                           frozen item of the top's sign-off
==============================================  =========================================
as first written, M2 to M7 open                 M6, M7 and V6 fail: 4 nets with new vias
detailed route held to M5                       no layout: the router routed 7,085 nets
                                                with wire above M5 again and stopped on
                                                the slice pins
global route held to M2 to M5                   M6, M7 and V6 fail: net10024 lost a via
                                                on M6 and on M7
A1 of the AO32 kept on net10024, B2 from an     12 of 12 pass
AND2 and a NOR2 (8 cells)
==============================================  =========================================

net10024 is the take enable of the core's configuration registers,
which runs on M6 and M7 across the west column. Moving the AO32's pin
off it made the router route the whole net again. The last trial keeps
that pin and builds the other term from one more cell (specification,
section 15.2). The ECO's changed nets stay on M1 to M5, and the script
counts 44 nets with changed pins and removed 25 fill cells for ECO 2
(51 with ECO 1's).

A reading of the patch, the documents and the bench after these trials
gave findings 45 to 54 of the review log. The patch and the netlist edit
were found exact. The bench then gained trials that write before a core
reset acts, a judged group after each CFG write inside a reset, and a
check of the 42-cycle bound; the documents state the reset of each
register of the clk side and that both clocks must run while either
reset is low.

3 Bench
=======

The run xferrst (tb/README.rst, section 3) sweeps the three cases of a
core reset. On the RTL of release 1.3 it fails in each case, each run
alone with ``+xfercase=N`` (Verilator; the first version of the run
failed at the same cycles in the other simulator). With the run kept
going after a failure, release 1.3 fails case 1 at offsets 9 to 16 and
case 2 at 17 to 30, for both write kinds, and case 3 at leads up to 36
or 37 for both events.

====  ===========================================================================
Case  First failure on release 1.3's RTL
====  ===========================================================================
1     cycle 10139: CFG write 9 clk cycles after the core reset ended: XFER read 1
      gives 0x00000002, bit 0 clear before the transfer was taken
2     cycle 51721: CFG write ending 17 clk cycles from the core reset's start:
      XFER read 1 gives 0x00000002, expected 0x00000003
3     cycle 951: SYM_SOF_ERR 3 clk cycles before the core reset: STATUS reads
      0x00, expected 0x01
====  ===========================================================================

On the patched RTL all 13 runs pass in both simulators (30.6 s in
Verilator, xferrst 13.0 s). xferrst makes 50, 94 and 126 trials, and
sym_ready and pri_ready rose within 41 clk edges of every release of a
core reset alone (43 at the start, where both resets end together). A
write that ends 1 to 6 clk cycles before rst_n falls is taken before
the reset acts and reads 0x1, 0x2, then 0x3, as section 10 of the
specification allows; from the fall on the reads are 0x1 and then 0x3.

4 Equivalence
=============

The equivalence step proved the ECO'd top equal to the RTL with both
patches in 3.2 s in run E2, and the same step with release 1.3's RTL as
the reference ended with exit 1, not equivalent, in 12.5 s. In REL16
``make signoff`` proved both levels (slice 339 s, top 2.2 s). The sign-off command's
equiv and rtl items passed at both levels.

5 Sign-off (REL16)
==================

``make signoff`` ran on commit c461e0d. Its sign-off of the slice
passed (28 items, 2,376 s). Its sign-off of the top failed one item of
29: the design check's bench/runs, "13 runs (at most 12)", since the
design description then listed the new sweeps as a 13th run. Every
other item of that run passed, the frozen table, the goals and the
DRC deck included. Commit 0295c44 runs the sweeps at the end of the run
corerst instead. The checkout moved to f24c32b while the project's
checks ran, none of which reads a bench file, and the sign-off command
ran again with ``--record`` on both ECO configurations, the slice
first: both ended SIGNOFF PASS (slice 28 items, and top 29 items). The
excerpts are runs/signoff_eco_slice.txt and runs/signoff_eco_top.txt.
The ``--release`` runs of release 1.3 were not repeated.

================================  ================  ================
Item                              Slice             Top
================================  ================  ================
setup, worst mode and corner      +4.2 ps           +4.9 ps
hold, worst mode and corner       +11.7 ps          +12.4 ps
power, workload at TT             93.8 mW           423.2 mW
static drop, VDD / VSS            0.40% / 0.39%            1.33% / 1.39%
frozen, items passed              11 of 11          12 of 12
cells added / removed / moved     64 / 0 / 0        15 / 0 / 0
nets rerouted                     228               46
DRC violations (deck)             0                 0
mutants, all / control            96.7% / 100%      96.7% / 90.0%
================================  ================  ================

The mutant scores and survivors are release 1.3's; the top's survivors
103 and 106 are drawn as 102 and 105 on the changed RTL.

6 Touched paths
===============

``make eco-paths`` timed the D pins of the 12 registers of the clk side
of the transfers, and ECO 1's ends, on sign-off's parasitics: before
the ECOs on the frozen layout and after them on REL16's (SS setup, FF
hold).

=================================  ========  ========
Ends (ps)                          REL14     REL16
=================================  ========  ========
top, transfers' clk side, setup    +108.7    +81.6
top, transfers' clk side, hold     +42.7     +42.7
top, PRDATA bits 0 and 1, setup    +5,499.9  +5,466.6
top, PRDATA bits 0 and 1, hold     +28.9     +24.3
slice, lane bit 0, setup           +122.0    +45.9
slice, all 160 LLR bits, hold      +27.6     +31.1
=================================  ========  ========

The worst transfer path after the ECOs, from the after report:

::

    576.57 v u_pri_split.tag_error$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    896.54 v rebuffer2748/Y (BUFx3_ASAP7_75t_SL)      six repair buffers from the east column
    946.83 ^ _13316_/Y (AOI21x1_ASAP7_75t_L)
   1003.54 ^ _13317_/Y (AO32x1_ASAP7_75t_R)
   1030.28 ^ eco2_sts_hold_1/Y (AO21x1_ASAP7_75t_R)
   1030.33 ^ u_apb_regs.sts_data[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                            81.60   slack (MET)

The new AO21 takes 27 ps. The hold of the transfers stays at sts_req.
ECO 1's PRDATA hold reads 0.6 ps better than in REL15 (+23.7 ps), since
its nets were routed again together with ECO 2's on M2 to M5.

7 Before and after
==================

scripts/eco_figures.py needs the sign-off reports of the frozen
configurations, which were not run on this machine, so the table below
takes release 1.3's figures from the committed excerpts of REL15.

=================================  ===============  ===============
Figure                             REL15            REL16
=================================  ===============  ===============
top placed cells (compliance)      22,513           22,521
top cell area (um2)                2,753.9          2,754.6
top wirelength (um)                556,039          556,089
top setup / hold (ps)              +4.9 / +12.4     +4.9 / +12.4
top power (mW)                     423.2            423.2
top static drop, VDD / VSS         1.33 / 1.39%     1.33 / 1.39%
top cells added, removed, moved    7, 0, 0          15, 0, 0
top nets rerouted (sign-off)       22               46
slice                              as REL15         as REL15
=================================  ===============  ===============

8 Project checks (REL16)
========================

``make signoff`` ran its 16 steps (runs/make_signoff_summary.txt,
runs/checks_layout.txt). All passed but the top's sign-off step, whose
design item failed as section 5 says, so its summary ended FAIL. The
summary names f24c32b, since it was written after the checkout moved.

=======================  =============================================  ===================
Step                     REL16 (ECO'd layout)                           REL15
=======================  =============================================  ===================
flat timing, func SS     setup +5.47 ps, through the slice pins         the same
                         +24.65 ps
flat timing, hold        +12.75 ps (FF)                                 the same
boundary clock spread    4.75 ps at SS, 4.39 at TT, 4.17 at FF          the same
shift IR, slice / top    0.12 / 0.12%, 0.69 / 0.72%                     the same
crosstalk                no slice shape on a reserved track; all 12     the same
                         sections met
scan shift, reset        104 of 104 chains; no control output           the same
                         unknown; sym_ready 93 clk cycles after the
                         core's release, presetn released 38.4 ns
                         after rst_n
floorplan                utilization 62.2%; both ECO'd abstracts        the same
                         equal the frozen ones in size and pins
equivalence              both ECO'd levels equal the patched RTL        slice 280 s
                         (slice 339 s, top 2.2 s)
cell reports             no off-list instance in any netlist or DB,     the same
                         SLVT 10.7% and 20.8% routed
model self-test          24,971 checks passed                           the same
=======================  =============================================  ===================

``make handoff RUN=REL16`` passed with 70 files, the models within 1.01
ps of the slice and 12.02 ps of the top at SS (runs/handoff_manifest.txt,
runs/model_compare.txt). ``make compliance`` and ``make images`` wrote
the compliance pages and the layout pictures of runs/.

9 Not done or open
==================

- The ``--release`` runs of release 1.3 were not repeated on release
  1.4; both ECO configurations passed with ``--record`` only.
- ``make signoff`` itself ended with its top sign-off step failed (the
  13th bench run); the sign-off command passed on both levels when run
  again after the fix, outside ``make signoff``.
- The block needs both clocks running while either reset is low (review
  log, finding 45); no run covers a stopped clock.
- The FLUSH trials of the sweeps judge XFER alone, not that the FLUSH
  acts once.
- The comment on the resets in the clock-domain constraints names only
  each reset's own domain (finding 53); the constraint is right.
- scripts/eco_figures.py was not run (section 7).
- The ID still reads 0x4944_4D02, so software cannot tell release 1.4
  from 1.3 by it.
- The mutant survivors and the slice's held layers are release 1.3's
  open items (integration notes, section 10).

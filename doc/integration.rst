..
   ------------------------------------------------------------------
   integration.rst : notes for chip integration
   ------------------------------------------------------------------

===============================================
Grasmere-IDM iterative demapper: integration
===============================================

1 Block
=======

The block is delivered as a hard macro of 456.712 x 391.712 um (release
1.2; release 1.1.1 was 461.32 x 396.32 um). Each slice is 185.856 x
185.856 um (was 188.16 um), an outline derived for 62% utilization in
specification section 13. It is the
top level (``idm_top``) with its four hardened slices (``u_slice0`` to
``u_slice3``), two staging macros and 32 store macros inside. Signals are
routed on M1 to M7, and M8 and M9 carry the block's supply mesh, whose
pins are the M9 straps. The symbol port is on the west edge, the prior
and LLR ports are on the east edge, and APB, clocks, resets and scan are
on the south edge (interface, section 1). No south pin lies under a
slice: APB, pclk, resets and most scan ports are under the west column,
clk and the east slices' scan ports at the foot of the vertical channel
and under the east column (specification, section 12).

Release 1.3 is ECO 1 on the layout of release 1.2 (specification,
section 14). Two things change at the ports. The LLRs on llr_data clip
to -15 .. +15, so no beat that the decoder takes carries -16 (10000),
where release 1.2 and earlier clip to -16 .. +15. llr_data is not reset
and is undefined while llr_valid is low. The ID register reads
0x4944_4D02, where release 1.2 and earlier read 0x4944_4D01, so that
software can tell the two ranges apart. The outline, the pins, the power
mesh and the routing obstructions of both abstracts are those of release
1.2; only the obstructions on the threshold implant layers change. The
ECO adds 64 cells to each slice and 7 to the top in place of fill, and
moves no cell. The timing models of the slice and of the block are
written again from the ECO'd layout at every corner. The slice's arcs
move little. The block's arcs from apb_paddr[5] to [11] grow by about
43 to 57 ps at SS, since the address now also feeds the ID decode, so
the chip must time the APB address hold again with the new models.

Release 1.4 is ECO 2 on top of ECO 1 (specification, section 15). It
changes the top alone. Both transfers between clk and pclk now keep
their state through a core reset (section 3.3), so XFER[0] reads 1
until the core has taken a configuration written just after or during a
core reset, and status events raised shortly before a core reset reach
STATUS. The ID register still reads 0x4944_4D02, so software cannot
tell release 1.4 from 1.3 by it. The slice of release 1.4 is that of
1.3, byte for byte. ECO 2 adds 8 cells to the top in place of fill and
moves no cell. The block's abstract keeps size, pins and routing
obstructions, and its timing models are written again.

The abstract of release 1.2 (``idm_top.lef`` of release run REL14) is a
CLASS BLOCK macro of SIZE 456.712 BY 391.712 with 1,717 signal pins:
259 on the west edge and 1,164 on the east edge, on M6, and 294 on the
south edge, on M5. VDD and VSS are pins on the M9 straps. The slice's
abstract (``idm_slice.lef``) is SIZE 185.856 BY 185.856 with 511 signal
pins: 132 on its west edge and 308 on its east edge on M6, and 71 on its
control edge on M5, with VDD and VSS on its M6 straps. The pin count
and sides are those of release 1.1.1; the positions moved with the
shorter edges (specification, sections 12 and 13).

2 Views
=======

2.1 Hand-off folder
-------------------

``make handoff RUN=name`` gathers the views of both levels in
``build/handoff/`` under the run's name. The folder is emptied first, so
that no file of an earlier run can stand in for one that is missing. The
slice's views come with the top's, because the top's netlist instantiates
``idm_slice`` and a flat analysis reads both levels. The files are listed
below.

==================================  =======  =================================================
File                                Level    Use
==================================  =======  =================================================
``idm_top.gds``                     top      layout, with the slices and cells merged in
``idm_slice.gds``                   slice    layout of the slice
``idm_top.lef``                     top      abstract for the chip's placement and routing
``idm_slice.lef``                   slice    abstract, as the top's router reads it
``idm_top_<corner>.lib``            top      timing model at SS, TT and FF, each written
                                             in a session of its own corner
``idm_slice_<corner>.lib``          slice    timing model at SS, TT and FF, likewise
``idm_top.v``, ``idm_slice.v``      both     routed netlist, physical-only cells left out
``idm_top.spef``                    top      parasitics of the routed top, every corner
``idm_slice.spef``                  slice    parasitics of the routed slice, every corner
``idm_top_func.sdc``                top      constraints of mode func, written flat
``idm_top_shift.sdc``               top      constraints of mode shift, written flat
``cell_list.py``                    library  script that derives the restricted libraries
                                             from the kit
restricted libraries                library  Liberty at SS, TT and FF, the macros' Liberty
                                             and LEF, the technology and cell LEF, and the
                                             lists of approved and removed cells
``model_compare.txt``               both     timing models against the routed levels
``MANIFEST.txt``                    all      size, SHA-256 and run of every file
==================================  =======  =================================================

The GDS of the top is the block for the chip's stream-out. The SRAM
macros (fakeram) have an abstract and a typical Liberty view only, so the
GDS holds no layout for them. The abstract of the top closes M1 to M7
over the whole outline (flow/abstract.tcl). The timing models are written
from the routed level with propagated clocks, so the clock insertion from
the clk pin to the registers is part of their arcs. They are written
with the level's own derates (5% on cells and wires, 10% on the SRAM
macros), which reach only their setup and hold arcs, so those arcs hold the variation of the paths inside the
level. Their clock-to-output arcs carry none. The chip therefore derates
the models' cell delays as those of any cell, and puts no check derate
on them. scan_en is left free when they are written, so its arcs stay
in the models for the chip's scan timing.

The netlists, SPEF files and restricted libraries together allow a flat
analysis, as the flat timing check of section 9 makes it. Each level has
one SPEF for every corner, because the kit's extraction has one set of
rules. The SDC of each mode is written flat by OpenSTA on the routed top,
with the port budgets set against the top's mean clock arrival at SS
(section 4), and sources no other file. ``model_compare.txt`` compares
each level's model at SS, TT and FF with its routed netlist and SPEF at
the ports (input setup and hold, clock to output late and early), and
closes with ``model compare: PASS`` when all six pairs were compared.

The manifest gives each file's level, use, size, SHA-256 and run, the
run being the name and commit, with a ``+`` for a build with local
changes. It closes with ``handoff: PASS`` or ``handoff: FAIL``. It fails
on a missing or empty file, on a view older than its level's routed
database, on a file in the folder that it does not list, and on a model
comparison that does not close with its pass line. A top whose layout
extraction refuses has no SPEF, and the hand-off then fails on that file.
The chain order (section 7) and the behavioural models of the macros
(sim/) are not in the folder.

In release 1.2 the folder was built by release run REL14 (a clean
checkout of commit f014adf) and holds 70 files, 552.2 MB, whose manifest
is committed as runs/handoff_manifest.txt. The views of the block are
listed below with their sizes; the restricted libraries take the other
52 files.

=======================  =============  ===========================================
File                     Size (bytes)   Note
=======================  =============  ===========================================
``idm_top.gds``          209,782,938    slices and cells merged in
``idm_top.lef``          11,362,760
``idm_top_SS.lib``       4,502,791
``idm_top_TT.lib``       4,490,490
``idm_top_FF.lib``       4,565,844
``idm_top.v``            2,230,916
``idm_top.spef``         66,909,362     every corner
``idm_top_func.sdc``     739,649
``idm_top_shift.sdc``    723,720
``idm_slice.gds``        110,029,126
``idm_slice.lef``        2,486,615
``idm_slice_SS.lib``     1,342,617
``idm_slice_TT.lib``     1,356,040
``idm_slice_FF.lib``     1,343,334
``idm_slice.v``          7,998,141
``idm_slice.spef``       73,685,291     every corner
``cell_list.py``         20,808
``model_compare.txt``    7,129
=======================  =============  ===========================================

2.2 Models against the layout
-----------------------------

``model_compare.txt`` of release run REL14 (committed as
runs/model_compare.txt) compares each model with its own level, routed
netlist and SPEF, at its ports, both timed with the level's derates.
The largest difference at each corner is listed below, model minus
level, in ps. A positive input figure or a negative early
clock-to-output figure means that the model is the more pessimistic.

=====  ======  ===========================================  ===========================================
Level  Corner  Largest difference                           Where
=====  ======  ===========================================  ===========================================
slice  SS      -1.01 (clock to output, early)               llr_data[25]
slice  TT      -0.68 (clock to output, early)               llr_data[1]
slice  FF      -0.56 (clock to output, early)               llr_data[2]
top    SS      -12.02 (clock to output, early)              llr_pass[1]
top    TT      -8.55 (clock to output, early)               llr_pass[1]
top    FF      -5.89 (clock to output, early)               llr_pass[1]
=====  ======  ===========================================  ===========================================

The largest difference of all is 12.02 ps, on the top's SS model, whose
early clock-to-output of llr_pass[1] is shorter than the routed top's,
which errs toward the pessimistic side for hold at the chip (release
1.1.1: 10.47 ps on llr_tag[1]). The top's largest input difference,
+5.18 ps at SS on apb_pwdata[6], also errs toward the pessimistic side.
The slice's models agree with the slice alone within 1.01 ps; their
late clock-to-output is up to 0.92 ps shorter than the slice's (SS,
llr_data[25]), the one optimistic figure, which the flat timing check
covers. Inside the top the flat timing check reads the same worst
slacks through the models as through the slices' netlists within
0.32 ps (section 9.5). Every figure of the table is an estimate: the
slices' models and both levels' paths to and from the stores rest on
the SRAM macros' typical-only views (section 2.3).

2.3 Estimates
-------------

Every figure that rests on the SRAM macros' views is an estimate. Their
Liberty views are typical only and serve every corner, with a derate of
10% where the cells take 5%, and their power is a fixed figure per
instance (5 mW per fakeram_256x128, 3 mW per fakeram7_64x256, 8 mW per
fakeram7_256x256). This holds for the timing of every path to or from a
store or a staging macro, and for the power and IR drop of both levels.

2.4 Sign-off
------------

``make signoff`` builds the layout and judges both levels in the order
below. The slice is judged before the top, because the top's levels
check reads the slice's own run on the same GDS. A run of the sign-off
command needs up to 36 GB, so runs from every checkout on the machine
wait for each other on a lock.

==========================  ==========================================================
Step                        Purpose
==========================  ==========================================================
layout                      ``make route gds`` of both levels, every routed file present
check-bump-sources          the committed bump feed points against the routed top
signoff-idm_slice           the sign-off command on the slice
signoff-idm_top             the sign-off command on the top
gatesim-scan                gate-level shift through all 104 chains
gatesim-reset               four-state reset of the routed netlists, no control output
                            unknown after reset
check-flat-timing           flat timing across the level boundary (section 9.1)
check-boundary-clock        clock arrival on both sides of the boundary (section 9.2)
check-ir-shift              static IR drop in scan shift (section 9.3)
check-crosstalk             slice timing under the top's wires (section 6)
check-floorplan             floorplan targets of both levels
check-scan-chains           chain lengths of both levels (section 7)
check-routed                routed slack and router markers of each level
cell-reports                cell-list compliance and Vt mix of every netlist and database
equiv                       routed netlists proved equal to the RTL
==========================  ==========================================================

Each step's exit status and log go to ``build/signoff/steps/``.
``build/signoff/summary.txt`` gives each step as PASS, PENDING (a miss
that signoff/pending lists), FAIL or NOT RUN. It closes with PASS when
every step passed, with OPEN when the only steps not passed are
PENDING, and with FAIL otherwise, and only FAIL ends ``make signoff``
with an error. ``make signoff`` also runs
``check-bump-sources`` after the layout, which compares the top's bump
feed points with the routed top (section 5). In release run REL14 all
15 steps passed, check-floorplan included, and the summary closed with
PASS (runs/make_signoff_summary.txt). In release 1.1.1 (run REL12) every
step but check-floorplan passed, which was PENDING for the listed
utilization miss.

3 Clocks, resets and modes
==========================

3.1 Clocks and modes
--------------------

The block has two clocks and two modes, listed below. Setup uncertainty
is 21 ps and hold uncertainty 8 ps in every mode. On-chip variation is
5% on cells and nets and 10% on the SRAM macros. Hold is checked at SS
and at FF.

=======  ============================  ==================  ============================
Clock    Mode func                     Mode shift          Drives
=======  ============================  ==================  ============================
clk      714 ps (1.4 GHz at SS)        10 ns (100 MHz)     datapath, slices, scheduler
pclk     10 ns, asynchronous to clk    10 ns (100 MHz)     APB register file only
=======  ============================  ==================  ============================

In mode func scan_en is held at 0, and the only paths between the two
clocks are the configuration and status handshakes and the reset
synchronizers, each bounded by one core period (714 ps). In mode shift
scan_en is held at 1 and the tester runs both clocks at 100 MHz. The
shift constraints give the two clocks rising edges at the same time, and
a lockup latch sits at each change of clock in a chain (section 7).

3.2 Clock entry and tree
------------------------

clk enters on the south edge at the foot of the vertical channel
(x = 250.812 um; 253.16 um in release 1.1.1). The top's tree rises to the block's centre and branches
along the horizontal channel to each slice's clock pin, in the middle of
the slice's control edge. The top's tree is built against the slice's
insertion (specification, section 12). It reaches the slices' clock pins
earlier than the top's own registers by the insertion that the slice's
timing model gives, so that the registers on both sides of each slice
boundary are clocked together. The slice's mean insertion in release
run REL14 is 264.9 ps at SS (section 9.5). The boundary clock check of section 9.2
measures the result.

3.3 Resets
----------

Both resets are asserted asynchronously at the ports, synchronized in
their own domain by two flops, and act synchronously (specification,
section 10). The core reset reaches the slices through one register at
the top and one in the slice. The minimum lengths are listed below.

=========  ==============  ==============================================================
Reset      Minimum length  Action
=========  ==============  ==============================================================
rst_n      8 clk cycles    clears every frame, tag, slot, stream, pass and stall buffer
                           and the core's copy of the configuration, but not the
                           memory contents
presetn    4 pclk cycles   returns the APB registers to their defaults, which are then
                           sent to the core, clears STATUS and resets the clk side of
                           the clk-pclk transfers
=========  ==============  ==============================================================

sym_ready, pri_ready and llr_valid are low from the fourth clk edge
after rst_n falls, and apb_pready from the fourth pclk edge after
presetn falls. A transfer or access completed at an earlier edge is
served as before the reset, which then clears it. After the
core reset is released, the core requests the configuration, and
sym_ready and pri_ready stay low until it has arrived, at most 42
cycles. The transfers between clk and pclk keep their state through a
core reset, so a configuration written during or just before it reaches
the core after the release, and status events raised before it reach
STATUS (specification, section 10). Both clocks must run while either
reset is low, since the APB reset resets the clk side of the transfers
through presetn synchronized into clk, and at power-up both resets must
be asserted together. The core takes a
configuration only while the synchronized presetn is high, so a core
released before the APB reset waits for the APB reset to end and for
the defaults that follow it. In the four-state reset simulation of
release run REL16 (runs/make_signoff_summary.txt, step gatesim-reset), with
presetn released 38.4 ns after rst_n,
sym_ready rose 93 clk cycles after the core's release, and no control
output was unknown after reset. llr_data and scan_out may be unknown
after reset, because the memories and the data registers are not
cleared.

rst_n and presetn have no port budget. Each is bounded by a maximum
delay of 714 ps to the first stage of its synchronizer.

4 Port budgets
==============

A port budget is the part of the cycle that the chip takes outside the
block. For an input it is the latest arrival at the pin, and for an
output the time that the chip needs from the pin to its capture. Every
budget counts from the mean arrival of the port's clock at the block's
registers at SS. The constraints take it with the sign-off command's
``at_mean_arrival`` helper, which names as reference pin the register
clock pin nearest the mean arrival once the tree is built. The
flattened SDC of the hand-off keeps the reference pin chosen at SS, and
every corner times from that pin's own arrival. The budgets of
constraints/idm_top (io_sym.sdc, io_pri.sdc, io_llr.sdc, io_apb.sdc and
io_scan.sdc) are listed below.

=========  ==========================================  ===  =====  ========  =========  ===
Interface  Ports                                       Dir  Clock  Max,      Max,       Min
                                                                   func      shift
=========  ==========================================  ===  =====  ========  =========  ===
symbol     sym_valid, sym_sof, sym_data                in   clk    290 ps    290 ps     0
symbol     sym_ready                                   out  clk    290 ps    290 ps     0
prior      pri_valid, pri_sof, pri_tag, pri_data       in   clk    320 ps    320 ps     0
prior      pri_ready                                   out  clk    320 ps    320 ps     0
LLR        llr_valid, llr_sof, llr_tag, llr_pass,      out  clk    320 ps    320 ps     0
           llr_data
LLR        llr_ready                                   in   clk    320 ps    320 ps     0
APB        apb_psel, apb_penable, apb_pwrite,          in   pclk   4 ns      4 ns       0
           apb_paddr, apb_pwdata
APB        apb_prdata, apb_pready, apb_pslverr         out  pclk   4 ns      4 ns       0
scan       scan_en, scan_in                            in   clk    7.14 ps   4 ns       0
scan       scan_out                                    out  clk    7.14 ps   4 ns       0
=========  ==========================================  ===  =====  ========  =========  ===

Every input is driven by a BUFx4_ASAP7_75t_R and every output loaded
with 10 fF. Every mode's SDC at both levels sets a maximum fanout of 64
(rules.sdc), which the flow's repairs work to and sign-off's electrical
check judges; the libraries set none. The functional and APB ports keep their budgets in mode
shift, so that every port stays constrained there. The scan ports carry
no data in mode func and take a token 1% of the core period there. A
minimum delay of 0 means that the block meets hold for an input that
changes right at the reference edge, and that its outputs do not change
before that edge.

Inside the block, every slice port is registered at both ends and its
cycle split evenly, except the slice's prior inputs, which the top drives
from its prior input register through the stream checks: the top takes
500 ps and the slice 214 ps (specification section 13, run record R14).
The flat timing check of section 9.1 judges these paths whole.

The integrator supplies clk at the block's clk pin and pclk at its pclk
pin. The chip's side of each port is then timed against the block's own
mean register arrival, not against the clock pin. The chip's interface
registers must be clocked at that arrival, with the chip's tree balanced
against the insertion in the top's timing model, or the difference must
come out of the chip's share of the cycle.

5 Power
=======

The static drop limit of 3% of the supply is shared as 2.5% for the
top's grid and 0.5% inside a slice, and each level is judged against its
own share. The slice is fed at its M6 pins.

The block needs one bump per rail every 40 um in both directions, VDD
and VSS interleaved diagonally, each over a 16 um pad that lands on an
M9 strap of its rail (review log, finding 8). The top's sign-off
configuration includes the feed points of that pattern
(signoff/idm_top.bumps.toml), so the sign-off's ir item and the shift
check both judge the drop at the bumps. Each bump feeds the M9 strap of
its rail nearest to it at five points 4 um apart. The file is generated
from the routed top by ``make bump-sources``, and ``make
check-bump-sources`` fails where it differs from the layout.

The top's grid, whose settings are listed below, runs from the M9
straps through M8 and M7 to the slices' M6 straps. The analysis draws
each slice's current at the middle of each of its M6 pin straps, 92.907
um from the slice's west edge (94.068 um in release 1.1.1). M7 therefore sets a VSS and a VDD strap
0.308 um either side of that line over every slice, with its pitch a
36th of the 195.84 um step between the slice columns (198.144 um in
release 1.1.1, when the M7 pitch was 5.504 um at an offset of 4.072 um).

=====  =====  ========  =========  ========  ==============================
Layer  Width  Spacing   Pitch per  Offset    Use
       (um)   (um)      rail (um)  (um)
=====  =====  ========  =========  ========  ==============================
M9     1.60   1.20      5.60       2.00      vertical, bump landings, pins
M8     1.60   1.20      5.60       2.00      horizontal
M7     0.544  0.072     5.44       4.639     vertical, to the slices' M6
M6     0.288  2.40      5.376      0.072     horizontal, top's rows only
M5     0.12   2.58      5.40       0.30      vertical, top's rows only
=====  =====  ========  =========  ========  ==============================

The figures of release run REL14 are listed below. The release 1.0
mesh (M7 at 5.04 um, M8 and M9 at 10.08 um) read 2.74% on VDD with the
same bumps and failed the top's share (run records R12 and R13).

=====  =====  ==========================  ============  =======  ==============================
Level  Mode   Condition                   Drop          Limit    Run
=====  =====  ==========================  ============  =======  ==============================
top    func   typical corner, bumps       1.33% VDD,    2.5%     sign-off ir item, release run
              every 40 um per rail        1.39% VSS              REL14
                                          (9.75 mV of
                                          0.7 V)
top    shift  25% toggle, SS, slices as   0.69% VDD,    2.5%     ``make check-ir-shift``,
              macros of 43.4 mW each,     0.72% VSS              release run REL14
              bumps every 40 um
slice  func   typical corner, M6 pins     0.40% VDD,    0.5%     sign-off ir item, release run
              fed along their length      0.39% VSS              REL14
                                          (2.8 mV)
slice  shift  25% toggle, SS              0.12% VDD,    0.5%     ``make check-ir-shift``,
                                          0.12% VSS              release run REL14
top    func   release 1.0 mesh, bumps     2.74% VDD,    2.5%     sign-off ir item, run G0
              every 40 um per rail        2.25% VSS              (run record R13)
=====  =====  ==========================  ============  =======  ==============================

With the slice's own drop the block reaches 1.73% on VDD and 1.78% on
VSS at 40 um bumps, against the 3% limit. The slice's functional drop
leaves 0.10 points of its 0.5% share (release 1.1.1 left 0.01 on VSS),
so a slice that draws more than about 1.25 times the sign-off
workload's current may exceed it. The top's peaks stand on the south slices'
supply lines, where the analysis draws their current. The top's figure
at a slice is taken on the line where the analysis draws that slice's
current, not where its cells draw it. Bumps offset from the pattern
above were not analysed.

6 Routing over the slices
=========================

6.1 Reserved tracks
-------------------

Each slice routes on M1 to M6 and leaves one M6 track in every 0.192 um
period free, at an offset of 0.144 um, so every third M6 track is
reserved for the top. The slice's abstract closes M1 to M5 over the
whole slice and the slice's own two tracks of each M6 period, so the
top's router can reach the inside of a slice only on the reserved M6
tracks or on M7. The slice is extracted and signed off with the reserved
tracks empty.

The top must route no signal over a slice unless the crosstalk check
(``make check-crosstalk``) passes on the layouts of both levels. The
check extracts the slice with a wire on every reserved track and times
it with twice the coupling to those wires on late paths and none on
early ones, at SS for setup and FF for hold, in modes func and shift. It
fails on a negative slack in that case. It also fails on a top wire
over a slice that this bound does not cover, which is any wire off the
reserved M6 tracks and any wire on M7 or above, on a slice shape on a
reserved track, on a failed session and on a missing section (run
record R09, section 6).

In release run REL14 the top's global routing has no capacity on M6 and
M7 over the slices, no south pin lies under a slice (section 1), and no
top wire lies over a slice, so ``make check-crosstalk`` passes. In
release run REL11 seven wires from scan pins under the south slices ran
on M7 over them, and the check failed (run record R16).

Chip wires over the block are outside this analysis. The top's abstract
closes M1 to M7 over the whole outline, and M8 and M9 hold the block's
mesh, so no chip signal should be routed over the block.

6.2 Tracks occupied
-------------------

With a wire on every one of the 830 free reserved tracks of REL14's
slice, the slice would miss setup at SS in mode func by 126.8 ps on 576
endpoints, and hold at FF by 26.7 ps in func and 22.5 ps in shift (run
XT1, run record R20). That case is not judged while the top keeps off
the tracks. In REL12's larger slice (840 free tracks) the same case
missed setup by 90.4 ps on 614 endpoints, in run F5 by 81.4 ps and in
REL2 by 50.3 ps (run record R09).

The slice's clock tree has 4.9 mm of its wiring on M6, beside 336 of
the 968 reserved tracks. With the tracks occupied its launch clock
arrives up to 69 ps later and its capture clock 9 to 14 ps earlier,
and the register nearest the mean clock arrival, from which the port
budgets are counted, moves 50 ps later. The long M6 nets of the input paths add
to this: the prior inputs, whose pins stand from 7.5 to 84.1 um on the
east edge, and the scan inputs along the control edge. The worst path,
from pri_sof to u_soft.in_sof, loses 69 ps on its data nets and
132 ps in all, and 413 of the 576 misses start at registers. Hold at FF
misses mostly on port paths, whose capture clock arrives 29 ps later.

6.3 Rule for top wires
----------------------

A top wire may run over a slice of release 1.2 only on a reserved M6
track that meets both conditions below:

- it lies north of 85 um in the slice's own coordinates, clear of the
  prior input pins (u_slice2 and u_slice3 are placed MX, so the band
  lies on their south side in the top's coordinates)
- the two nearest slice tracks on either side of it (0.064 and 0.128 um
  away) carry no slice clock wire anywhere along the slice

Such a wire crosses the whole slice on M6, because M7 over a slice stays
closed. REL14's slice has 116 such tracks clear of its supply straps.
With a wire on each of them the check's limits are met as follows (run
XT8), against the tracks left empty.

====================  ============  ============
Limit                 Rule tracks   Empty
====================  ============  ============
setup, func, SS       +4.85 ps      +4.92 ps
hold, func, FF        +11.38 ps     +11.01 ps
setup, shift, SS      +2791.25 ps   +2791.26 ps
hold, shift, FF       +12.17 ps     +12.23 ps
====================  ============  ============

No spacing or density rule is safe, because one wire beside a long net
of a prior input path costs more than the 4.9 ps that those paths have.
With every other track occupied setup misses by 72.0 or 53.9 ps and
hold by 8.9 or 4.9 ps, depending on the phase (runs XT2 and XT5). Wires
that never switch, as shields tied to a supply would be, still cost
24.1 ps of setup on every track through their ground capacitance (run
XT7). With a clock wire excluded on the nearest slice track only, setup
is met by 0.0 ps (run XT6).

The figure is repeated on any slice layout by::

    make check-crosstalk XTALK_TRACK_AREAS='{0 85 185.856 185.856}' \
      XTALK_TRACK_CLOCK_REACH=2 XTALK_JUDGE_TRACKS=1

The rule holds for REL14's slice. A new slice layout moves its clock
wires, so the check must be run again with these settings. The check
counts the rule's tracks but does not list their positions, and its
top_wires section does not judge a top wire against the rule, so the
top keeps off the slices until both are in place.

7 Scan
======

Scan is full, with clock gating, and the chip's decompressor sees 104
chains. scan_en, scan_in and scan_out are never registered inside the
block. scan_en is a buffer tree, timed in mode shift and held at 0 in
mode func. The chains are listed below (stitch of release run REL14).

=======  ======  ==========  ==================================  ====================
Level    Chains  Length      Ports                               Clocks
=======  ======  ==========  ==================================  ====================
top      8       375 to 376  scan_in[7:0], scan_out[7:0]         clk, and pclk in one
                                                                 chain
slice k  24      382         scan_in[8+24k+j] and                clk
                             scan_out[8+24k+j] for chain j
=======  ======  ==========  ==================================  ====================

Slice k is ``u_slice<k>`` (k = 0 to 3) and j runs from 0 to 23. The
spread across the 104 chains is (382 - 375) / 382 = 1.8% against the
specification's 5%. Release 1.0 had 13.8%, with 3,539 flops at the top;
release 1.1 drops the top's prior lane registers, whose work the slices'
own prior input registers already did, and leaves 3,003 (run record
R14).

The top chain that holds the pclk registers changes clock twice. At
each change a lockup latch (DLLx1) clocked by the clock of the flop
before it feeds the next flop's scan input, so the top has two latches.
In mode shift the tester must drive clk and pclk from one shift clock,
so that their rising edges reach the block's pins together. The latch
paths are then timed on the shift edges like any other path: a latch
opens on the falling edge of its own clock, so it gives the next flop
half a shift period of setup and half a period of hold. The two trees'
insertion delays differ by about 0.3 ns, so the two clocks may reach the
pins up to about 4.5 ns apart before either check fails. In mode func the
two clocks are unrelated, and the latch paths are bounded by a maximum
delay of one core period with no hold check. A scan flop of the kit has only an inverted output, so each scan input
takes the previous flop's inverted output and the data inverts at every
flop. The order of each chain is in the stitch reports
(``build/idm_top/reports/scan_chains.rpt`` and the slice's), which the
hand-off folder does not hold.

The chains shift at 100 MHz on both clocks, with the scan ports' budget
of 4 ns (section 4). The IR drop in shift assumes that every input and
register output toggles at 25% of the shift clocks (section 9.3). In
release run REL14 the gate-level shift simulation passed through all 104
chains (runs/make_signoff_summary.txt, step gatesim-scan). The chains are inserted in the layout, so the
equivalence proofs of the routed netlists hold scan_en at 0 and leave
the chains out. The shift simulation alone covers them.

8 Decoder and transmitter
=========================

The block takes the chip's symbols and hands LLRs to the decoder with
the Gray map, bit order and nominal sample values of the specification
(section 3). The sign bit b0 is 0 for a positive level, the magnitude
bit b1 is 0 for an outer level, a noiseless sample of level a has the
value 32 a, and a positive LLR favours bit value 0. No transmitter
mapping was given for the block, so the chip's transmitter and the
decoder must be checked against that table at integration. A
transmitter that reads the sign bit the other way inverts every
sign-bit LLR, which is half of all bits, and no frame decodes.

The decoder must return the priors of every complete pass 1 or 2. It
knows a group only by its 2-bit tag, so a late stream for a released tag
would be taken for the next group on that tag, with no flag set. Both
ways of releasing a tag therefore carry a rule for the decoder
(specification, section 5.4).

Before software writes FLUSH, the decoder must hold llr_ready low,
finish any prior stream that it has begun, discard every pass that it
has received whole and whose priors it has not returned, and keep a
pass that it has received in part: it takes the rest once llr_ready
rises and returns that pass's priors. It then confirms this to
software. Software then
writes FLUSH and waits until XFER[0] reads 0, and the decoder raises
llr_ready again.

Before rst_n is released, the decoder must discard every pass that it
has received from the block, whole or in part, and every prior stream
that it has not sent, and confirm this. A decoder reset together with
the block meets this rule.

9 Layout checks
===============

Three checks cover what the sign-off command does not measure across
the level boundary. Each is a make target that runs OpenSTA or OpenROAD
sessions of four threads (``CHECK_THREADS``), writes its report under
``build/checks/`` and fails on a miss, a missing input, a missing report
section, an unparsed line or a session that stops. The checks read the
routed views of both levels (``final.v``, ``final.spef`` and
``final.def``). Another file can be named by the variables
``CHECK_TOP_NETLIST``, ``CHECK_TOP_SPEF``, ``CHECK_TOP_DEF`` and the
``CHECK_SLICE_`` variables of the same names, for example a placed DEF
with its estimated parasitics. The limits are listed below.

==========================  ==============================================  ==========================
Target                      Measurement                                     Limit
==========================  ==============================================  ==========================
``check-flat-timing``       setup and hold at SS and FF, modes func and     no negative slack, overall
                            shift, top and slices linked flat with both     and through the slice
                            levels' parasitics, and again with the slice    pins, and unannotated
                            timing models                                   drivers at most 0.5% of
                                                                            the nets
``check-boundary-clock``    mean clock arrival at the registers of each     30 ps spread (project's
                            slice and at the top's boundary registers,      own limit)
                            mode func, SS, TT and FF
``check-ir-shift``          static drop on VDD and VSS of each level in     0.5% in the slice, 2.5%
                            scan shift                                      at the top, of 0.63 V
==========================  ==============================================  ==========================

9.1 Flat timing
---------------

The top's netlist is linked with the slice's, so every slice instance is
a module. The top's SPEF is read, then the slice's SPEF once for each
instance with ``read_spef -path``, so every path across a slice boundary
is judged with the parasitics of both levels. The mode's SDC is read with
propagated clocks, and one corner is loaded a session. The worst paths
through the slice pins (clk aside) are listed apart from the worst path
overall. A second session reads the top with the slice timing models of
the same corner, and the flat report sets both sets of figures side by
side, so that an optimistic model shows as a negative difference.

9.2 Boundary clock
------------------

The arrival at a clock pin is read from the pin's own arrival
properties, midway between its early and late rising arrival. The worst
path through a pin is not used, because it can carry an exception's tag
whose arrival counts from another edge. The model session gives the top
tree's arrival at each slice's clk pin. A session of the slice alone
gives its own insertion from the clk pin to its registers (minimum,
mean and maximum). The flat session gives the register arrivals of each
slice and of the top's registers that drive slice inputs or take slice
outputs. The spread of those five mean arrivals is held to 30 ps. Stores
are left out, since each hangs on a leaf of the register tree.

9.3 IR drop in scan shift
-------------------------

Every input and register output toggles at 25% of the shift clocks
(100 MHz, from the shift SDC), and the power is taken at SS. Each store
is given the fixed power of section 2.3 in place of its view's. At the
top each slice is a macro whose power is the slice's own shift power
from the slice's part of the check. The slice is fed at its M6 pins.
The top is fed at the bump feed points of its sign-off configuration
(section 5), each a square as wide as the M9 strap under it.
M8 and M9 are given the resistance of the kit's extraction rules,
because the platform gives them none.

9.4 Running the checks
----------------------

The three targets are run as ``make check-flat-timing``,
``make check-boundary-clock`` and ``make check-ir-shift``, or together
as ``make checks``, and ``make signoff`` runs each as a step. A func
session of the timing check also writes the boundary clock figures of
its corner, so both targets in one make call share those sessions. The
slice is checked before the top, whose IR session reads the slice's
shift power from the slice's report.

9.5 Results
-----------

The figures of release run REL14 (runs/checks_layout.txt) are listed
below. Every part of the three checks passed. Through the slices'
timing models the flat timing sessions read the same worst slacks
within 0.32 ps (+5.75 ps setup in mode func at SS, +12.75 ps hold at
FF, +56.60 ps hold across the slice pins at FF against the flat
+56.48 ps). Each model is written in a session that loads its own
corner alone, so the FF model carries the fast clock-to-output; release
run REL11's models had read the slices' inputs up to 24 ps too well
(run record R16).

============================================  =========  =========  =========
Figure, release run REL14                     SS         TT         FF
============================================  =========  =========  =========
slice insertion from clk pin, min (ps)        248.66     182.09     143.88
slice insertion from clk pin, mean (ps)       264.86     197.02     158.44
slice insertion from clk pin, max (ps)        290.22     221.64     182.44
top tree at the slices' clk pins, min (ps)    193.69     146.72     119.81
top tree at the slices' clk pins, max (ps)    198.20     150.94     123.86
top boundary registers, mean (ps)             459.84     345.01     279.16
boundary clock, spread of means (ps)          4.75       4.39       4.17
flat setup, func, overall (ps)                +5.47      n/m        +185.32
flat setup, func, through slice pins (ps)     +24.64     n/m        +320.46
flat hold, func, overall (ps)                 +36.73     n/m        +12.75
flat hold, func, through slice pins (ps)      +149.00    n/m        +56.48
flat setup, shift, overall (ps)               +209.28    n/m        +461.96
flat hold, shift, overall (ps)                +36.73     n/m        +12.75
slice shift power (mW, 38.00 in stores)       43.44
top shift power (mW, slices as macros)        191.27
shift drop, slice, VDD (% of 0.63 V)          0.12
shift drop, slice, VSS (% of 0.63 V)          0.12
shift drop, top at the bumps, VDD (%)         0.69
shift drop, top at the bumps, VSS (%)         0.72
============================================  =========  =========  =========

Release run REL12 (release 1.1.1) read, at SS: slice mean insertion
269.65 ps, spread 7.37 ps, flat setup +4.93 ps overall and +6.01 ps
through the slice pins; at FF: flat hold +13.78 ps overall and
+62.77 ps through the slice pins.

n/m: not measured; the flat check times setup and hold at SS and FF
only, and the boundary clock check also at TT.

10 Open items
=============

The items below are open in release 1.4. signoff/pending is empty. The
mutant survivors are those of the notes of the idm_top testbench
(tb/README.rst, section 5), where the top's survivors 103 and 106 of
release 1.3 are drawn as 102 and 105 on the RTL of release 1.4. The
project's bench runs catch each of them with a rule of the
specification checked inside the design, but the sign-off command's
bench reads the ports only, so its mutant check still counts them.

==================  ==========================================  ===============  ============================
Item                Figure                                      Limit            Run
==================  ==========================================  ===============  ============================
mutant survivors    top14 (staging first-beat flag), top103     caught by the    sign-off of both ECO levels
                    (backward burst read at step 1), top106     sign-off's       in release run REL16; bench
                    (forward write not waiting for the burst),  bench            rules in run MUT2
                    slice6 (correlation block-end flag without
                    its reset)
held layers of the  none below M7: the router moves 4           the slice's own  ECO sign-off of the slice in
slice's ECO         neighbouring nets and takes changed nets    layers kept      REL16 (specification,
                    up to M6                                                     section 14.3)
clocks during       the APB reset resets the clk side of the    both clocks      none: the bench always runs
resets              transfers only while clk runs; without      running while    both clocks (review log,
                    clk a four-state simulation never           either reset is  finding 45)
                    configures the core                         low
==================  ==========================================  ===============  ============================

Survivor top8 (the LLR buffer's entry tag loaded in the first cycles of
a core reset) of release run REL12 is caught by the bench run
``corerst`` (tb/README.rst, section 5.1); in release run REL14 the top
scores 29 of 30 mutants (96.7%).

The setup margins stay small: +4.2 ps on the slice's prior
start-of-frame input and +4.9 ps on a prior input port of the top, in
their ECO sign-off runs of REL16 (+4.1 and +4.9 ps in release 1.2). The flat view through the slice pins reads
+24.64 ps (+6.01 ps in release 1.1.1), and the top's output ports
+77.9 ps (+2.7 ps). The worst hold, +12.4 ps at the top and +12.75 ps
flat, is a scan hop inside the top's prior input register, repaired to
the flow's 12 ps hold margin.

The points below are not covered by any analysis of the block.

- A bump pattern offset from the one of section 5, and pads that reach
  more than one strap of their rail.
- Chip wires over the block (section 6).
- The SRAM macros' layout, and their timing and power at any corner but
  typical (section 2.3).
- The scan chains in the equivalence proofs, which run with scan_en at
  0 (section 7).

..
   ------------------------------------------------------------------
   design_review.rst : architecture review findings and their cover
   ------------------------------------------------------------------

===========================================
Grasmere-IDM iterative demapper: review log
===========================================

1 Findings
==========

The plan was reviewed against the requirements before design work. Each
finding below was shown with a failing case, and the plan was changed as
stated. No requirement was eased. The last column names the bench run
(tb/README.rst) or the layout run (runs/) that covers the finding.
Findings 10 to 13 come from a second reading of the plan, made after the
specification was written. Where the specification had already settled
the case, the fix names its section and the run shows that the RTL
follows it. Findings 14 to 20 come from a reading of the changed
specification after RTL freeze (port inputs registered at their pins, a
lane register and stream controls for each slice, a two-entry LLR output
buffer), made before the RTL was changed. Runs T1 and later are named in
the run table. Finding 21 is case 5 of the second reading, answered
after the layout could be extracted. Findings 22 to 28 come from a
reading of the specification change for release 1.1, which first moved
each slice's prior lane register into the slice to balance the scan
chains. They were answered in the specification before the RTL was
changed. Findings 29 and 30 come from the two project checks that
release run REL11 missed, and were answered in release 1.1.1. Findings 31 to 36
come from a reading of the outline of release 1.2 (specification,
sections 12 and 13) against the requirements, made before its layout
runs. None broke the outline. Each was answered in the specification or
the flow before run N1. Findings 37 to 44 come from a reading of ECO 1
(specification, section 14) against the requirements, made after the
trial run E1 and before release run REL15. Both patches were found exact;
the findings concern the [frozen] targets, the figures and the notes. Findings
45 to 54 come from a reading of ECO 2 (specification, sections 10 and
15), its RTL patch, the top's ECO script and the bench's sweeps of
transfers across a core reset,
made after the trial run E2 and before release run REL16. The patch and
the netlist edit were found exact at the specified clocks; the findings
concern a condition the patch adds, the documents and the bench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With two phase buffers, a pass 3 held by llr_ready low for 150 to
       300 cycles lets the backward recursions of two other groups
       overwrite its live phase set, and LLRs leave wrong without a flag.
     - high
     - One phase set per prior slot, bound and released with the slot.
     - bench run ``stall``: decoder at minimum latency, llr_ready
       low for 300 cycles after a pass 1, every LLR checked.
   * - 2
     - At full rate the engine is busy 98.8% of the time and passes run
       whole, so a loaded turnaround is about 212 cycles, not 38.
     - high
     - The 38-cycle limit is the dependency chain with the engine free
       (specification section 6); under load a pass waits for its slot.
     - bench run ``turnaround`` (FIGURE turnaround_cycles) and the
       loaded figure of run ``workload``.
   * - 3
     - A decoder window derived from the planned 33 cycles instead of the
       38-cycle limit costs 10 cycles a group at 479 cycles, all the
       slack above 5.27 symbols a cycle.
     - low
     - Oldest-ready-first order and a window of 512 - 38 = 474 cycles.
     - bench run ``workload`` with the last prior at 474 cycles, FIGURE
       line_symbols_per_kcycle at least 5300.
   * - 4
     - Priors of one group tagged as another while that group's pass
       runs: holding pri_ready low blocks the decoder, which drops
       llr_ready, so the pass never ends.
     - medium
     - pri_ready is never held for a tag. A stream whose tag awaits no
       priors is accepted, dropped and flagged. A core reset or FLUSH
       releases a tag whose priors never come.
     - bench run ``mislabel``: a mislabelled stream during a pass with
       llr_ready low; run ``flush``.
   * - 5
     - scan_en through two boundary registers that are scan flops follows
       the shifted data, so slice flops alternate between shift and
       capture.
     - medium
     - scan_en, scan_in and scan_out are never registered. scan_en is a
       buffer tree, timed in shift and held at 0 in func.
     - scan shift simulation through all 104 chains of the routed top
       with the slices' netlists (not yet run: chains are stitched in the
       layout pass after this one).
   * - 6
     - Non-default configuration, then rst_n alone: the core's copy is
       cleared and nothing resends it, so the next group runs on defaults
       while APB reads back the written value.
     - medium
     - The release of the core reset requests the configuration again,
       and sym_ready and pri_ready stay low until it arrives.
     - bench run ``corerst``: rst_n alone in mid-traffic with
       non-default configuration, at its minimum length.
   * - 7
     - The top's port and crossing registers alone give at least 3,218
       flops, 402 a chain, against about 290 a chain in a slice, so the
       chains cannot meet 5%.
     - medium
     - A flop budget per level (top = slice / 3), no LLR receive stage at
       the top, stall buffers in the slices. A spread that cannot be met
       without adding logic is a listed miss with its figures.
     - flop counts at first synthesis and chain lengths of the stitched
       placements (runs/ R01 and R05): 23% spread, a listed miss.
   * - 8
     - Single-point bump feeds one per 50 um at about 1.6 W/mm2 gave
       2.7% drop against a 2% top share.
     - medium
     - The 3% is shared as 2.5% top and 0.5% slice. Bumps are taken one
       per rail every 40 um and modelled as points spread over each 16 um
       pad (integration notes).
     - IR drop on the first placed slice, then sign-off ir at both
       levels (next layout pass). Run R12 fed the top's sign-off ir item
       at the bumps: 2.74% at 40 um per rail fails the 2.5% share, 2.27%
       at 30 um meets it. The sign-off configuration now feeds the top
       at the 40 um bumps, and the mesh of run R13 (G1) reads 1.31%.
   * - 9
     - 11,390 um2 of macros and 11,000 um2 of cells fill 190 x 190 um at
       exactly 62% before scan, hold buffers, taps and the tree.
     - low
     - A first outline of 200 x 200 um, set from the area after scan and
       hold buffers at RTL freeze.
     - utilization at placement (runs/) and on the routed slice.
   * - 10
     - With no LLR receive stage at the top, llr_ready falls while the
       llr output register holds beat 10 and the slice outputs hold
       beat 11. Beat 11 has no register to enter, and the slice, which
       sees the stall a cycle late, moves on to beat 12. Both are lost.
     - high
     - Already settled: every beat carries a sequence number, the top
       loads only the beat it expects, and the slices keep every beat
       from llr_next on and present again from there (specification
       section 8.3). No flop was added at the top for this; the later
       two-entry output buffer (finding 15) keeps the same replay.
     - bench run ``stall``, link sweep: drops of 1 to 20 cycles with
       beat N held and N+1 presented, each followed by a second drop 0
       to 4 cycles after the rise; every beat checked once and in order,
       recovery within four cycles.
   * - 11
     - A decoder late with the priors of a tag, then FLUSH. The tag is
       loaded again and awaits priors when the old stream comes. The tag
       matches, so the new group is correlated and demapped with another
       group's priors, no flag is set, and its own stream is left over
       for the next group. A core reset with a slow decoder does the same.
     - medium
     - The 2-bit tag cannot tell the streams apart, so the decoder must
       hold llr_ready low, discard the passes it owes and confirm before
       FLUSH, and discard before rst_n is released (specification section
       5.4, interface and integration notes). No port or register is
       added.
     - bench run ``flush``: decoder 1400 cycles late, FLUSH by that rule,
       the released tag awaiting again before the old stream would have
       come; every stream checked to be taken for its own group.
   * - 12
     - Settings taken at a group boundary while three groups overlap: a
       change that reaches the core in the middle of a prior stream gives
       a group old values for its first blocks and new ones for the rest,
       and models disagree on which values a group uses.
     - medium
     - Already settled: a pass-1 command latches every field per tag in
       the slices, and the tag's streams and passes use it until pass 3
       ends (specification sections 8.2 and 9.3).
     - bench run ``cfgchange``: a CFG write and an APB reset alone, each
       during a prior stream with three groups in the loop.
   * - 13
     - The plan gives the LLR polarity but not the bit pair or the 8-bit
       value of each level. A transmitter that reads the sign bit the
       other way inverts half of all LLRs, while the bench and model,
       written to one reading, still agree.
     - high
     - A table of bit pair, nominal sample value (32 a) and LLR signs per
       level, with the bit order in a lane (specification section 3); the
       integration notes require the transmitter and decoder to match it.
     - bench run ``turnaround``, grid group: every point of both
       polarizations at every lane and position, LLR signs checked
       against the table, not the model.
   * - 14
     - The stream check acts on the registered prior beat in the east
       column but needs each tag's awaiting state and slot from the
       scheduler in the west column, and its result must reach the
       stream controls at the west slices' pins in the same cycle: two
       block crossings and the check in one 714 ps cycle.
     - high
     - Kept as specified and judged on the layout: sign-off of run T1
       found no failing path through the stream check. If flat timing
       finds one, the check's decision is registered in the east column
       (turnaround 34 of 38).
     - sign-off slack and the flat timing check (mk/checks.mk) on each
       layout after T1.
   * - 15
     - The load still runs from lane 1's sequence number through the
       compare with llr_next into the clock gates of the output
       register's entries; only llr_ready left that path.
     - medium
     - The free entry takes the lanes in every cycle, its clock gates
       enabled by the fill count and write select alone; a load advances
       only the fill count, the write select and llr_next (specification
       section 8.3). Sign-off of run T2 had found this path 35.6 ps short
       at SS, the gates being clocked 120 ps before the slices' registers.
     - bench runs ``stall`` and ``workload``; sign-off slack on each
       layout after T2.
   * - 16
     - "Every input lands in a register at its pin" contradicts the
       unregistered scan ports and the APB access that completes in its
       first cycle, and "through a register at the pin" reads as a
       registered llr_ready, with which a beat is taken twice.
     - medium
     - The interface names only the symbol, prior and LLR ports, and says
       that llr_ready drives the next-state logic of the listed registers
       in the cycle of the transfer.
     - bench runs ``stall`` and ``workload``: every beat checked once
       and in order under random llr_ready.
   * - 17
     - A beat counter fed by a transfer register and the port's fields a
       cycle later sees pass B's llr_sof instead of pass A's last beat at
       full rate, misses A's end, and A's priors are dropped.
     - low
     - llr_sof and llr_tag are registered in every cycle with the
       transfer (specification section 9.2).
     - bench run ``workload``: passes back to back at full rate, every
       prior stream taken.
   * - 18
     - The two-entry output buffer is a resource shared by the link load
       and the port read, with no row in the interface's table of
       meeting requests.
     - low
     - Row added: the two never meet on one entry.
     - assertions a_llr_fill and a_llr_stable in the RTL, in every bench
       run.
   * - 19
     - sym_ready's look-ahead was worded on the beat at the port, which
       the bench cannot predict.
     - low
     - Worded on the frame state: 127 beats held, counting the beat in
       the input register (specification section 9.1).
     - bench run ``symsof``.
   * - 20
     - One read select driving 645 output multiplexers along the 396 um
       east edge must fit in 714 - 320 - 21 = 373 ps.
     - low
     - One read select copy per lane and one for the beat fields.
     - sign-off slack on the output ports.
   * - 21
     - The slice is extracted and signed off with every reserved M6 track
       empty, while the top may route its buses on them. With a wire on
       every reserved track, coupling counted twice for late delays and
       not at all for early ones, the slice misses setup at SS by 81.4 ps
       (F5) and 50.3 ps (T6) on its input ports (scan_in, llr_next,
       pri_valid, pri_tag), and hold at FF by 3.4 and 16.4 ps. The T6 top
       also ran one wire on M7 90 um over a slice.
     - high
     - The top routes no signal over a slice: its global router has no
       capacity on M6 and M7 over each slice, 1 um inside its edges
       (specification section 12). The reserved tracks stay free.
     - ``make check-crosstalk`` (run record R09): the occupied case is
       timed and reported, and any top wire over a slice fails it; seen
       to fail on T6, met on T7 and the release run.
   * - 22
     - With the lane register gone from the turn, a west slice's far
       prior data pins lie about 395 um of channel from the input
       register (in_data[374] to u_slice2/pri_data[118]). At the release
       layout's wire speed that is about 610 ps, beyond the 536 ps
       first proposed for the top.
     - high
     - The split was derived from placement trial PT1 of the top without
       lane registers (latest input at the slice pins 423 ps after the
       clock) and the routed run L1 (439 ps), and set to 500 ps for the
       top and 214 ps for the slice (specification section 13). The flat
       timing check judges the whole path.
     - run PT1 (runs/r14_chain_balance.rst), the flat timing check and
       sign-off of release 1.1. Sign-off passed; the flat check of
       release run REL11 missed by 5.38 ps on a prior input of
       u_slice0 (and by 8.49 ps on a load input), which finding 29
       explains. The flat check of release 1.1.1 meets.
   * - 23
     - A lane register moved into the slice would stand right ahead of
       idm_soft's input register, with no logic between. It would serve
       only the chain count, against the rule that no logic is added to
       reach a length.
     - high
     - The top's lane registers are removed and none is added. idm_soft's
       input register is the slice's first stage on the prior port, held
       at the pins. The turnaround falls to 32 cycles and the predicted
       spread to 1.8% (specification sections 6 and 13).
     - chain report of release 1.1 (check-scan-chains) and bench run
       ``turnaround``.
   * - 24
     - The specification, the interface notes, the slice's SDC comments
       and its sign-off configuration still said that the top registers
       the other end of every slice port, and nothing enforced the new
       split: io_pri.sdc kept half a period.
     - medium
     - Statements reworded (specification sections 8.1, 9.2 and 13,
       interface notes section 2). The slice's prior inputs are given
       500 ps in its SDC, and sign-off holds them to it by a ``pri_*``
       port entry.
     - sign-off sdc and slack items of the slice.
   * - 25
     - The chain counts were written as measured although they were
       predicted from release 1.0's netlists, and the top's margin to
       the 5% limit was not stated.
     - medium
     - Worded as predicted, with the range of top flop counts that keeps
       the spread within 5% (2,904 to 3,216).
     - check-scan-chains on the stitched netlists of release 1.1.
   * - 26
     - The slice's reset comes two cycles after the top's, so a prior beat
       taken just before a core reset can still be written into a prior
       store.
     - low
     - Stated as harmless in specification section 10: a reset frees
       every slot and stores are not cleared.
     - bench run ``corerst``.
   * - 27
     - The top flow's settings for the lane registers (pin_registers,
       turn_registers) would match nothing, and the slice flow had no
       setting that holds its prior input register at the pins.
     - low
     - Top settings removed with the RTL change. The slice flow holds
       idm_soft's input register at the height of its pins, beside the
       east edge.
     - layout runs of release 1.1.
   * - 28
     - Finding 14's cover ended at the lane register at the turn. Its path
       now ends at a west slice's pins, inside the top's 500 ps.
     - low
     - Reopened and covered by the slice pin arrival in PT1 and by flat
       timing through the slice pins.
     - run PT1 and the flat timing check of release 1.1.
   * - 29
     - The slice's timing models were written without the slice's
       derates. Their setup and hold arcs then held none of the
       variation of the slice's own data and clock paths (5% of about
       480 ps), and the top's derate reaches only delay arcs. The top's
       flow and sign-off read the slice inputs up to 24 ps too well:
       release run REL11 missed flat timing by 8.49 ps on a load input
       that the models met by 12.51 ps.
     - high
     - Each level's views are written with its derates, which reach only
       the check arcs. The integration notes say that the chip derates
       the models' delays and puts no check derate on them.
     - the model and flat rows of the flat timing check: run M2 within
       0.49 ps for setup and 0.16 ps for hold (runs/r16_flat_closure.rst).
   * - 30
     - The pin placer spread the south pins over the whole south edge.
       A pin under a south slice can be reached only over the slice, and
       in REL11 seven such wires ran on M7 over u_slice2 and u_slice3.
     - medium
     - The south pins stand under the columns and at the foot of the
       vertical channel, each east-slice scan port at the foot nearer its
       slice pin (specification, section 12).
     - the crosstalk check's top_wires section: runs M2 and REL12.
   * - 31
     - The top takes each scan input of a slice to the foot nearer its
       pin, by chain number, but the slice left its scan pins to the pin
       placer's name order (REL12: inputs of chains 6 to 9 at the east
       end, the rest at the west end). On a shorter edge the point where
       that order wraps was not fixed.
     - medium
     - The slice holds the inputs of chains 0 to 5 and 10 to 23 at 0.5 to
       12 um and those of chains 6 to 9 at 180.5 to 185.3 um of its
       control edge.
     - the crosstalk check's top_wires section and the top's router
       markers: runs N1, REL13 and REL14.
   * - 32
     - The table of predicted utilization said that every side lands in
       the 62% +- 1 band, but only the tree and routed stages do
       (185.856 um: 56.8% at the floorplan, 59.8% at placement).
     - medium
     - The band is stated for the routed slice, as the floorplan check
       judges it.
     - check-floorplan: runs N1, REL13 and REL14.
   * - 33
     - The east-edge pin budget was given at the 0.5 um pin distance
       (154 um), but the pin placer sets the pins three M6 periods
       (0.576 um) apart: the 308 pins span 176.8 um of the 185.856 um
       edge.
     - low
     - Section 13 gives 0.576 um and 176.8 um, and names the east edge as
       the limit on a further shrink (about 178 um).
     - the slice's pin placement in run N1.
   * - 34
     - The specification placed every west-slice scan port under the
       west column and every east-slice port at its nearer foot, while
       the flow sends the inputs of chains 6 to 9 of the west slices to
       the vertical channel and splits the east slices' outputs for load
       (scan_out[32] stands 99.6 um from the channel foot and 86.9 um from
       the east column's).
     - low
     - Section 12 states the flow's rule: inputs to the nearer foot,
       the east slices' outputs split to share the crowded channel.
     - the top's pin placement in runs N1, REL13 and REL14.
   * - 35
     - The east store columns move 2.322 um west (43 sites), not
       2.304 um, and the register column of idm_soft's input register
       was moved by the latter.
     - low
     - Section 13 gives 2.322 um. The register column (153.7 to
       165.7 um) stays inside the row piece between the columns
       (151.8 to 165.8 um).
     - the slice's placement in run N1.
   * - 36
     - One bump per rail every 40 um cannot land on straps of one rail,
       which repeat every 5.6 um: the bumps of a rail stand 39.2 or
       44.8 um apart in x.
     - low
     - Section 13 states that each bump lands on the M9 strap of its rail
       nearest to its point of the 40 um grid.
     - make check-bump-sources and the ir item: runs N1, REL13 and REL14.
   * - 37
     - No layer of the slice was held: the first ECO configuration held
       M6 and failed (19 nets changed there, run E1), and the next one
       listed none. Of the 19, 18 are nets that the ECO changed, and
       sign-off counts 4 neighbours among 228 rerouted nets.
     - high
     - The slice keeps M7 to M9 and their vias. Keeping the changed nets
       to lower layers moved more neighbours, and dont_touch changed
       nothing; routing them among special nets was not done, so M1 to
       M6 stay open (section 14.3).
     - frozen item of the slice's ECO sign-off in run REL15.
   * - 38
     - The goal table counted fill cells as removed and the ECO's own
       count of rerouted nets (224, 21), where sign-off counts 0 removed
       and 228 and 22 rerouted.
     - medium
     - Section 14.6 gives sign-off's figures; cells removed is bounded
       at 0 at both levels.
     - goals and frozen items of both ECO sign-off runs in run REL15.
   * - 39
     - The integration notes said that no arc of the timing models
       changes, but the block's apb_paddr[5] to [11] arcs grow by 43 to
       57 ps at SS, and the ID read's hold path now starts there.
     - medium
     - The integration notes (section 1) and section 14.7 say so and ask
       the chip to time the APB address hold again.
     - the block's models of run REL15 (make handoff).
   * - 40
     - The touched-path table took its before column from sign-off's
       parasitics and its after column from the ECO's own extraction,
       so it showed a cost of 86 ps where sign-off's parasitics give 62.
     - medium
     - make eco-paths times both sides on sign-off's parasitics;
       section 14.4 gives its figures.
     - make eco-paths in runs E1 and REL15.
   * - 41
     - The specification said the top's ECO reads the ECO'd slice
       abstract; the script opens the frozen database, whose slice
       master is release 1.2's.
     - low
     - Section 14.3 says so; check-floorplan-eco compares both abstracts
       (size, pins and shapes equal).
     - check-floorplan-eco in make signoff of run REL15.
   * - 42
     - "-16 never leaves the block" overstated: llr_data is not reset,
       so any value may stand on it while llr_valid is low.
     - low
     - Sections 3 and 4.7 and the integration notes say that no beat
       taken carries -16.
     - the bench's LLR range check on every beat taken (bench item of
       the ECO sign-off runs in REL15).
   * - 43
     - Run E1 had no record.
     - low
     - Run record R21 gives E1 and REL15.
     - run record R21.
   * - 44
     - The integration notes called both abstracts unchanged, but their
       implant obstructions differ.
     - low
     - The notes say that size, pins and routing obstructions are kept.
     - check-floorplan-eco in run REL15.
   * - 45
     - The APB reset resets the clk side of the transfers only at clk
       edges, and sts_data has no reset. With presetn asserted and
       released while clk is stopped, a four-state simulation never
       configures the core, and a random start state showed STATUS bits
       without events (5 of 10 seeds, 3 of 10 on release 1.3).
     - high
     - Section 10 and the integration notes (section 3.3) require both
       clocks to run while either reset is low, and both resets asserted
       together at power-up. The RTL was not changed.
     - no run: the bench always runs both clocks (open item).
   * - 46
     - Section 10 listed the status transfer register among what the APB
       reset clears, and then said that it holds.
     - medium
     - Section 10 gives the reset of each register of the clk side;
       section 9.3 and the presetn crossing reason say "reset".
     - the corerst and apbrst runs.
   * - 47
     - "A transfer that waits when the core reset begins" is read at the
       pin, but one taken in the 3 clk cycles before the reset acts
       leaves XFER at 0x2 for one access.
     - medium
     - Section 10 names the synchronized reset and the one access, and
       the RTL comment says "not yet taken when the core reset acts".
     - case 2 of the sweeps in run corerst, from 6 clk cycles before
       the reset's start.
   * - 48
     - The sweeps wrote no trial with a transfer in flight at a core reset's
       start, and case 2 did not judge the value written.
     - medium
     - Case 2 starts 6 clk cycles before the reset and judges a group on
       each CFG value written; the FLUSH trials still judge XFER alone.
     - run corerst in run REL16.
   * - 49
     - The 42-cycle bound on the readies was printed and not checked, and
       the figure printed (43) included the start, where both resets end.
     - low
     - The bench fails above 42 cycles after a core reset alone and prints
       that figure (41) apart.
     - run corerst in run REL16.
   * - 50
     - Section 15.2 called the AO32's A1 net the inverse of the take
       enable.
     - low
     - Section 15.2 names A1 as the enable and B2's old net as its
       inverse.
     - equivalence of the ECO'd top (run REL16).
   * - 51
     - The script checked the A1 net only to an AND2 with core_rst_n, and
       the count of moved inputs only against zero.
     - low
     - It stops unless exactly 8 inputs move. The AND2's other input is
       left to the equivalence proof.
     - the ECO stage and the equivalence step of run REL16.
   * - 52
     - Section 2 said that no other signal crosses between the clocks,
       where the request level and presetn also cross.
     - low
     - Section 2 names both.
     - document only.
   * - 53
     - The presetn comment in the clock-domain constraints says that each
       reset reaches its own domain's synchronizer only; presetn also
       reaches one in clk.
     - low
     - Not changed: the constraint covers both first stages, and the
       constraints of release 1.2 stay frozen.
     - crossings item of the top's ECO sign-off (run REL16).
   * - 54
     - The ordering of the two sides at the APB reset's start rests on 3
       clk periods being shorter than 2 pclk periods, which no document
       said.
     - low
     - Section 10 states it for the specified clocks.
     - document only.

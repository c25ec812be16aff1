..
   ------------------------------------------------------------------
   r10_top_closure.rst : top setup closure after RTL freeze
   ------------------------------------------------------------------

==========================================
R10 Top setup closure after the RTL freeze
==========================================

The sign-off of run F5 failed the top's setup by 146.8 ps at SS on 232
ends, every one a path from the ports sym_valid, llr_ready and pri_data
into the top's first registers and clock gates (runs/signoff_top.txt).
The flow's own timing read the same layout 445.5 ps short, on the prior
lanes of the west slices, the LLR link's load and the prior stream
controls (R06). Both called for changes to the top's RTL after the
freeze. The specification was changed first (commit 3607940), checked against the requirements in a
separate review of the changed text alone (findings 14 to 20 of the
review log), and the RTL followed (commits 5d6cd6a and
395aa96). The slices' RTL is unchanged.

Changes
=======

The table lists each change with the report line that called for it.

==========================================  ==========================================
Report line                                 Change
==========================================  ==========================================
F5 sign-off: sym_valid to                   symbol inputs registered at their pins;
u_sym_in.beat[6], -146.8 ps                 framing a cycle later, sym_ready one beat
                                            further ahead, staging write latency kept
F5 sign-off: llr_ready into the LLR         two-entry LLR output buffer; llr_ready
output register's clock gates               drives only the read select copies, the
                                            fill count, llr_valid and a transfer
                                            register
R06: prior lanes of the west slices, 640    prior input register at the east pins, then
ps where 330 are left                       a lane register at each slice's pins or
                                            turn (turnaround 32 to 33 cycles)
R06 and F4 flat timing: lane_slot into      one copy of the stream controls for each
all four slices, -93 ps                     slice, placed at its pins
T2 sign-off: u_slice1/llr_seq into the      the free entry takes the lanes in every
entry clock gates, -35.6 ps                 cycle; its gates hang on the buffer's own
                                            registers (review finding 15)
==========================================  ==========================================

The bench passes all 12 runs in both simulators on every RTL step, with
a turnaround of 33 cycles (limit 38) and 5,333 line symbols per kcycle
(at least 5,300).

Runs
====

Each run below routed the top from its netlist; T1 and T2 read the F5
slice views, the later runs a slice routed by the same flow. Setup and
hold are the sign-off command's slack item (``--only slack``) at SS and at
the worst corner.

=====  ========  =====================  =====================  ============================
Run    Commit    Setup (ps), ends       Hold (ps)              Worst ends
=====  ========  =====================  =====================  ============================
F5     b859c5b   -146.8, 232            +9.8                   sym_valid, llr_ready,
                                                               pri_data to first registers
T1     5d6cd6a   -42.1, 7               +18.0                  llr_ready to the read select
                                                               copies 200 um away
T2     98e378f   -35.6, 9               +17.1                  u_slice1/llr_seq into the
                                                               entry clock gates
T3     395aa96   +1.3                   +14.2                  met
=====  ========  =====================  =====================  ============================

In T1 the read select copies stood with their lanes along the east edge,
up to 205 um from llr_ready, and took three hold buffers. T2 moved the
LLR controls to the mouth of the horizontal channel, midway between the
lanes that they select, which left the entry clock gates as the last
path: the gates are clocked 120 ps before the slices' registers and ask
86 ps of setup. T3 took the load off the gates altogether.

Flat timing and the flow's budgets
==================================

Flat timing of T3 (mk/checks.mk) met every boundary path (setup +44.6 ps
at SS, hold +72.1 ps at FF) but read an LLR output 15.5 ps short at SS.
The output carried six hold buffers, some 200 ps at SS, which sign-off's
own view did not ask for (hold slack +140.5 ps at FF with them). The
flow took the output budgets from the one reference register that the
SDC's helper picks for both corners of its session, while sign-off takes
the register nearest each corner's own mean arrival. The flow now sets
each output budget from that register at each corner (commit af1a611).
A trial (T4) that did the same for input budgets padded every symbol
input with ten hold buffers, because one input budget serves both
corners of a session, so inputs stay as the SDC gives them. T5 met setup
and hold in the flow at both levels, with no router marker and both
layouts extracted.

The boundary clock check had read nonsense at the top (slice clock pins
at 49,820 ps) because it took each pin's worst arrival path, which may
carry an exception's tag. It now reads the pins' arrival properties
(commit 99218f7).

Run T6 took the corrected flow and abstract through both levels. Its
slice passed the whole sign-off (setup +21.8 ps, hold +13.6 ps, power
93.3 mW), every item of the top's whole sign-off that had finished had
passed when the run was stopped for T7 (the DRC and mutant items had
not), and the project's checks read the figures below.

====================================  ==========  ==========
Check on T6                           SS          FF
====================================  ==========  ==========
flat setup, func                      +7.9 ps     +163.2 ps
flat boundary setup, func             +23.3 ps    +326.7 ps
flat hold, func                       +36.2 ps    +1.1 ps
flat boundary hold, func              +172.1 ps   +83.1 ps
====================================  ==========  ==========

The boundary clock check read a spread of the mean register arrivals
across the boundary of 20.8 ps at SS, 15.4 ps at TT and 12.2 ps at
FF (the project's limit is 30 ps), and the shift IR check 0.12% (slice)
and 0.76% (top) of VDD.

The crosstalk check of T6 found one top wire on M7 over a slice, so T7
keeps the top's signals off the slices (run record R09). T7 is the
layout that the release run rebuilds byte for byte.

Not run or not met
==================

- The top's flops grew from 2,357 to 3,539, so the chains are 8 x 442 to
  443 at the top against 24 x 382 in a slice: a spread of 13.8%, listed
  as open.
- T4 was a trial and is not committed.

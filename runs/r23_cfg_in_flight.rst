..
   ------------------------------------------------------------------
   r23_cfg_in_flight.rst : bench runs for a CFG write during a transfer
   ------------------------------------------------------------------

==========================================
R23 A CFG write during a transfer (bench)
==========================================

The fault below passed every run of the bench and the sign-off command's
bench check on release 1.4:

    rtl/idm_apb_regs.sv, line 150 (151 in the build's patched copy):
    ``cfg_pending <= cfg_pending | write_cfg;`` becomes
    ``cfg_pending <= cfg_pending & write_cfg;``

A CFG write that ends while a configuration transfer is in flight sets
the pending flag, which starts the next transfer once the first is
acknowledged. With the fault the flag clears in the next cycle and the
value written never reaches the core. No run of the bench wrote CFG
while a transfer was in flight, so none could show it. The bench now
ends run ``cfgchange`` with a phase that makes such a write
(eco/tb3.patch; the bench notes, sections 2, 3 and 5.4), and run BN4
shows that it is the only one. No design file changed.

1 Runs
======

All runs are on the build's patched copy of the sources (``make
eco-src``), with tools/run_bench.sh copied into it, on a machine with 15
cores, on 26 December 2026. The bench files are those of commit
ca9d128; the runs that name a fault ran on a copy of that tree with the
one line changed.

=====  ===========================================================  ==================================================
Run    Made                                                         Result
=====  ===========================================================  ==================================================
BN0    the fault, with the bench before the new phase (commit       all 12 runs pass (Verilator, start state seed 1)
       eea75a3's patched copy)
BN1    the design: ``run_bench.sh all`` (both simulators, start     every run passes in both; the other start states,
       state seed 1); Verilator with start state seed 7 (all runs)  seeds and the zero start pass too
       and with ``-z`` (cfgchange); bench seeds 2 to 5 with start
       states 2 to 5 (cfgchange, Verilator)
BN2    the fault ``cfgpend``: ``run_bench.sh all`` (both            cfgchange fails in both at cycle 13556: "CFG write
       simulators); bench seeds 2 to 5 (cfgchange, Verilator)       during a transfer: XFER reads 0x00000000 in the
                                                                    next access, expected 0x00000001"; the other 11
                                                                    runs pass; every seed fails at the same cycle
BN3    the fault, with the XFER read of the new phase taken out     cfgchange fails in both at cycle 14811: LLR
       of a copy of the bench (not kept)                            mismatch, group 13 tag 0 pass 1 beat 0,
                                                                    configuration 0x46c (the value written)
BN4    the design, with a line in a copy of the RTL (not kept)      one CFG write during a transfer in the 12 runs,
       that prints each CFG or FLUSH write ending while a           in cfgchange's new phase; no FLUSH write during
       transfer is in flight (Verilator, all runs)                  a transfer
BN5    the same fault on the FLUSH pending flag (``flush_pending    all 12 runs pass: not caught
       <= flush_pending & write_flush``, the next line; Verilator,
       all runs)
BN6    Verilator start state seed 6: the design and the fault       every run named fails at cycle 1 on the slice
       with bench seed 6 (cfgchange), eea75a3's copy with bench     rule "load beat before the first beat of a
       seed 1 (cfgchange, workload), and that copy again without    frame" (slice 3); without the slice rules both
       the slice rules                                              runs pass on eea75a3's copy
FN1    ``make signoff-function CI_CORES=4`` on commit ca9d128:      top: lock, design, bench (16 of 16), coverage
       the sign-off command's lock, design, bench, coverage and     (lines 1,157 of 1,157, branches 408 of 408) and
       mutant checks on the top's ECO configuration, lock and       mutants (29 of 30 over all modules, 96.7%; 18 of
       design on the slice's and on both frozen configurations      20 in control logic, 90%; survivors 14, 102, 105)
                                                                    pass; lock and design pass on the other three
FN2    the sign-off command with ``--only lock,design,bench`` on    bench FAIL, 15 of 16 items: run/test=cfgchange,
       the top's ECO configuration, in a clone of ca9d128 with      cycle 13556, the message of BN2; design passes;
       the fault in rtl/idm_apb_regs.sv                             lock not applicable in the clone
=====  ===========================================================  ==================================================

CI1 ran ``.ci/run`` from a clean clone of ca9d128 with an empty HOME and
an empty build folder, beside FN1 and FN2, and passed in 2,243 s; its
bench, coverage and mutant checks at the top passed (16 of 16, 3 of 3,
2 of 2 items). CI2 did the same on commit c363e81, whose changes after
ca9d128 are documents and the bench notes' text in eco/tb3.patch, and
passed in 2,120 s. Excerpts of FN1 and FN2 are in runs/signoff_function_r23.txt. BN0 to BN6
print to the terminal only; their figures are those of the table.

2 The new phase
===============

At the end of ``cfgchange``, after its 13 groups, the bench waits until
XFER reads 0, writes CFG with BM_SHIFT 6, LLR_SHIFT 2, PRIOR_GAIN 11, and
drives the setup phase of a second CFG write (BM_SHIFT 12, LLR_SHIFT 6,
PRIOR_GAIN 4) 2 ns after the first access ends. The second access ends
two pclk edges after the first, at the edge where the first transfer's
acknowledge leaves its second synchronizer flop into pclk, so the pclk
side still sees the transfer in flight and must hold the second value as
pending. The bench checks, in this order:

- that the second access ended no more than 25 ns after the first (a
  bench check; it fails with "bench:" if the stimulus moves);
- that the access right after it reads XFER as 0x1 (bit 0: a transfer is
  waiting or in flight);
- that XFER reads 0 within 40 reads, and CFG reads the second value;
- that a group loaded 384 clk cycles later, past the bench's window for
  a change of configuration, is judged against the second value alone,
  and that its three passes equal the model's for it.

The run ends at cycle 16,343, inside its 18,000-cycle limit (was
13,598), with 14 groups checked (was 13). On the fault, the XFER read
fails first (BN2); without it, the LLR data of the group fails (BN3), so
each check shows the fault at the ports on its own.

3 Open
======

- The FLUSH pending flag has the same weakness: no run writes FLUSH
  while a transfer is in flight, and the same fault on its line passes
  every run (BN5). It is listed, not mended here.
- The slice rules, which the project's bench adds outside the sign-off's
  bench, fail at cycle 1 of every run with Verilator start state seed 6
  (BN6), on the design as on the release 1.4 bench. The rules arm one
  edge after they first see the slice's reset, and a random start state
  may show a reset before the real one; the cause was not traced
  further. Without the slice rules, cfgchange and workload pass with
  that start state. Not mended here.
- The full sign-off of the top (``signoff run signoff/idm_top_eco.toml``)
  was not run again on the new bench; FN1 ran its function checks,
  which are the only ones that read the bench, and the layout is
  unchanged.

..
   ------------------------------------------------------------------
   r01_first_synthesis.rst : first full-size synthesis of both levels
   ------------------------------------------------------------------

==========================================
R01 First synthesis of both levels
==========================================

Both levels were synthesized at full size with SYMBOLS_PER_CYCLE = 4,
from the restricted libraries at SS, on the RTL of commit 2335ec6 plus
the assertion changes of 48f9642 (flat netlist for the flow, a second run
keeping the units for these counts). The slice is a black box at the top.

The cells per unit are listed below (units run, 1 to 4% off the flat
netlist).

=================  ======  =================  ======
Slice unit         Cells   Top unit           Cells
=================  ======  =================  ======
idm_bm             13,055  idm_stage          2,196
idm_demap           9,540  idm_llr_merge      1,424
idm_rotate          8,695  idm_pri_split      1,148
idm_llr_out         4,815  idm_sym_in           605
idm_corr            4,570  idm_sched            376
idm_trellis_bwd     3,457  idm_apb_regs         334
idm_decide          2,614  idm_reset_ctrl        10
idm_trellis_fwd     2,313  own logic             11
idm_soft            1,635
idm_stores            780
idm_slice_ctrl        369
idm_load              316
own logic             500
=================  ======  =================  ======

The level totals follow.

=========  ======  =====  ============  =====
Level      Cells   Flops  Clock gates   SLVT
=========  ======  =====  ============  =====
idm_slice  50,824  8,446  33            20.8%
idm_top     6,051  2,308  3             11.1%
=========  ======  =====  ============  =====

SYMBOLS_PER_CYCLE stays at 4. It is the top of its range and gives the
count nearest the 70,000-cell estimate of a slice; a smaller value would
move further from it. The block totals 209,000 cells before scan, clock
tree and repair, against the estimate of 305,000. One branch-metric unit
serves both trellis recursions, which saves about 12,000 cells a slice
against the plan's separate units.

The chains need the top to hold a third of a slice's flops. The top has
2,308 against 8,446 / 3 = 2,815, 18% short, so the top's 8 chains would
be about 18% shorter than the slices' 24 against a 5% target. This is a
listed miss (signoff/pending) until the chains are stitched; no logic is
added to reach the ratio.

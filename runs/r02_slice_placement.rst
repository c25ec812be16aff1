..
   ------------------------------------------------------------------
   r02_slice_placement.rst : slice placement timing closed by RTL
   ------------------------------------------------------------------

=============================================
R02 Slice placement timing, fixed in the RTL
=============================================

The first placement of the full slice (200 x 200 um outline, scan flops
swapped, timing-driven placement and repair at SS, 4 threads) missed the
limit of -36 ps. The worst endpoints lay in the branch metrics and the
rotation, as the report lines below show.

::

  Startpoint: u_bm.proj_a[0][4][18]$_DFF_P_
  Endpoint:   u_bm.out_pen[10]$_DFF_P_                     slack -55.29
  Startpoint: u_rotate.cos_multiples[1][32]$_DFF_P_
  Endpoint:   u_rotate.rot_word[30]$_DFF_P_                slack -24.5

Branch metrics, second stage: the 16-way peak select took 235 ps, the
subtraction carried a full-width full-adder row, and the limit to 63
waited for the shifter. The first stage now registers an 8-way select
with a negate bit, a one-hot BM_SHIFT and the mask of bits that saturate,
so the shift and the limit run in parallel after the subtraction. The
correlation input of the unit fed about 40 adder inputs a bit and is held
in four copies. The latency and the arithmetic are unchanged.

Rotation: each shared constant-multiple register fed about 70 selects.
Every symbol now has its own copy (480 flops), which brought
clock-to-output from 167 to 97 ps. The worst rotation path stayed at
-24.7 ps, because its second cycle still sums six partial-product rows;
its TNS fell from -429 to -288 ps.

The results before and after follow (same flow, same seeds).

==============  ==========  ==========
Figure          Before      After
==============  ==========  ==========
WNS             -55.29 ps   -24.67 ps
TNS             -9,981 ps   -421 ps
cells           50,832      52,529
flops           8,446       9,168
cell area       8,289 um2   8,698 um2
utilization     50.3%       51.4%
overflow (GR)   0           0
==============  ==========  ==========

The branch-metric unit test (200,000 vectors) and the exhaustive rotation
test passed, and the top-level bench runs workload, turnaround and stall
passed against the model. The remaining worst paths are the rotation's
second cycle (-24.7 ps), the branch metrics' first stage (-12 ps) and the
demapper (-10 ps). A quarter-turn swap of the inputs would leave only
four rotation constants and fewer rows; it was not tried.

..
   ------------------------------------------------------------------
   r14_chain_balance.rst : scan chains balanced without lane registers
   ------------------------------------------------------------------

===============================================
R14 Scan chains balanced without lane registers
===============================================

Release 1.0 stitched 24 chains of 382 flops in each slice and 8 chains of
442 or 443 at the top, a spread of 13.8% against the specification's 5%
(chain report of the release build, ``build/idm_top/reports/scan_chains.rpt``).
The top's routed netlist held 3,539 flops, of which the largest groups
were the two LLR buffer entries (1,280), the prior input register (512),
the prior lane registers (536: 512 data bits and 24 control bits, one set
for each slice) and the staging pairs (512). A top chain of at most 401
flops, and so at most 3,210 top flops, keeps the spread within 5%.

Cause and choice
================

The lane registers served one slice each and stood at that slice's pins
(east slices) or at the turn into the vertical channel (west slices),
one cycle ahead of the slice's own prior input register in idm_soft.
Two ways were weighed. Moving the lane registers into the slices gives
9,302 flops a slice and 3,003 at the top, a spread of 3.4%; removing
them gives 9,168 and 3,003, a spread of 1.8%, and one cycle less of
turnaround. The review of the changed specification (review log,
findings 22 to 28) found that a lane register inside the slice would
stand right ahead of idm_soft's input register with no logic between,
and would serve only the chain count, so the lane registers were
removed. The stream checks' results and the prior data now reach the
slices' pins straight from the top's prior input register, and idm_soft's
input register takes them there.

Runs
====

PT1 is a placement trial of the top without lane registers, on the
release slice's views (4 threads, not committed; the same RTL and top
settings as commit d61958d). L1 and L2 are full layouts of both levels
(8 threads). Arrivals are counted from the launching clock at the top's
registers; slack at the slice pins is against the slice's timing model.

====  =======  =================================  ==========================  ============================
Run   Commit   Change                             Top, latest arrival at the  Slice, flow setup / hold
                                                  slice pins (slack)
====  =======  =================================  ==========================  ============================
PT1   d61958d  lane registers removed (top only)  423 ps controls, 377 ps     release slice
                                                  data, placed (+166 ps)
L1    d61958d  slice prior inputs at 75% of the   439 ps controls, 432 ps     -0.36 / 0 ps
      + flow   cycle (535.5 ps), idm_soft's       data, routed (+108 ps)
               in_data held at the pins
L2    22671f9  slice prior inputs at 70%          routed, met                 0 / 0 ps
               (499.8 ps)
L3    3b5c33c  idm_soft's tag and slot input      routed, met                 0 / 0 ps
               registers also held at the pins
====  =======  =================================  ==========================  ============================

In L1 the slice's worst path was pri_data[70] to u_soft.in_data[70],
0.36 ps short in the flow: an input buffer (36.7 ps) and a hold buffer
(47.1 ps) after 535.5 ps of budget, with the register clocked 45 ps
before the mean arrival that the budget counts from. The top's side had
108 ps to spare at the same pins, so the split was moved to 70% for the
top (500 ps) and 30% for the slice (214 ps).

L2's sign-off timing items (``--only slack,electrical,sdc,constrained,
exceptions,clocks,crossings``) passed at both levels. The slice's worst
setup path was pri_tag[0] to u_soft.in_tag[0], +0.77 ps at SS, because
only in_data was held at the pins; the top's was pri_data[210] to
u_pri_split.in_data[210], +0.83 ps.

``make check-flat-timing`` on L2 met every limit. In mode func at SS
the flat view read +2.53 ps overall (an LLR output) and +7.98 ps at the
slice boundary (u_stage.pair1_data[247] to u_slice3's load register);
the worst prior path, u_pri_split.in_sof to u_slice3/u_soft.in_tag[1],
read +23.0 ps. Hold read +13.69 ps at FF.

L3 holds idm_soft's in_tag and in_slot at their pin heights as well. Its
sign-off timing items (``--only slack,electrical``) passed at both
levels: the slice at +4.0 ps setup (pri_data[103] to
u_soft.in_data[103], SS) and +11.3 ps hold (FF), the top at +3.7 ps
setup (llr_data[611] output, SS) and +14.1 ps hold (FF).

The prior path keeps little margin on either side of the boundary,
because the split only divides one path of about 690 ps: the flat view's
+23 ps is all there is to share.

Flat timing in release run REL11
================================

REL11 rebuilt L3's slice and the top with run record R13's mesh (run L4),
and ``make check-flat-timing`` then missed by 8.49 ps at SS in mode func,
where L2 had met. Its worst paths are inputs of the slices:

====================================================================  ===========  ===========
Path (flat view, func, SS)                                            Flat (ps)    Models (ps)
====================================================================  ===========  ===========
u_stage.pair1_data[162] to u_slice3/u_load.in_data[34]                -8.49        +12.51
u_pri_split.in_data[105] to u_slice0/u_soft.in_data[105]              -5.38        n/r
u_pri_split.in_data[366] to u_slice2/u_soft.in_data[110]              +7.68        n/r
====================================================================  ===========  ===========

The same check with the slices' timing models in place of their
netlists met (+4.86 ps overall, +12.51 ps at the boundary), and so did
the top's sign-off, which times the slices by their models (+6.1 ps). On
the slices' load and prior inputs the flat view reads 15 to 23 ps less
than the models give; in L2 the load path read +31.35 ps through the
models and +7.98 ps flat. The models are written from each corner's own
session with no driving cell, as the sign-off notes ask, and agreed
within half a picosecond on release 1.0's worst paths, which were LLR
outputs; on these inputs they do not, and the cause was not found in
this release. The hand-off's comparison of REL11 shows each slice model
within 0.92 ps of the slice alone, so the gap comes from the context at
the pins (the top's driver, wire and slew), which the models do not
reproduce there. The mesh of R13 moved the top's placement and routing, and
took the load path's flat margin from +8 ps to below zero.

One attempt was made on the top alone (run L5, not committed): a setup
margin of 20 ps in place of 5 for the top's repairs. The repairs did not
reach it on these wire-bound paths (+5.40 ps through the models), and
the flat view read -17.65 ps, worse than REL11, so the change was
dropped. The next step is on the slice's side: hold u_load's input
register at its pins as idm_soft's now is, which shortens the path
inside the slice that the flat view sees, and find why the models read
these inputs optimistically.

Chains
======

``make check-scan-chains`` on L2: top 8 chains of 375 to 376 flops, each
slice 24 chains of 382, 104 chains in all, spread (382 - 375) / 382 =
1.8% against 5%. The check was seen to fail on the release layout
(13.8%). With the row met, scan_chain_balance left signoff/pending.

The bench on the new RTL (Verilator, every run) passed: turnaround 32
cycles (33 before), 5,333 line symbols per kcycle, loaded turnaround
295 cycles.

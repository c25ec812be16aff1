..
   ------------------------------------------------------------------
   r07_flow_timing.rst : flow timing against sign-off, slice area
   ------------------------------------------------------------------

=======================================================
R07 Flow timing against sign-off and slice utilization
=======================================================

On the routed F5 databases the flow read the slice's setup at +2.6 ps
where sign-off reads +57.4 ps, and the top's at -445.5 ps where sign-off
reads -146.8 ps. Repairs aimed at the flow's figure, so the slice was
repaired some 55 ps further than sign-off needs and grew to 64.2%. This
record gives the causes, path by path, the fix and the slice run that
followed (R07-A with the timing fix alone, R07-B with SLVT allowed under a
budget).

1 Causes
========

Each cause was isolated on the same database by timing it once with the
flow's set-up and once with one factor changed, endpoint by endpoint
against sign-off's own slacks (timing/func/SS and FF of each sign-off run).

1.1 Sign-off aim of the router
------------------------------

The constraints hook called the router's sign-off aim after every read of
the SDC. It puts a late-data share of 1.04, crosstalk at twice the wire's
share and a term for stacked inputs on top of the SDC's 5% derates, which
the project's sign-off (tables on extracted wires, SDC derates only) does
not have. The slice's worst path in the F5 route report and the same
endpoint in sign-off's slacks (func, SS, in ns) read::

    Endpoint: u_bm.out_pen[32]$_DFF_P_
               2.63   slack (MET)
    slack  max  setup  0  0.092550  u_bm.out_pen[32]$_DFF_P_/D  u_bm.select_a[0][3]$_DFF_P_/QN

With the aim the slice's endpoints read 82 ps worse than sign-off at the
median and up to 213 ps, without it 4 ps at the median. The crosstalk
term alone took 25 ps off the slice's worst slack and the share about
12 ps. At the top the aim read sign-off's own parasitics 262 ps worse
(-409.1 against -146.8 ps) and the hold 19 ps worse.

1.2 Parasitics that never reached the timer
-------------------------------------------

The flow extracted without handing the result to the timer: the router
keeps its estimates until an extraction is written and read back as SPEF,
as its route log of F5 says at the first extraction after routing. On
the slice the final report still matched the extraction (+2.6 ps), since
the repair after routing leaves its working parasitics in the session.
The port budgets taken again after routing, and the hold repair that
follows, ran on whatever estimates the session held. At the top extraction
is refused for the two open nets, and the flow fell back to global routes,
which read the top's endpoints 26 ps worse at the median and between
-119 and +38 ps apart from sign-off.

1.3 Output budgets counted from the reference pin
-------------------------------------------------

The SDC counts port budgets from the register nearest the mean clock
arrival (at_mean_arrival). For an output, sign-off's timer takes that
pin's own late arrival for setup and its early one for hold, with no
reconvergence credit. The router's timer treats the pin as a capturing
register: early arrival plus reconvergence credit. On the top's
scan_out[23], both timed on sign-off's SPEF, the required time was
1186.82 ps in the flow against 1242.71 ps in OpenSTA with sign-off's
set-up, whose slack of 189.38 ps is sign-off's own for that port (lines
of the two reports)::

    flow       18.13 1193.96   clock reconvergence pessimism
               -7.14 1186.82   output external delay   slack 133.30
    sign-off    0.00 1249.85   clock reconvergence pessimism
               -7.14 1242.71   output external delay   slack 189.38

Every slice output read 29 ps worse for setup and 16 ps worse for hold,
every top output up to 56 ps worse.

1.4 Factors that were found equal
---------------------------------

Derates (5% early and late on cells and nets, 10% on the stores and the
staging macros), clock uncertainty (21 ps setup, 8 ps hold) and the slice
model that the top reads are the same in both: with the aim off and
sign-off's SPEF read, the top's worst endpoints agree within 1.3 ps. The
flow picks the reference pin over its slow and fast corners together,
where sign-off picks it at each corner alone. That moved the slice's
inputs by 1.3 ps and is left as it is.

2 Fix
=====

The hook keeps the aim's layout parts and turns its timing terms and port
growth off (tools/hooks/constraints.tcl). Extraction goes to the timer by
write_spef and read_spef (flow/common.tcl, extract_or_estimate), and a
layout that extraction refuses is timed on an extraction for timing that
only warns of the faults (tools/hooks/unextracted.tcl). read_constraints
keeps the SDC's output budgets and sets those with a reference pin again
from the clock's edge, less the pin's late arrival at the slow corner for
setup and its early arrival at the fast corner for hold. The floorplan
and placement stamps now hold the hook files, since both stages read the
constraints.

3 Flow against sign-off on the F5 databases
===========================================

The table below gives the worst slack and the five worst endpoints of
sign-off (run F5 sign-off reports) with the flow's reading before and
after the fix, on the F5 databases copied into the build folder. The
"before" column re-runs the F5 flow's timing on the saved database: it
gives the slice's +2.6 ps of the F5 route report, and -544.7 ps at the
top, where the F5 route session itself reported -445.5 ps on the global
routes it held.

==========  ====================================  ==============  ========  ========  ========
Level       Endpoint                              Start           Before    After     Sign-off
==========  ====================================  ==============  ========  ========  ========
slice       worst setup, SS                                       +2.6      +56.9     +57.4
slice       u_bm.proj_a[0][2][14]/SI              scan_in[13]     +22.0     +56.9     +57.4
slice       u_bm.proj_a[1][4][5]/SI               scan_in[22]     +15.9     +65.5     +62.3
slice       u_soft.in_tag[0]/D                    pri_tag[0]      +13.0     +65.6     +65.7
slice       u_bm.proj_a[1][6][15]/SI              scan_in[6]      +41.9     +67.0     +67.5
slice       u_bm.proj_a[1][1][0]/SI               scan_in[19]     +21.3     +70.4     +68.1
slice       worst hold, FF                                        +13.3     +18.2     +17.7
slice       u_llr_out.g_entry[9].held_beat[32]    register        +13.9     +18.2     +17.7
slice       u_bm.proj_a[1][3][8]/SI               register        +14.4     +19.0     +18.9
slice       u_bm.proj_a[1][0][10]/SI              register        +14.5     +18.9     +18.9
slice       u_stores.prior_select[0]/SI           register        +13.4     +19.4     +19.0
slice       u_bm.corr_i[1][11]/SI                 register        +14.4     +19.3     +19.2
top         worst setup, SS                                       -544.7    -157.9    -146.8
top         u_sym_in.beat[6]/D                    sym_valid       -308.1    -157.9    -146.8
top         u_llr_merge.g_lane[2] gate ENA        llr_ready       -379.2    -103.0    -109.6
top         u_llr_merge.g_lane[3] gate ENA        llr_ready       -379.0    -102.8    -109.3
top         u_llr_merge.g_lane[1] gate ENA        llr_ready       -394.6    -97.5     -106.8
top         u_llr_merge.g_lane[0] gate ENA        llr_ready       -394.4    -97.3     -106.7
top         worst hold, FF                                        +0.6      +9.2      +9.8
top         u_pri_split.lane_data[426]/D          pri_data[426]   +8.7      +9.2      +9.8
top         u_pri_split.lane_data[384]/D          pri_data[384]   +9.7      +9.7      +10.1
top         u_pri_split.lane_data[428]/D          pri_data[428]   +9.4      +10.0     +10.4
top         u_pri_split.lane_data[406]/D          pri_data[406]   +9.2      +10.0     +10.4
top         u_pri_split.lane_data[387]/D          pri_data[387]   +9.8      +10.1     +10.4
==========  ====================================  ==============  ========  ========  ========

Slacks are in ps. After the fix every slice endpoint within 150 ps of
failing lies between 18.4 ps under and 8.2 ps over sign-off for setup,
and between 12.7 ps under and 7.4 ps over for hold. At the top the spread
is 28.3 ps under to 24.4 ps over for setup and 20.4 ps under to 11.0 ps
over for hold. The rest is extraction: the router's extractor against
sign-off's, which sets the via resistances itself. With sign-off's SPEF
read the top's worst setup is -146.2 ps.

4 Slice utilization
===================

With the flow timing as sign-off does, the repairs after placement no
longer pad the slice. The repairs may now pick SLVT (flow/idm_slice.tcl),
and every stage from placement on stops if the SLVT share of instances
goes over 20%. The floorplan check now reads the slice's target of 62%
and a tolerance of 1 point from the slice's settings. The table below
gives the routed slice of each run, with setup at SS and hold at FF in
the flow's timing, and the utilization as the floorplan check measures it.

==========  =============  ===========  =============  ============  ========
Run         Utilization    SLVT share   Setup (ps)     Hold (ps)     Cells
==========  =============  ===========  =============  ============  ========
F5          64.2%          4.9%         +2.6           +13.3         10,802
R07-A       60.8%          4.5%         +19.2          +13.8         9,613
R07-B       60.5%          9.6%         +14.6          +13.8         9,500
==========  =============  ===========  =============  ============  ========

Cells are standard-cell areas in um2. R07-A has the timing fix alone,
R07-B also lets the repairs pick SLVT. R07-B placed at 58.3%, came to
59.6% after the tree and 60.5% after routing. The hold repair on the
tree added 3,300 buffers, 1.3% of the cell area, for the 12 ps hold
margin. OpenSTA on R07-B's netlist and SPEF, one corner a session, reads
+15.2 ps setup at SS and +13.8 ps hold at FF.

5 Open items
============

R07-B is 0.5 point under the tolerance of the floorplan check. The check
reports it as a miss listed in signoff/pending. Downsizing on slack was
not run, since it would take the slice further under the target. The
outline was derived at 62% and is locked. No sign-off run was made on
R07-B, and the slice's views and the top were not rebuilt from it. The
top was compared on the F5 database only.

The flow's output budgets take the slow corner's late arrival for setup
and the fast corner's early arrival for hold. Setup at FF and hold at SS
on output ports are therefore read more leniently than sign-off reads
them.

..
   ------------------------------------------------------------------
   README.rst : table of layout and sign-off runs
   ------------------------------------------------------------------

====
Runs
====

Every run that decided something is listed below, with its record where
one was written. Setup figures of the P runs are placement estimates at
SS with ideal clocks, 5% derates and 21 ps uncertainty; those of the F
runs are the flow's own timing on extracted wires after routing (setup
at SS, hold at FF), which sign-off reads differently (its excerpts are in
signoff_slice.txt and signoff_top.txt). Hold, DRC and routed overflow are
not measured before the clock tree and routing, so those columns read
"n/m" (not measured); DRC of the F runs is the router's marker count.
Overflow of a routed run is the last global route's, in tracks. For the
top's routed runs before REL2 it was given by the global route but not
recorded, and their builds are gone, so it reads "n/r" (not recorded).

=====  =======  =========  =============  ========  ========  =====  ========  ===  ==========  ======================
Run    Commit   Level      Stage          WNS (ps)  TNS (ns)  Hold   Overflow  DRC  Cell area   Record
=====  =======  =========  =============  ========  ========  =====  ========  ===  ==========  ======================
R01    48f9642  both       synthesis      n/m       n/m       n/m    n/m       n/m  see record  r01_first_synthesis
P1     48f9642  idm_slice  placement      -55.3     -9.98     n/m    0         n/m  8,289 um2   r02_slice_placement
P1     48f9642  idm_top    placement      -371.0    -9.23     n/m    6,169     n/m  1,927 um2   r03_top_placement
P2     07ace22  idm_slice  placement      -24.7     -0.42     n/m    0         n/m  8,698 um2   r02_slice_placement
P2     fd3101c  idm_top    placement      -236      -1.14     n/m    3,319     n/m  1,971 um2   r03_top_placement
P3     f0ec1c3  idm_slice  placement      +7.6      0         n/m    0         n/m  8,701 um2   r04_placement_closure
P3     f0ec1c3  idm_top    placement      +45.8     0         n/m    382       n/m  1,781 um2   r04_placement_closure
P4     72aef32  idm_slice  place, chains  +6.1      0         n/m    0         n/m  8,689 um2   r05_scan_stitching
P4     72aef32  idm_top    place, chains  +50.1     0         n/m    227       n/m  1,819 um2   r05_scan_stitching
F2     1edbb81  idm_slice  routed         0         0         0      0         0    10,030 um2  r06_routing_and_freeze
F2     1edbb81  idm_top    routed         -305.5    -195.1    0      n/r       5    2,667 um2   r06_routing_and_freeze
F5     b859c5b  idm_slice  routed         0         0         0      0         0    10,802 um2  r06_routing_and_freeze
F5     b859c5b  idm_top    routed         -445.5    -264.4    -3.2   n/r       4    2,981 um2   r06_routing_and_freeze
R07B   6a61462  idm_slice  routed         +14.6     0         +13.8  0         0    n/m         r07_flow_timing
F6m    1b9610d  idm_top    routed         0         0         0      n/r       0    n/m         r08_top_routing
T1     5d6cd6a  idm_top    routed         -274.2    -225.7    -8.5   n/r       0    3,962 um2   r10_top_closure
T2     98e378f  idm_top    routed         -182.4    -51.9     0      n/r       0    n/m         r10_top_closure
T3     395aa96  idm_slice  routed         0         0         0      0         0    9,500 um2   r10_top_closure
T3     395aa96  idm_top    routed         0         0         0      n/r       2    3,839 um2   r10_top_closure
T5     af1a611  idm_top    routed         0         0         0      n/r       0    n/m         r10_top_closure
T6     d4e255b  idm_slice  routed         0         0         0      0         0    9,478 um2   r10_top_closure
T6     d4e255b  idm_top    routed         0         0         0      n/r       0    3,621 um2   r10_top_closure
T7     5dbe7ca  idm_top    routed         0         0         0      979       0    3,738 um2   r09_crosstalk
REL2   c06cfb9  idm_slice  sign-off       +21.8     0         +13.6  0         0    9,339 um2   r11_release
REL2   c06cfb9  idm_top    sign-off       +4.6      0         +11.8  979       0    3,452 um2   r11_release
PT1    d61958d  idm_top    placement      +165.8    0         n/m    n/m       n/m  n/m         r14_chain_balance
L1     d61958d  idm_slice  routed         -0.4      -0.0      0      n/r       0    9,374 um2   r14_chain_balance
L1     d61958d  idm_top    routed         0         0         0      n/r       0    3,499 um2   r14_chain_balance
L2     22671f9  idm_slice  routed         0         0         0      23        0    9,501 um2   r14_chain_balance
L2     22671f9  idm_top    routed         0         0         0      1,058     0    3,423 um2   r14_chain_balance
L3     3b5c33c  idm_slice  routed         0         0         0      15        0    9,616 um2   r14_chain_balance
L3     3b5c33c  idm_top    routed         0         0         0      718       0    3,290 um2   r14_chain_balance
G1     9bb83fc  idm_top    routed         0         0         0      971       0    3,580 um2   r13_top_grid
G1     9bb83fc  idm_top    sign-off       +12.6     n/m       +13.0  971       0    n/m         r13_top_grid
L4     9bb83fc  idm_top    routed         0         0         0      499       0    3,333 um2   r13_top_grid
REL11  9bb83fc  idm_slice  sign-off       +4.0      0         +11.3  15        0    9,477 um2   r15_release
REL11  9bb83fc  idm_top    sign-off       +6.1      0         +8.0   499       0    3,047 um2   r15_release
L5     9bb83fc  idm_top    routed         -17.7     n/m       n/m    n/m       0    3,355 um2   r14_chain_balance
OBS    3818f7e  idm_top    routed         0         0         0      n/m       272  n/m         r15_release
M1     3ac1c8d  idm_top    global route   n/m       n/m       n/m    4,313     n/m  n/m         r16_flat_closure
M2     3ac1c8d  idm_top    routed         -16.6     -0.02     0      884       0    3,436 um2   r16_flat_closure
M3     3ac1c8d  idm_top    routed         -14.8     -0.02     0      884       0    n/r         r16_flat_closure
M4     4ff4082  idm_top    routed         0         0         0      884       0    3,432 um2   r16_flat_closure
REL12  4ff4082  idm_slice  sign-off       +4.0      0         +11.3  15        0    9,477 um2   r17_release
REL12  4ff4082  idm_top    sign-off       +2.7      0         +14.0  884       0    3,146 um2   r17_release
N1     35796a1  idm_slice  routed         +4.1      0         +11.4  11        0    9,567 um2   r18_outline_62
N1     35796a1  idm_top    routed         -0.6      0         +14.1  552       0    3,389 um2   r18_outline_62
N2     5e5b718  idm_top    routed         +4.9      0         +12.4  552       0    3,036 um2   r18_outline_62
REL13  fc5ee93  both       make signoff   n/r       n/r       n/r    11 / 552  0    as N2       r18_outline_62
REL14  f014adf  idm_slice  sign-off       +4.1      0         +11.4  11        0    9,430 um2   r19_release
REL14  f014adf  idm_top    sign-off       +4.9      0         +12.4  552       0    2,753 um2   r19_release
XT1    f014adf  idm_slice  crosstalk      -126.8    -14.06    -26.7  n/m       n/m  n/m         r20_crosstalk_tracks
XT2    f014adf  idm_slice  crosstalk      -72.0     -4.24     -8.9   n/m       n/m  n/m         r20_crosstalk_tracks
XT5    f014adf  idm_slice  crosstalk      -53.9     -2.88     -4.9   n/m       n/m  n/m         r20_crosstalk_tracks
XT7    f014adf  idm_slice  crosstalk      -24.1     -0.08     +11.3  n/m       n/m  n/m         r20_crosstalk_tracks
XT3    f014adf  idm_slice  crosstalk      -56.6     -1.35     +4.0   n/m       n/m  n/m         r20_crosstalk_tracks
XT4    f014adf  idm_slice  crosstalk      -6.7      -0.05     +7.0   n/m       n/m  n/m         r20_crosstalk_tracks
XT6    1f6dd2e  idm_slice  crosstalk      +0.0      0         +10.5  n/m       n/m  n/m         r20_crosstalk_tracks
XT8    774001d  idm_slice  crosstalk      +4.9      0         +11.4  n/m       n/m  n/m         r20_crosstalk_tracks
E1     various  idm_slice  ECO sign-off   +4.2      0         +11.7  n/r       0    9,437 um2   r21_eco1
E1     various  idm_top    ECO sign-off   +4.9      0         +12.4  n/r       0    2,754 um2   r21_eco1
REL15  774001d  idm_slice  ECO sign-off   +4.2      0         +11.7  n/r       0    9,437 um2   r21_eco1
REL15  774001d  idm_top    ECO sign-off   +4.9      0         +12.4  n/r       0    2,754 um2   r21_eco1
E2     various  idm_top    ECO checks     +4.9      0         +12.4  n/r       n/m  2,755 um2   r22_eco2
REL16  f24c32b  idm_slice  ECO sign-off   +4.2      0         +11.7  n/r       0    9,437 um2   r22_eco2
REL16  f24c32b  idm_top    ECO sign-off   +4.9      0         +12.4  n/r       0    2,755 um2   r22_eco2
=====  =======  =========  =============  ========  ========  =====  ========  ===  ==========  ======================

The top's overflow of the P runs is the global-route estimate made at
placement. The release layout's last global route left 979 tracks of
overflow (4 in x, none in y, on 963 gcell edges), which the detailed
router cleared with no marker; the layout is T7's, rebuilt byte for byte,
so T7 has the same figure. The
function sign-off runs (lock, design, bench, mutants) are listed in the
README with their figures. From R07B on, the flow times as sign-off does
(run record R07), so a routed WNS of 0 means met with the flow's 5 ps
setup margin; before it, the flow read the top up to 300 ps worse than
sign-off. T1 and T2 read the slice views of F5. Runs T4 (a trial of input budgets set from one corner) and
T7's trials of routing obstructions were not kept.

The REL2 rows are the sign-off command's figures (setup at SS, hold at
the worst corner, cell area without physical-only cells) on the layout
that make rebuilt from a clean checkout for release 1.0; REL before it
and REL3 after it rebuilt the same layout byte for byte (run record
R11). T7 is the layout that the release runs rebuild. Run record R12
measures the top's IR drop on REL2's layout with bump feeds, which is
no layout run and has no row. PT1 to L3 are the layouts of release 1.1's
chain balance (run record R14): PT1's WNS is the worst slack at the
slices' prior pins against the slice model, at placement. G1 is the top with the mesh of
run record R13 on the release RTL, routed on the release slice, and L4
the same mesh with release 1.1's RTL on L3's slice. REL11 is the
release run of 1.1 (run record R15), whose layouts are L3's and L4's. L5
is a trial of a wider setup margin at the top, not committed; its WNS is
the flat timing check's at SS. OBS is a trial of routing obstructions
over the slices at the top, not committed (run record R15); its sign-off row comes from
the sign-off command's timing, ir and drc items alone (``--only``).
R13's run G0 is REL2's layout judged at the bumps, and has no row. M1 to
M4 rebuilt REL11's top on its slice with the slice's views written
anew (run record R16). M1 to M3 ran working copies on the commit given,
with pin and repair settings that were changed before M4; M1 was
stopped after its first global route, whose overflow it gives. REL12
is the release run of 1.1.1 (run record R17), which rebuilt REL11's
slice and M4's top byte for byte. N1 and N2 laid out the outline of release 1.2 (run
record R18); REL13 was a first release run of it, whose two sign-off
steps stopped at once. REL14 is the release run of 1.2 (run record R19),
which rebuilt N2's layout byte for byte. The XT rows time REL14's routed
slice with wires on its reserved M6 tracks (run record R20): WNS and TNS
are setup in mode func at SS, Hold the worst hold at FF, and the layout
is REL14's. XT2 to XT5 and XT7 ran working copies of f014adf with the
track subset of 1f6dd2e.

E1 and REL15 are ECO 1 on REL14's layout (run record R21): E1 on a copy
of REL14's build with the ECO scripts of the commits between 2531395 and
925d663, REL15 from a clean checkout that rebuilt REL14's layout byte for
byte before the ECO. Their rows give the sign-off command's figures on
the ECO configurations; the ECO runs no global route of the whole level,
so overflow reads "n/r".

E2 and REL16 are ECO 2 with ECO 1 on REL14's layout (run record R22):
E2 on a build of the present checkout, whose top was judged by sign-off
runs of single checks (frozen, slack, bench, gatesim and others), REL16
from a clean checkout, whose ``make signoff`` ran on c461e0d and whose
sign-off runs of both ECO configurations ran again on f24c32b after the
bench fix. The slice of REL16 is REL15's.

Run record R23 holds bench runs and runs of the sign-off command's
function checks (BN0 to BN6, FN1, FN2) and CI runs (CI1, CI2) for a bench phase added after
release 1.4. They make no layout and have no row above.


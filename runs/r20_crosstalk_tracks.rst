..
   ------------------------------------------------------------------
   r20_crosstalk_tracks.rst : paths under occupied tracks, rule for them
   ------------------------------------------------------------------

=====================================================
R20 Reserved M6 tracks: occupied paths and their rule
=====================================================

The crosstalk check times the slice with a wire on every free reserved
M6 track, at twice the coupling on late paths and none on early ones
(run record R09). On REL14's slice that case misses setup at SS by
126.8 ps, and its paths had not been read. The runs below read them and
time subsets of the tracks, to find which tracks the top may use. Every
run reads the routed slice of REL14 from a copy of the release build,
whose layout is unchanged. XT1 ran ``make check-crosstalk`` with 4
threads, the others with 2.

=====  =======================  ==========================================  ===============================
Run    Commit                   Tracks with a wire                          Timed
=====  =======================  ==========================================  ===============================
XT1    f014adf                  every free track (830)                      whole check
XT2    f014adf, working copy    every other track, even ones (415)          func SS and FF, shift FF
XT5    f014adf, working copy    every other track, odd ones (415)           func SS and FF, shift FF
XT7    f014adf, working copy    every free track, both factors at 1 (830)   func SS and FF, shift FF
XT3    f014adf, working copy    no clock on the nearest slice track (494)   func SS and FF, shift FF
XT4    f014adf, working copy    as XT3, less those beside XT3's failing     whole check
                                data nets (377)
XT6    1f6dd2e                  north of 85 um, no clock on the nearest     whole check, judged
                                slice track (214)
XT8    774001d                  north of 85 um, no clock on the two         whole check, judged
                                nearest slice tracks (116)
=====  =======================  ==========================================  ===============================

The working copies carried the track subset of 1f6dd2e before it was
committed. The partial runs took their base from XT1. XT6 set the clock
condition with the switch of 1f6dd2e, which 774001d replaced by
``XTALK_TRACK_CLOCK_REACH`` (1 in XT6, 2 in XT8). Both ran with ECO=0,
so that the check reads the frozen layout.

1 Every track occupied
======================

XT1 repeats REL14's report line for line. In mode func at SS, 576
endpoints miss setup (TNS -14.06 ns). Only input ports miss by more than
50 ps, and most misses from registers are small, as the table below
shows.

=================  =========  ===========  ===============
Setup slack (ps)   Endpoints  From ports   From registers
=================  =========  ===========  ===============
below -100         5          5            0
-100 to -50        125        125          0
-50 to -20         73         8            65
-20 to -10         120        6            114
-10 to 0           253        19           234
=================  =========  ===========  ===============

The ports are the prior inputs (134, pri_data, pri_sof, pri_valid,
pri_slot and pri_tag into u_soft), ld_data (18), scan_in (8) and
llr_next (3). The registers start in u_bm (143), u_demap (89), u_rotate
(74), u_trellis_bwd (45), u_corr (35) and u_llr_out (15), whose base
slacks are +14.8 ps and more. Every missing endpoint loses 22.8 to
198.8 ps, 52.0 ps at the median. The worst path reads::

    499.80  827.52 ^ input external delay
     1    7.12   36.65   15.90  843.41 ^ pri_sof (in)
     1   18.94  151.39   92.69  936.10 ^ rebuffer5094/Y (BUFx2_ASAP7_75t_R)
     1   14.37   60.08   46.53  991.95 ^ rebuffer1210/Y (BUFx3_ASAP7_75t_SL)
                -126.82   slack (VIOLATED)

Against the empty tracks the worst paths lose their slack as follows,
in ps.

==================================  ========  =====  =============  =====  =============  ========
Endpoint                            Occupied  Base   Launch clock   Data   Capture clock  Total
==================================  ========  =====  =============  =====  =============  ========
u_soft.in_sof (from pri_sof)        -126.82   +5.36  +50.2          +68.8  -9.0           -132.2
u_corr.z_re[0][1][10] (register)    -37.28    +27.08 +28.6          +26.2  -9.5           -64.4
u_rotate.rot_word[88] (register)    -36.00    +41.00 +56.5          +11.7  -8.8           -77.0
u_soft.in_data[95], hold at FF      -26.73    +14.17 -6.0           -5.7   +29.2          -40.9
==================================  ========  =====  =============  =====  =============  ========

Launch clock and data give the growth of the arrival, and capture
clock the move of the capture edge. The registers' launch clock is
given after common clock pessimism, and pri_sof's path adds 4.2 ps of
setup time. The clock tree
is the common cause. The slice has 4.9 mm of its clock wiring on M6,
mostly in the middle of the slice (x 90 to 160 um), and 336 of the 968
reserved tracks have a clock wire on a slice track beside them. Those
clock nets of these paths take 15 to 60% of their capacitance as
coupling to the wires, so the launch clock is late and the capture
clock early. The
port budgets count from the register nearest the mean clock arrival,
which moves from 277.6 to 327.7 ps. The data loss is on long M6 nets of
the input paths: pri_sof's rebuffered net5094 runs 44.8 um on M6 beside
the tracks and grows from 8.0 to 18.9 fF, with a 151 ps slew. The prior
pins stand from 7.5 to 84.1 um on the east edge, and the scan inputs'
M6 runs of 60 to 100 um lie along the control edge. Hold at FF misses
on 378 endpoints, 305 of them ports, by the late capture clock.

2 Subsets of the tracks
=======================

The subsets were timed with the same factors, and their worst slacks
are given below, in ps (setup at SS, hold at FF).

=====  ======  ================  ================  =================
Run    Wires   Setup, func       Hold, func        Hold, shift
=====  ======  ================  ================  =================
none   0       +4.92             +11.01            +12.23
XT1    830     -126.82 (576)     -26.73 (378)      -22.47 (253)
XT2    415     -72.00 (137)      -8.94 (105)       -8.81 (103)
XT5    415     -53.93 (170)      -4.90 (17)        -4.49 (15)
XT7    830     -24.14 (14)       +11.30            +13.31
XT3    494     -56.62 (97)       +3.97             +5.16
XT4    377     -6.68 (23)        +7.01             +7.26
XT6    214     +0.00             +10.50            +10.80
XT8    116     +4.85             +11.38            +12.17
=====  ======  ================  ================  =================

Every other track fails in both phases, because one wire beside a long
net of a prior input path costs more than the 4.9 ps that those paths
have. Wires that never switch (XT7, as shields tied to a supply would
be) still cost 24.1 ps of setup through their ground capacitance.
Keeping the tracks beside the clock empty clears hold (XT3), and the 97
setup misses left are the prior inputs (94), scan_in (1) and two u_bm
registers. Emptying the tracks beside those paths' nets as well (XT4)
leaves 23 prior inputs 0.04 to 6.7 ps short. All the tracks beside them
lie south of 84.9 um. North of 85 um, with no clock on the nearest slice
track (XT6), pri_sof meets setup by 0.0007 ps: its data path is
unchanged, but the mean clock arrival moves 3.0 ps later and its capture
clock 2.4 ps earlier. With no clock on the two nearest slice tracks
(XT8) the slice loses at most 0.1 ps of setup or hold. XT8 ends::

    limit    setup_wns_ps   4.85           min            0.00           ps             met
    limit    hold_wns_ps    11.38          min            0.00           ps             met
    limit    setup_wns_ps   2791.25        min            0.00           ps             met
    limit    hold_wns_ps    12.17          min            0.00           ps             met
    crosstalk_slice.txt: 12 sections, all limits met

3 Rule
======

A top wire may run over a slice of release 1.2 only on a reserved track
north of 85 um in the slice's own coordinates, and only where the two
nearest slice tracks on either side carry no slice clock wire anywhere
along the slice. That is the subset of XT8, 116 tracks on REL14's slice.
The integration notes (section 6.3) give the rule and its figures.

4 Not covered
=============

- The rule is derived for REL14's slice alone. A new slice layout moves
  its clock wires, and the check must be run again with the rule's
  settings.
- The check counts the rule's tracks but does not list their positions,
  and its top_wires section does not judge a top wire against the rule.
  The top keeps off the slices until both are in place.
- The track lists of XT3 and XT4 were derived outside the check, from
  the routed slice's M6 wires and XT3's path report, and were not kept.
  XT6 and XT8 select their tracks in the check itself.
- The bound of run record R09 stands: no timing windows, couplings
  between slice nets at factor 1, no functional noise, and no top mesh
  above the slice. TT was not run.

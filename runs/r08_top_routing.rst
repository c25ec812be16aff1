..
   ------------------------------------------------------------------
   r08_top_routing.rst : router markers and open nets at the top
   ------------------------------------------------------------------

=============================================
R08 Router markers and open nets at the top
=============================================

The routed top of run F5 kept four end-of-line keep-out markers on M6,
where the top's wires end on the slices' east-edge pins, and two signal
nets with no wire at all. Extraction refuses a layout with open nets, so
the flat timing, the boundary clock check and shift IR could not run on
the top. The two faults have separate causes, one in the slice's
abstract and one in the last hold repair of the route stage, and both
are fixed in the flow. All runs below use F5's netlists and settings and
differ only in the fixes. F5 was first rebuilt from the branch's base
commit (17f75e2) and gave F5's route summary and markers exactly, so the
runs compare like for like.

1 Faults of run F5
==================

The flow's route summary gave ``router_violations 4`` and ``extracted 0``.
The markers, from the rule check on the filled layout, are listed below.

==========  ===========  ============  ==========================================
Slice       Top net      Slice pin     Marker on M6 (um)
==========  ===========  ============  ==========================================
u_slice0    net13726     pri_sof       (248.160, 214.592) to (248.171, 214.592)
u_slice2    net13726     pri_sof       (248.160, 181.600) to (248.171, 181.600)
u_slice1    net27366     pri_tag[0]    (446.304, 214.016) to (446.315, 214.016)
u_slice3    net5310      pri_sof       (446.304, 181.600) to (446.315, 181.600)
==========  ===========  ============  ==========================================

The open nets are listed below. Sign-off places each at its driver in
the horizontal channel, the router at its load in the vertical one.

==========  =================================  ====================  =====================
Net         Driver (cell origin, um)           Load (pin, um)        Router's finding
==========  =================================  ====================  =====================
net11402    load_slew11402 (301.860, 196.560)  hold39668/A (251.30,  too few tracks
                                               156.19)
net2102     rebuffer2102 (301.536, 196.290)    hold39641/A (251.57,  too few tracks
                                               156.19)
==========  =================================  ====================  =====================

2 End-of-line markers at the slices' pins
=========================================

The slice's M6 pins are 0.069 x 0.032 um, flush with the slice's edge, on
the slice's own tracks. The technology LEF gives M6 a width of 0.032 um
and this keep-out::

    EOLKEEPOUT 0.05 EXTENSION 0.048 0.03225 0.048 CORNERONLY

A line end narrower than 0.05 um must have no corner of another shape
within 0.048 um ahead of it, 0.048 um behind it or 0.03225 um to either
side. The abstract closed each pair of own tracks on M6 from edge to edge
with one obstruction, whose edges are the outer wire edges of its two
tracks. Every pin therefore lay inside an obstruction that shared one of
the pin's corners on the slice edge. For pri_sof the abstract held::

    PIN pri_sof   RECT 188.091 11.52 188.16 11.552
    OBS M6        RECT 0 11.52 188.16 11.616

The top reached that pin of u_slice0 from an M7 track at x = 248.144 um,
16 nm inside the slice edge, through a VIA67 at (248.144, 214.608). The
via's M6 pad is 0.054 um long, so it ends at 248.171 um, 11 nm past the
edge at 248.160 um. The obstruction's corner at (248.160, 214.592) lies
11 nm behind that line end, within the 0.048 um that the rule keeps
clear, and the marker is the pad's lower edge between the two. The other
three markers are the same case. The corner belongs to the abstract
alone. In the slice the pin's own wire goes on inward along the same
track, and no other metal lies within the keep-out. After each of its
rounds the router blamed the obstructions around the pins for all four.

The rule check was run again on F5's routed top with three abstracts of
the same routed slice, with the results below.

==============================================================  =======
Abstract of the slice                                           Markers
==============================================================  =======
F5's (own-track pairs closed over the pins)                     4
no pair obstructions, all metal written as it is                8
pairs open over each pin, the pin nets' metal less their pins   0
==============================================================  =======

With the metal written as it is, the pin net's own wire becomes an
obstruction over its pin and puts corners at both of the pin's corners
on the edge, hence eight markers. The fix (flow/abstract.tcl) leaves each
pair open over the length of the pins in it, takes the pin nets' wires
out of the abstract and writes their metal as obstructions less their
own pins. All other metal is written as before. A comparison of the new
abstract with the routed slice found every M6 shape of the slice under
an obstruction or a pin, and no difference from F5's abstract but the
440 windows of 0.069 x 0.096 um at the pins. One window holds metal of
a neighbouring pin's net (ld_data[103] beside ld_data[101]), which stays
an obstruction.

3 Open nets in the vertical channel
===================================

Both nets were made by the hold repair on extracted wires, which runs
after detailed routing. In F5 it found 542 ends short of hold, inserted
359 buffers and took the wires off 505 nets. hold39668 (BUFx2) and
hold39641 (BUFx4) were placed at (251.262, 156.060) and (251.532,
156.060) in the vertical channel between u_slice2 and u_slice3, at the
south edge of the cluster of prior turn registers, before the D pins of
u_pri_split.lane_data[324] and [332]. Their row was full from 250.45 to
252.07 um, and the two rows above it nearly so. Cells fill 43 to 56% of
the channel between 155 and 170 um, against 3 to 9% elsewhere in it.
The channel's track supply was not short: across it at y = 156.2 um, 91,
98 and 77 wires ran on M3, M5 and M7, of about 277, 208 and 156 tracks.
The two inputs came from 90 um away and had no global routes, since the
repair did not run in an incremental global route. The router's first
round after the repair left 27 open markers, and two nets stayed open
after its last.

The same route stage was then run from F5's clock-tree database with one
change, the repair held between ``global_route -start_incremental`` and
``global_route -end_incremental`` (run F5r). Up to the repair the run is
F5's, with the same 542 ends and 359 buffers. The incremental route
routed 781 nets, the router found no open net in any round after it, and
extraction accepted the layout. Its four markers remained, since it
still read F5's abstract.

The fix (flow/route.tcl) runs the repairs after detailed routing inside
an incremental global route where the level sets
``late_repair_global_route``, which flow/idm_top.tcl does. The slice
leaves it unset. Its route stage was rerun with the changed script and
gave a byte-identical database, DEF and SPEF, so the slice's sign-off of
F5 still stands.

4 Results
=========

The runs are F5, F5r (route fix alone, on F5's abstract), F5a (abstract
fix alone, commit ca4315e) and F5b (both fixes, commit 340e754). The
figures below come from each run's route summary and route log, with
setup at SS and hold at FF, on extracted wires except for F5, which
extraction refused.

============================================  ========  ========  ========  ========
Figure                                        F5        F5r       F5a       F5b
============================================  ========  ========  ========  ========
router markers                                4         4         0         0
open nets                                     2         0         0         0
extracted                                     0         1         1         1
setup WNS (ps)                                -445.45   -390.38   -275.00   -274.66
hold WNS (ps)                                 -3.16     -13.84    0.00      0.00
open markers, first round after last repair   27        0         21        0
============================================  ========  ========  ========  ========

F5a routed clean too, but its last hold repair again left 21 open
markers after the router's first round, which later rounds closed. It
shows the markers gone, not the opens cured. F5b had no open marker in
any round. The abstract changes the top from its floorplan on, through
the global routes that placement and repair read, so F5a and F5b took
other paths than F5 before the last repair (330 ends short of hold and
610 buffers).

The fixes were also run on the later flow and RTL of commit cfc86bc
(prior input registers at the ports, a lane register for each slice).
Its own routed top kept two markers of the same kind, at a pri pin on
u_slice0's east edge, (248.160, 292.352) to (248.171, 292.352), and at
an ld pin on u_slice1's west edge, (258.101, 322.880) to (258.144,
322.880). The rule check on that top's DEF gave 2 markers with its own
abstract and 0 with the new one. Run F6m, cfc86bc merged with the three
commits of this record, gave 0 markers, no open net in any router round
after the last hold repair (1,491 buffers), ``extracted 1``, and 0.00 ps
setup and hold in the flow's timing. Its slice route stage, rerun with
the changed script, again gave a byte-identical database, DEF and SPEF.

Sign-off's routing, lvs and parasitics checks were run on F5b, and on
F5a before it, with the command below.

::

    signoff run signoff/idm_top.toml --only routing,lvs,parasitics -j 4

On F5b routing found 0 rule violations and 0 of 24,321 signal nets open,
lvs traced the GDS's metal to every port and pin with no open or short
(asap7 has no LVS deck, and the slices are traced to their pins only),
and parasitics were extracted at SS, TT and FF. Each of the three checks
failed on one item alone, because signoff/pending still holds its row,
under which nothing fails now. F5a gave the same items.

5 Not run or not met
====================

- The whole sign-off was not run, only the three checks above.
- signoff/pending still holds the rows idm_top:routing, idm_top:lvs,
  idm_top:parasitics and idm_top_router_violations, which describe F5.
  They must go before the next sign-off run, or its three checks fail
  on them.
- The flat timing, boundary clock and shift IR checks (mk/checks.mk) were
  not run on F5b, though its top can now be extracted.
- The top's setup stays open, -274.66 ps in the flow's own timing of
  F5b, as signoff/pending lists it. F5r's hold of -13.84 ps was not
  looked into, since F5r served only to test the route fix.
- The late hold repair still puts buffers into full rows. The
  incremental global route gives their nets routes, not room, and the
  fix was tried on two netlists (F5b and F6m) only.
- Sign-off was not run on F6m, only the flow's own route summary and
  rule check.
- The comparison of the abstract with the routed slice was made once, on
  F5's slice, by a script outside the repository. The flow does not
  repeat it.

..
   ------------------------------------------------------------------
   r12_bump_ir.rst : static IR drop of the top with bump feeds
   ------------------------------------------------------------------

=============================================
R12 Static IR drop of the top with bump feeds
=============================================

The top's sign-off configuration gives no supply sources, so the sign-off
command feeds VDD and VSS along the whole length of their 45 and 46 M9
pin shapes. That is an ideal supply, and on release run REL2 it reads
1.36% (VSS; VDD 1.35%) against the top's share of 2.5%. The share rests on a bump
pattern of one bump per rail every 40 um in both directions, each
spread over its 16 um pad (review log, finding 8). This run measures
that pattern, and a denser one, on the layout of REL2.

Method
======

scripts/bump_sources.py reads the routed top's DEF and writes the feed
points of a pattern as ``sources.VDD`` and ``sources.VSS`` entries of the
sign-off configuration. VDD bumps sit at (p/2 + i p, p/2 + j p) and VSS
bumps at (p + i p, p + j p) for a pitch p, so the rails interleave
diagonally. Each bump lands on its rail's M9 strap nearest to it (each
rail's straps are 20.16 um apart) and feeds the strap at points 4 um
apart over the 16 um of its pad. The entries were put under ``[power]``
of a copy of signoff/idm_top.toml in the REL2 checkout, and the command
ran with ``--only ir`` into folders of their own:

::

    make bump-sources BUMP_PITCH=40     # writes build/idm_top/bump_sources_40.toml
    signoff run signoff/idm_top.toml -j 8 --only ir --out OUT

The committed configuration was not changed, so the release runs keep
the pin-fed supply.

Results
=======

Power is the sign-off's own: the workload run at TT, 424.5 mW for the
top with its four slices. Each drop is the worst departure from the
0.7 V supply at any pin of the top's cells and blocks.

=========  ================  ===================  ===================  ======
Pitch      Feed points       VDD drop             VSS drop             Result
=========  ================  ===================  ===================  ======
M9 pins    45 / 46 shapes    1.35% (9.5 mV) at    1.36% (9.5 mV) at    PASS
                             u_slice0             u_slice3
40 um      600 / 495         2.74% (19.2 mV) at   2.25% (15.7 mV) at   FAIL
                             u_slice2             u_slice2
30 um      975 / 975         2.27% (15.9 mV) at   1.70% (11.9 mV) at   PASS
                             u_slice0             u_slice3
=========  ================  ===================  ===================  ======

With the 40 um pattern the worst point lies at a slice pin near the
middle of the slice (u_slice2 at x = 154.1 um, y = 97.8 um), 19.2 mV
below the supply; the top's own cells drop at most 11.2 mV, on the
south edge. The slice's current leaves the top's mesh through M7 into
the slice's M6 straps, so the slices' middles, farthest from the bumps
along the M8 and M9 straps, see the most. The slice's own grid adds up to 0.48%
(REL2), so the block as a whole would reach about 3.2% at 40 um, above
the specification's 3%, and about 2.75% at 30 um.

Trials of a denser mesh
=======================

Two trials changed only the top's M8 and M9 straps (``pdn_straps`` in
flow/idm_top.tcl) and rebuilt the top from its floorplan on REL3's slice
(``make route``, 4 threads). Neither change is committed.

=================================  =========  ==========  ==============  ==============
M8 and M9 straps (width, spacing,  Router     Flow setup  VDD drop,       VSS drop,
pitch, um)                         markers    and hold    40 um bumps     40 um bumps
=================================  =========  ==========  ==============  ==============
1.60, 3.44, 10.08 (release)        0          met         2.74%           2.25%
1.60, 0.92, 5.04                   336        met         not measured    not measured
1.60, 1.76, 6.72                   0          met         2.09%           1.89%
=================================  =========  ==========  ==============  ==============

At a pitch of 5.04 um every pair of VDD and VSS straps broke the
router's spacing rule for wide M8 and M9 wires (336 markers, all
"Metal Spacing" between VDD and VSS), so that trial was dropped. At
6.72 um the layout routed clean. Its drop with the 40 um pattern, at the
sign-off's power of 424.4 mW, is 2.09% on VDD (14.6 mV, at the middle of
u_slice0) and 1.89% on VSS, which meets the top's share; with the
slice's 0.48% the block would reach about 2.6%, under 3%.

The trial's checkout had no sign-off run of the slice, so the sign-off
command took the slices' power as zero there. The trial's first ir runs
(1.32% and 1.37% on VDD) left the slices' 373 mW out and are not used;
the figures above come from a run that names the slice's power from its
release run (``macro_mw.idm_slice = 93.284`` under ``[power]`` of the
copy). A whole sign-off run of the top on the 6.72 um trial, with the
bump sources, passed every check but two that the trial's checkout
could not meet: levels (no run of the slice in that checkout has judged
its GDS) and record (power 51.3 mW against 424.5, the slices' power
left out for the same reason). Its timing, routing, DRC, LVS, grid and
electrical checks passed.

Diagnosis
=========

The top's grid meets its share only with bumps every 30 um per rail or
closer. The mesh (1.6 um straps at 10.08 um on M8 and M9, the rails
alternating) was sized against the ideal pin feed, which hides the
spreading resistance between bumps. M8 and M9 carry no signals, so a
denser mesh there costs no signal routing: the trial at 6.72 um takes
the drop at 40 um bumps from 2.74% to 2.09%. It was not made in this release, whose
sign-off and hand-off were complete before the trial. A single probe with PSM's own voltage-source file on the
shift power gave a similar doubling (0.76% to 1.50% on VDD), but the
meaning of that file's fourth field was not established, so the figure
is not used.

Not run or not met
==================

- The top's share of 2.5% is not met with the 40 um bump pattern
  (2.74% on VDD): open, listed in the README and the integration notes.
  Integration needs bumps every 30 um per rail, or the mesh of the
  trial at 6.72 um, which has not been through a release.
- No full sign-off run was made with bump sources, and the shift mode
  was not analysed with them.
- The IR figures are estimates: they rest on the SRAM macros' fixed
  power figures (integration notes, section 2.3).

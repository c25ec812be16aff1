..
   ------------------------------------------------------------------
   r03_top_placement.rst : top placement with the slices hardened
   ------------------------------------------------------------------

===========================================
R03 Top placement with the slices hardened
===========================================

The top is placed with the four slices as hardened blocks, each given by
the abstract and SS timing model written from the placed slice. The first
run gave -539 ps, all of it on scan_en: the flow constraints left scan_en
free and timed it at the functional period into every slice's scan_en
pin. scan_en is static in mode func and runs at 10 ns in mode shift, so
the flow constraints now hold it at 0 as mode func does, and the shift
paths get their own pass after the chains are stitched.

The next run (-371 ps) showed three families of failing paths.

::

  Startpoint: u_slice0 (llr_sof)   Endpoint: u_llr_merge.lockstep_error   slack -371
  Startpoint: pri_data[359]        Endpoint: u_pri_split.lane_data[359]   (chains of 120 ps buffers)
  Startpoint: u_stage.lane_frame   Endpoint: u_stage.pair0_data           slack -90

The lockstep compare ran from the slices' east-edge pins across 200 um
into an XOR and OR tree in the same cycle. The lane fields of lanes 1 to 3
are now registered at the east column and compared one cycle later, as
the specification allows. The staging read-out select fed all 512 load
multiplexers and is now copied per lane. The placer left the prior and
LLR lane registers in the channels and margins, and repair then
legalised buffers far away from slices they had been put over. The ports
of each lane are now grouped on the stretch of the east edge that faces
its slices, and the lane registers are placed by query at the height of
the slice pin that they serve, so each crossing of a slice is a straight
run.

The results of the iterations follow (placement estimates at SS).

==========================================  ========  ========  ========
Step                                        WNS (ps)  TNS (ns)  Overflow
==========================================  ========  ========  ========
scan_en free in the flow constraints        -539      -438.6    5,572
scan_en held at 0                           -371      -9.23     6,169
lockstep and staging RTL changes            -787      -4.32     2,929
plus pin groups on the east edge            -539      -13.34    1,306
plus lane registers placed at slice pins    -236      -1.14     3,319
==========================================  ========  ========  ========

The top still misses the limit of -36 ps, and the miss is listed in
signoff/pending. The remaining paths are the staging read-out from the
west column to the west slices' load pins (-236 ps), the crossing from
the west slices' LLR pins to the east column (-84 ps) and llr_ready into
the beat counter (-17 ps). The global-route overflow estimate of 3,319
lies at the slices' control-edge pins and the mouth of the horizontal
channel and is left for the routing pass.

..
   ------------------------------------------------------------------
   r04_placement_closure.rst : top crossings and placement repair
   ------------------------------------------------------------------

===============================================
R04 Top crossings and setup repair at placement
===============================================

After R03 the top still missed by -226 ps (overflow 2,477). The register
placement by query of R03 followed the first slice pin that it found from
a register, which for every lane was scan_en, so the prior lane registers
stood at the height of a slice's scan_en pin and not at their own pins.
The script now skips the scan pins and follows the data through one
inverter. The load registers of the staging read-out stand in the west
column at their pin heights, because the staging macro's 218 ps access
leaves that side of the cycle short, the prior-stream control registers
stand at the mouth of the horizontal channel, and the LLR load decision
is taken from lane 1, whose slice faces the east column, instead of lane
0 across the east slice. The LLR fields of lane 0 are registered and
compared like the other lanes, so the llr_next timing is unchanged.

That left 19 endpoints, all on lanes that run around a slice: 16 LLR bits
of lanes 0 and 2 (about 415 um through the channels, down to -98 ps) and
three load bits of slice 3 (-44 ps). These are wire paths with no logic
to remove, and placement repair had only sized buffers for slew and
capacitance. The placement stage now also runs setup repair, at both
levels.

The results follow (placement estimates at SS, ideal clocks).

==========================================  ========  ========  ========
Step (top)                                  WNS (ps)  TNS (ns)  Overflow
==========================================  ========  ========  ========
R03 result, rerun                           -226      -1.04     2,477
pins found by data, registers at own pins   -425      -1.76     452
prior-stream control at the channel mouth   -74       -0.71     173
LLR load decision from lane 1               -98       -0.78     17
setup repair at placement (run P3)          +45.8     0         382
==========================================  ========  ========  ========

The slice reached +7.6 ps with the same stage (from -24.7 ps in P2),
with its cell area unchanged at 8,701 um2. The SLVT share is 11.2% in the
slice and 14.8% at the top, with no off-list instance. The flop counts
are 9,168 in the slice and 2,355 at the top.

Two tries were taken back: one strong driver across a slice (the
placement estimate gives a 210 um unbuffered wire 1.1 ns of slew) and the
LLR registers of the west lanes at the channel corner (all 320 bits
crowded the channel mouth, overflow 28,855).

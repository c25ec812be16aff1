# ------------------------------------------------------------------
# lockup.sdc : scan lockup latches in mode func
# ------------------------------------------------------------------

# Where a chain changes clock, a latch clocked by the clock of the flop
# before it feeds the next flop's SI, so every path from a latch ends in
# the other clock. The latches exist only in the layout. In mode func the
# two clocks are unrelated and the path carries no data, so it is bounded
# like the other crossings. Mode shift times it on the shift edges.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
  # Bounded like the other crossings
  set_max_delay $crossing_delay -ignore_clock_latency -from $lockup_latches
  # An unrelated capture has no hold requirement.
  set_false_path -hold -from $lockup_latches
}

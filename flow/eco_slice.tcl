# ------------------------------------------------------------------
# eco_slice.tcl : ECO 1 on the routed slice, symmetric LLR range
# ------------------------------------------------------------------

source [file join [file dirname [info script]] eco_common.tcl]

read_db $eco_start_db
read_corners
set ::clock_tree_built 1
read_constraints
set_layers

# The port budgets count from the mean clock arrival on these wires.
read_spef -corner slow [dict get $eco_start_spef SS]
read_spef -corner fast [dict get $eco_start_spef FF]
read_constraints

# ------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------

# Each of the 32 lanes of the demapper's output register holds a 5-bit
# LLR. The register's data inputs carry the old saturation, which gives
# 10000 (-16) below the range; the patch turns that code into 10001 (-15)
# ahead of bit 0, so that bit 0 takes D0 | D4 & ~(D1 | D2 | D3).
set lane_count 32
set lane_bits  5
set flops [eco_instances {^u_demap\.llr_word\[(\d+)\]\$_DFF_P_$}]
if {[dict size $flops] != $lane_count * $lane_bits} {
  error "expected [expr {$lane_count * $lane_bits}] LLR register bits, found [dict size $flops]"
}

# the patched bit of each lane, and all bits, whose nets gain loads
set lane_ends {}
set register_ends {}
dict for {bit flop} $flops {
  if {$bit % $lane_bits == 0} {
    lappend lane_ends "[$flop getName]/D"
  }
  lappend register_ends "[$flop getName]/D"
}
set before [eco_pin_slack $lane_ends]
set before_all [eco_pin_slack $register_ends]
report_checks -path_delay max -corner slow -to [get_pins $lane_ends] -format full_clock_expanded \
  > $report_dir/eco_before_setup.rpt
report_checks -path_delay min -corner fast -to [get_pins $lane_ends] \
  > $report_dir/eco_before_hold.rpt

# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------

global_route -start_incremental
eco_index_fill
set eco_new_cells {}
set eco_touched_nets {}

for {set lane 0} {$lane < $lane_count} {incr lane} {
  set data {}
  for {set bit 0} {$bit < $lane_bits} {incr bit} {
    lappend data [eco_pin_net [dict get $flops [expr {$lane * $lane_bits + $bit}]] D]
  }
  set bit0 [dict get $flops [expr {$lane * $lane_bits}]]
  lassign [eco_location $bit0] x y

  # The floor gate sits between the register and the drivers of bits 1
  # to 3, which arrive last.
  set driver_x 0
  set driver_y 0
  foreach net [lrange $data 1 3] {
    lassign [eco_location [[lindex [$net getITerms] 0] getInst]] dx dy
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [eco_location [$iterm getInst]] dx dy
      }
    }
    set driver_x [expr {$driver_x + $dx / 3}]
    set driver_y [expr {$driver_y + $dy / 3}]
  }
  set floor [eco_add_cell eco1_llr_floor_$lane NOR3x1 SL [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]]
  set merge [eco_add_cell eco1_llr_bit0_$lane AO21x1 SL $x $y]
  set floor_net [eco_new_net eco1_llr_floor_${lane}_y]
  set bit0_net  [eco_new_net eco1_llr_bit0_${lane}_y]

  eco_connect $floor A [lindex $data 1]
  eco_connect $floor B [lindex $data 2]
  eco_connect $floor C [lindex $data 3]
  eco_connect $floor Y $floor_net
  eco_connect $merge A1 [lindex $data 4]
  eco_connect $merge A2 $floor_net
  eco_connect $merge B [lindex $data 0]
  eco_connect $merge Y $bit0_net
  eco_connect $bit0 D $bit0_net
}
global_connect
puts "ECO cells added: [llength $eco_new_cells], fill cells removed: $eco_fill_removed"

# ------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------

set moved [eco_legalize]
check_placement -verbose
set rerouted [eco_route]
puts "ECO nets rerouted: $rerouted"

detailed_route \
  -output_drc $report_dir/eco_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
flow_hook eco_routed

# ------------------------------------------------------------------
# Fill and checks
# ------------------------------------------------------------------

filler_placement -prefix ECO1_FILL_ $filler_cells
global_connect
check_placement -verbose
set antenna_violations [check_antennas -report_file $report_dir/eco_antenna.rpt]

# ------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------

save_stage route
write_def $build_dir/final.def
write_verilog -remove_cells $physical_cells $build_dir/final.v
set extracted [extract_or_estimate $build_dir/final.spef]
if {!$extracted} {
  error "the ECO's layout could not be extracted"
}
read_constraints

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

set after [eco_pin_slack $lane_ends]
set after_all [eco_pin_slack $register_ends]
report_checks -path_delay max -corner slow -to [get_pins $lane_ends] -format full_clock_expanded \
  > $report_dir/eco_after_setup.rpt
report_checks -path_delay min -corner fast -to [get_pins $lane_ends] \
  > $report_dir/eco_after_hold.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $report_dir/eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack \
  > $report_dir/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/eco_electrical.rpt

drt::check_drc -output_file $report_dir/eco_final_drc.rpt
if {![file exists $report_dir/eco_final_drc.rpt]} {
  error "the rule check wrote no report"
}
set file [open $report_dir/eco_final_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file

write_summary eco [dict merge [dict create \
  cells_added         [llength $eco_new_cells] \
  fill_removed        $eco_fill_removed \
  cells_moved         $moved \
  nets_rerouted       $rerouted \
  lanes_before_setup  [dict get $before max] \
  lanes_before_hold   [dict get $before min] \
  lanes_after_setup   [dict get $after max] \
  lanes_after_hold    [dict get $after min] \
  register_before_setup [dict get $before_all max] \
  register_before_hold  [dict get $before_all min] \
  register_after_setup  [dict get $after_all max] \
  register_after_hold   [dict get $after_all min] \
  setup_wns_ps        [expr {min(0.0, [sta::worst_slack -max])}] \
  hold_wns_ps         [expr {min(0.0, [sta::worst_slack -min])}] \
  antenna_violations  $antenna_violations \
  router_violations   $violations \
  extracted           $extracted] [utilization]]

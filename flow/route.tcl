# ------------------------------------------------------------------
# route.tcl : global and detailed routing, fill and extraction
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage cts
read_corners


# The tree is built: clocks are propagated and the port budgets count
# from its mean arrival.
set ::clock_tree_built 1
read_constraints
set_layers

# The port budgets count from the mean clock arrival, found again on
# wires with parasitics
estimate_parasitics -placement
read_constraints

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# No signal of the level runs over a partition on the listed layers: a
# wire on the slice's reserved M6 tracks costs its inputs 50 to 81 ps of
# setup at SS (runs/r09_crosstalk.rst). The global routes get no capacity
# there, and the detailed routes follow them; a routing obstruction
# would meet the power straps on M7 as shorts. The region stops short of
# the partition's edges, where the wires land on its pins.
if {[info exists partition_route_blockages]} {
  lassign $partition_route_blockages blocked_layers margin
  set count 0
  foreach inst [instances_of $partition_cell] {
    set box [$inst getBBox]
    set region [list [expr {[microns [$box xMin]] + $margin}] [expr {[microns [$box yMin]] + $margin}] \
      [expr {[microns [$box xMax]] - $margin}] [expr {[microns [$box yMax]] - $margin}]]
    foreach name $blocked_layers {
      set_global_routing_region_adjustment $region -layer $name -adjustment 1.0
      incr count
    }
  }
  puts "routing regions closed over partitions: $count"
}

foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 100 -verbose
estimate_parasitics -global_routing

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_func_hold $hold_margin
repair_shift_hold $hold_margin -global_routing

detailed_placement
check_placement -verbose
global_connect
global_route -congestion_iterations 100 -verbose
save_stage grt

estimate_parasitics -global_routing
set grt_figures [dict create \
  grt_setup_wns_ps [expr {min(0.0, [sta::worst_slack -max])}] \
  grt_hold_wns_ps  [expr {min(0.0, [sta::worst_slack -min])}]]

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
flow_hook routed

# Slew and hold, and setup where the level asks for it, once more on
# extracted wires, with the port budgets taken from the mean clock
# arrival of the routed tree. The repair on extracted wires left input
# ports some 30 ps short of hold at sign-off. Changed
# nets lose their wires and are routed again; where the level asks for
# it, the repairs run inside an incremental global route, so that the
# nets they add get global routes before the router wires them.
set late_global_route [expr {[info exists late_repair_global_route] && $late_repair_global_route}]
extract_or_estimate
read_constraints
if {$late_global_route} {
  global_route -start_incremental
}
repair_scan_enable
repair_design
if {[info exists late_setup_repair] && $late_setup_repair} {
  repair_timing -setup -setup_margin $setup_margin
}
repair_func_hold $hold_margin
if {$late_global_route} {
  global_route -end_incremental
}
detailed_route \
  -output_drc $report_dir/route_drc_eco.rpt \
  -droute_end_iter 64 \
  -verbose 1
flow_hook rerouted

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose
set vt_figures [check_vt_budget route]

# ------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------

# Written before extraction, which drops the router's patches
save_stage route
write_def $build_dir/final.def
write_verilog -remove_cells $physical_cells $build_dir/final.v

set extracted [extract_or_estimate $build_dir/final.spef]
if {!$extracted} {
  file delete -force $build_dir/final.spef
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $report_dir/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack \
  > $report_dir/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/route_electrical.rpt
report_clock_skew > $report_dir/route_skew.rpt

# Rules checked again on the filled layout
drt::check_drc -output_file $report_dir/final_drc.rpt
if {![file exists $report_dir/final_drc.rpt]} {
  error "the rule check wrote no report"
}
set file [open $report_dir/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file

set figures [dict merge $grt_figures [dict create \
  setup_wns_ps [expr {min(0.0, [sta::worst_slack -max])}] \
  setup_tns_ps [sta::total_negative_slack -max] \
  hold_wns_ps  [expr {min(0.0, [sta::worst_slack -min])}] \
  router_violations $violations \
  extracted $extracted]]
write_summary route [dict merge $figures [utilization] $vt_figures]

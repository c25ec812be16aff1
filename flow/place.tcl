# ------------------------------------------------------------------
# place.tcl : global and detailed placement with repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage scan
read_timing
read_constraints
set_layers

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------

save_stage place
write_def $build_dir/place.def
set placed_area [utilization]

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $report_dir/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/place_electrical.rpt

set figures [dict create \
  setup_wns_ps [expr {min(0.0, [sta::worst_slack -max])}] \
  setup_tns_ps [sta::total_negative_slack -max]]
set figures [dict merge $figures $placed_area]

# Congestion estimate only: the routes are not written. The overflow is
# the last figure of the total row of the router's congestion table.
tee -variable route_log -quiet {global_route -allow_congestion -verbose}
set total_row [lsearch -inline -regexp [split $route_log \n] {^Total\s}]
if {![regexp {(\d+)\s*$} $total_row - overflow]} {
  error "no congestion total in the global route report"
}
dict set figures route_overflow $overflow
set file [open $report_dir/place_congestion.rpt w]
puts $file $route_log
close $file

write_summary place $figures

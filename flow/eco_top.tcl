# ------------------------------------------------------------------
# eco_top.tcl : ECO 1 on the routed top, ID revision 0x02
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
# Read data of the ID register
# ------------------------------------------------------------------

# PRDATA's register takes the read value of the addressed register when
# a read begins. The ID (address 0x000) read 0x4944_4D01 and now reads
# 0x4944_4D02: with the address decoded as sel, bit 0 takes D0 & ~sel
# and bit 1 takes D1 | D0 & sel, since D0 is the read strobe wherever
# the ID is addressed.
set prdata [eco_instances {^u_apb_regs\.apb_prdata\[(\d+)\]\$_\w+_$}]
if {[dict size $prdata] != 32} {
  error "expected 32 PRDATA register bits, found [dict size $prdata]"
}
set bit0 [dict get $prdata 0]
set bit1 [dict get $prdata 1]
set read_ends [list "[$bit0 getName]/D" "[$bit1 getName]/D"]
set before [eco_pin_slack $read_ends]
report_checks -path_delay max -corner slow -to [get_pins $read_ends] -format full_clock_expanded \
  > $report_dir/eco_before_setup.rpt
report_checks -path_delay min -corner fast -to [get_pins $read_ends] \
  > $report_dir/eco_before_hold.rpt

# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------

global_route -start_incremental
eco_index_fill
set eco_new_cells {}
set eco_touched_nets {}

set data0 [eco_pin_net $bit0 D]
set data1 [eco_pin_net $bit1 D]
set address {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend address [eco_port_net "apb_paddr\[$bit\]"]
}
lassign [eco_location $bit0] x y

# address decode: any bit set
set any_nets {}
for {set group 0} {$group < 3} {incr group} {
  set gate [eco_add_cell eco1_id_any_$group OR4x1 R $x $y]
  set net [eco_new_net eco1_id_any_${group}_y]
  foreach pin {A B C D} bit [lrange $address [expr {4 * $group}] [expr {4 * $group + 3}]] {
    eco_connect $gate $pin $bit
  }
  eco_connect $gate Y $net
  lappend any_nets $net
}
set other [eco_add_cell eco1_id_other OR3x1 R $x $y]
set other_net [eco_new_net eco1_id_other_y]
foreach pin {A B C} net $any_nets {
  eco_connect $other $pin $net
}
eco_connect $other Y $other_net

set select [eco_add_cell eco1_id_select INVx1 R $x $y]
set select_net [eco_new_net eco1_id_select_y]
eco_connect $select A $other_net
eco_connect $select Y $select_net

# revision bits
set clear [eco_add_cell eco1_id_bit0 AND2x2 R $x $y]
set clear_net [eco_new_net eco1_id_bit0_y]
eco_connect $clear A $data0
eco_connect $clear B $other_net
eco_connect $clear Y $clear_net

set set_gate [eco_add_cell eco1_id_bit1 AO21x1 R $x $y]
set set_net [eco_new_net eco1_id_bit1_y]
eco_connect $set_gate A1 $data0
eco_connect $set_gate A2 $select_net
eco_connect $set_gate B $data1
eco_connect $set_gate Y $set_net

eco_connect $bit0 D $clear_net
eco_connect $bit1 D $set_net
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

set after [eco_pin_slack $read_ends]
report_checks -path_delay max -corner slow -to [get_pins $read_ends] -format full_clock_expanded \
  > $report_dir/eco_after_setup.rpt
report_checks -path_delay min -corner fast -to [get_pins $read_ends] \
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
  id_before_setup     [dict get $before max] \
  id_before_hold      [dict get $before min] \
  id_after_setup      [dict get $after max] \
  id_after_hold       [dict get $after min] \
  setup_wns_ps        [expr {min(0.0, [sta::worst_slack -max])}] \
  hold_wns_ps         [expr {min(0.0, [sta::worst_slack -min])}] \
  antenna_violations  $antenna_violations \
  router_violations   $violations \
  extracted           $extracted] [utilization]]

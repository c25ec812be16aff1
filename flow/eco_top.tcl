# ------------------------------------------------------------------
# eco_top.tcl : ECOs 1 and 2 on the routed top
# ------------------------------------------------------------------

source [file join [file dirname [info script]] eco_common.tcl]

# ------------------------------------------------------------------
# Netlist walks
# ------------------------------------------------------------------

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driving cell"
}

proc eco_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc eco_is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}

# "same" or "inverse" where a net carries a register output (root)
# through buffers and inverters, and empty where it does not
proc eco_source_polarity {net root} {
  set inversions 0
  while {1} {
    if {[$net getName] eq [$root getName]} {
      return [expr {$inversions % 2 ? "inverse" : "same"}]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Combinational cells in the fan-in of the registers' D pins, up to
# registers and to the nets of the core reset
proc eco_cone {registers} {
  set seen [dict create]
  set cone {}
  set nets {}
  foreach register $registers {
    lappend nets [eco_pin_net $register D]
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[eco_source_polarity $net $::core_low] ne {}} {
      continue
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || [eco_is_register $driver] || [dict exists $seen [$driver getName]]} {
      continue
    }
    dict set seen [$driver getName] 1
    lappend cone $driver
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $cone
}

# Whether every load of a cell, through combinational cells, is a D pin
# of the given registers
proc eco_feeds_only {inst registers} {
  set names {}
  foreach register $registers {
    lappend names [$register getName]
  }
  set output [eco_output_net $inst]
  if {$output eq "NULL"} {
    return 0
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[eco_is_register $load]} {
      if {[lsearch -exact $names [$load getName]] < 0 || [[$iterm getMTerm] getName] ne "D"} {
        return 0
      }
    } elseif {![eco_feeds_only $load $registers]} {
      return 0
    }
  }
  return 1
}

# The output of an inverter that a net already drives, directly or
# through buffers
proc eco_inverse {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match INV* $master]} {
          return [eco_output_net $load]
        }
        if {[string match BUF* $master]} {
          lappend next [eco_output_net $load]
        }
      }
    }
    set nets $next
  }
  error "no inverter on the register output"
}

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

# The ECOs' wires stay on M2 to M5, under the layers that sign-off keeps.
set_routing_layers -signal M2-M5 -clock [join $clock_layers -]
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

# ------------------------------------------------------------------
# ECO 2: transfers across a core reset
# ------------------------------------------------------------------

# The clk side of both transfers, the configuration acknowledge and the
# status sender, was cleared by the core reset while their pclk side
# kept its state. It is now cleared by the APB reset seen from clk
# (apb_active), and the acknowledge moves only outside the core reset.
# The status word holds while apb_active is low, since pclk may still
# take it then.
set apb_stage [eco_instances {^u_reset_ctrl\.u_apb_active_sync\.stage(2)\$_\w+_$}]
set core_stage [eco_instances {^u_reset_ctrl\.u_core_sync\.stage(2)\$_\w+_$}]
set apb_low [eco_pin_net [dict get $apb_stage 2] QN]
set core_low [eco_pin_net [dict get $core_stage 2] QN]

set ack [dict get [eco_instances {^u_apb_regs\.cfg_ack(\$)_\w+_$}] \$]
set request [dict get [eco_instances {^u_apb_regs\.u_cfg_req_sync\.stage(2)\$_\w+_$}] 2]
set sender [dict merge \
  [eco_instances {^u_apb_regs\.(sts_req)\$_\w+_$}] \
  [eco_instances {^u_apb_regs\.(sts_data\[\d\])\$_\w+_$}] \
  [eco_instances {^u_apb_regs\.(sts_collect\[\d\])\$_\w+_$}]]
if {[dict size $sender] != 11} {
  error "expected 11 status sender registers, found [dict size $sender]"
}
set xfer_ends [list "[$ack getName]/D"]
dict for {key inst} $sender {
  lappend xfer_ends "[$inst getName]/D"
}
set xfer_before [eco_pin_slack $xfer_ends]
report_checks -path_delay max -corner slow -to [get_pins $xfer_ends] -format full_clock_expanded \
  > $report_dir/eco2_before_setup.rpt
report_checks -path_delay min -corner fast -to [get_pins $xfer_ends] \
  > $report_dir/eco2_before_hold.rpt
lassign [eco_location $ack] x y

# apb_active, high outside the APB reset
set apb_gate [eco_add_cell eco2_apb_active INVx1 R $x $y]
set apb_high [eco_new_net eco2_apb_active_y]
eco_connect $apb_gate A $apb_low
eco_connect $apb_gate Y $apb_high

# status sender: every core reset input of its own logic takes
# apb_active in the same polarity
set cone [eco_cone [dict values $sender]]
set swapped 0
foreach gate $cone {
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set polarity [eco_source_polarity [$iterm getNet] $core_low]
    if {$polarity eq {}} {
      continue
    }
    if {![eco_feeds_only $gate [dict values $sender]]} {
      error "[$gate getName] takes the core reset and drives more than the status sender"
    }
    if {$polarity eq "same"} {
      eco_connect $gate [[$iterm getMTerm] getName] $apb_low
    } else {
      eco_connect $gate [[$iterm getMTerm] getName] $apb_high
    }
    incr swapped
  }
}
if {$swapped != 8} {
  error "expected 8 core reset inputs in the status sender's logic, found $swapped"
}
puts "ECO 2: status sender inputs moved from the core reset to apb_active: $swapped"

# status word: held while apb_active is low
for {set bit 0} {$bit < 5} {incr bit} {
  set word [dict get $sender "sts_data\[$bit\]"]
  set next [eco_pin_net $word D]
  set held [eco_inverse [eco_pin_net $word QN]]
  lassign [eco_location $word] x y
  set gate [eco_add_cell eco2_sts_hold_$bit AO21x1 R $x $y]
  set net [eco_new_net eco2_sts_hold_${bit}_y]
  eco_connect $gate A1 $apb_low
  eco_connect $gate A2 $held
  eco_connect $gate B $next
  eco_connect $gate Y $net
  eco_connect $word D $net
}

# acknowledge: apb_active & (core_rst_n ? request : acknowledge), on the
# AO32 that drove it (A1 A2 A3 + B1 B2). A1 keeps its net, which is the
# take enable of the core's configuration registers and runs on M6 and
# M7: with the core reset released it is apb_active & (request !=
# acknowledge), and with it active it is 1. A2, A3 and B1 keep core_rst_n,
# the request and the acknowledge, and B2 takes
# apb_active & ~(core_rst_n & ~request).
set ack_gate [eco_driver [eco_pin_net $ack D]]
if {![string match AO32* [[$ack_gate getMaster] getName]]} {
  error "the acknowledge is driven by [[$ack_gate getMaster] getName], not an AO32"
}
if {![eco_feeds_only $ack_gate [list $ack]]} {
  error "[$ack_gate getName] drives more than the acknowledge"
}
set core_high [eco_pin_net $ack_gate A2]
if {[eco_source_polarity $core_high $core_low] ne "inverse"} {
  error "[$ack_gate getName]/A2 does not carry core_rst_n"
}
set request_low [eco_pin_net $request QN]
if {[[eco_pin_net $ack_gate A3] getName] ne [[eco_inverse $request_low] getName]} {
  error "[$ack_gate getName]/A3 does not carry the synchronized request"
}
if {[[eco_pin_net $ack_gate B1] getName] ne [[eco_inverse [eco_pin_net $ack QN]] getName]} {
  error "[$ack_gate getName]/B1 does not carry the acknowledge"
}
set enable [eco_driver [eco_pin_net $ack_gate A1]]
while {[string match BUF* [[$enable getMaster] getName]]} {
  set enable [eco_driver [eco_pin_net $enable A]]
}
set enable_and [eco_driver [eco_pin_net $enable A]]
if {![string match INV* [[$enable getMaster] getName]]
    || ![string match AND2* [[$enable_and getMaster] getName]]
    || [eco_source_polarity [eco_pin_net $enable_and A] $core_low] ne "inverse"} {
  error "[$ack_gate getName]/A1 is not the inverted core_rst_n & ~take"
}
lassign [eco_location $ack] x y
set waits_gate [eco_add_cell eco2_ack_waits AND2x2 R $x $y]
set waits_net [eco_new_net eco2_ack_waits_y]
eco_connect $waits_gate A $core_high
eco_connect $waits_gate B $request_low
eco_connect $waits_gate Y $waits_net
set hold_gate [eco_add_cell eco2_ack_hold NOR2x1 R $x $y]
set hold_net [eco_new_net eco2_ack_hold_y]
eco_connect $hold_gate A $apb_low
eco_connect $hold_gate B $waits_net
eco_connect $hold_gate Y $hold_net
eco_connect $ack_gate B2 $hold_net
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
set xfer_after [eco_pin_slack $xfer_ends]
report_checks -path_delay max -corner slow -to [get_pins $read_ends] -format full_clock_expanded \
  > $report_dir/eco_after_setup.rpt
report_checks -path_delay min -corner fast -to [get_pins $read_ends] \
  > $report_dir/eco_after_hold.rpt
report_checks -path_delay max -corner slow -to [get_pins $xfer_ends] -format full_clock_expanded \
  > $report_dir/eco2_after_setup.rpt
report_checks -path_delay min -corner fast -to [get_pins $xfer_ends] \
  > $report_dir/eco2_after_hold.rpt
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
  xfer_before_setup   [dict get $xfer_before max] \
  xfer_before_hold    [dict get $xfer_before min] \
  xfer_after_setup    [dict get $xfer_after max] \
  xfer_after_hold     [dict get $xfer_after min] \
  sender_inputs_moved $swapped \
  setup_wns_ps        [expr {min(0.0, [sta::worst_slack -max])}] \
  hold_wns_ps         [expr {min(0.0, [sta::worst_slack -min])}] \
  antenna_violations  $antenna_violations \
  router_violations   $violations \
  extracted           $extracted] [utilization]]

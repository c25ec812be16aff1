# ------------------------------------------------------------------
# cts.tcl : clock trees and repair at both corners
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage place
read_corners

read_constraints
set_layers

# The port budgets count from the mean clock arrival, found again on
# wires with parasitics
estimate_parasitics -placement
read_constraints

# The platform's clock wire value is about 2.5 times M5's, which the
# trunks use.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------
# Stores off the register tree
# ------------------------------------------------------------------

# The tree builder would give the stores a macro tree of their own,
# clocked well ahead of the registers around them. Their clock pins are
# taken off before the tree and joined to a leaf net after it.
set late_sinks {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $tree_late_macros} {
    continue
  }
  set iterm [$inst findITerm $macro_clock_pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock net"
  }
  lappend late_sinks [list $inst $net]
  $iterm disconnect
}
puts "stores taken off the tree: [llength $late_sinks]"

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_skew $clock_max_skew

# The net that a clock net comes from, behind the tree's buffers
proc clock_source_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set cell [$driver getInst]
    if {![string match $::clock_buffer_pattern [[$cell getMaster] getName]]} {
      return $net
    }
    set input [$cell findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

# Each store joins the leaf net of the nearest register that hangs off
# the same source net.
set registers {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  lappend registers $inst
}
set store_buffers {}
foreach item $late_sinks {
  lassign $item store source
  set iterm [$store findITerm $macro_clock_pin]
  set pin_box [$iterm getBBox]
  set best {}
  set best_distance inf
  foreach register $registers {
    set leaf [[$register findITerm CLK] getNet]
    if {[clock_source_net $leaf] ne $source} {
      continue
    }
    lassign [$register getLocation] x y
    set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  if {$best eq {}} {
    error "no register shares the clock of [$store getName]"
  }

  # A store's clock pin loads a leaf buffer like a dozen registers, which
  # would clock it late. It gets a buffer of its own at its pin, on a net
  # above the leaf buffer.
  set leaf_driver [$best getFirstOutput]
  if {$leaf_driver eq "NULL" || ![string match $clock_buffer_pattern [[[$leaf_driver getInst] getMaster] getName]]} {
    error "leaf net [$best getName] of [$store getName] has no tree buffer"
  }
  set leaf_buffer [$leaf_driver getInst]
  set parent [[$leaf_buffer findITerm A] getNet]

  # A store asks 50 ps of hold at every pin, and its large clock pin and
  # the wire to it make it later than the registers: it joins the tree
  # one level further up.
  for {set level 1} {$level < $store_clock_levels_up} {incr level} {
    set driver [$parent getFirstOutput]
    if {$driver eq "NULL" || ![string match $clock_buffer_pattern [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set parent [[[$driver getInst] findITerm A] getNet]
  }
  set name "clkbuf_store_[llength $store_buffers]"
  set buffer [odb::dbInst_create [block] [$leaf_buffer getMaster] $name]
  $buffer setLocation [$pin_box xCenter] [$pin_box yCenter]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set store_net [odb::dbNet_create [block] ${name}_net]
  $store_net setSigType CLOCK
  [$buffer findITerm Y] connect $store_net
  $iterm connect $store_net
  lappend store_buffers $buffer
  puts [format "%-40s joins %-40s at %.1f um, beside %s" [$store getName] [$parent getName] \
    [microns $best_distance] [$leaf_buffer getName]]
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# The port budgets count from the mean arrival of the tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
read_constraints
repair_scan_enable
repair_design
detailed_placement

repair_timing -setup -setup_margin $setup_margin
repair_func_hold $hold_margin

repair_shift_hold $hold_margin -placement

detailed_placement
check_placement -verbose
global_connect
set vt_figures [check_vt_budget cts]

# ------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------

save_stage cts

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $report_dir/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack \
  > $report_dir/cts_hold.rpt
report_clock_skew > $report_dir/cts_skew.rpt
report_clock_latency > $report_dir/cts_latency.rpt

set figures [dict create \
  setup_wns_ps [expr {min(0.0, [sta::worst_slack -max])}] \
  setup_tns_ps [sta::total_negative_slack -max] \
  hold_wns_ps  [expr {min(0.0, [sta::worst_slack -min])}]]
write_summary cts [dict merge $figures [utilization] $vt_figures]

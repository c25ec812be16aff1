# ------------------------------------------------------------------
# place.tcl : global and detailed placement with repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage scan
read_timing
read_constraints
set_layers

# ------------------------------------------------------------------
# Clock latency before the tree
# ------------------------------------------------------------------

# A partition's clock-to-output and setup arcs hold its own tree. Until
# the top's tree is built, the top's registers are given that insertion
# as ideal latency and the partitions' clock pins none, as the tree will
# balance them.
if {[info exists partition_cell]} {
  set insertion {}
  foreach lib $::env(FLOW_LIBS) {
    if {[file tail $lib] eq "${partition_cell}_$::env(FLOW_CORNER).lib"} {
      set file [open $lib]
      set text [read $file]
      close $file
      regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([0-9.]+)} \
        $text - insertion
    }
  }
  if {$insertion eq {}} {
    error "no clock tree insertion in the timing model of $partition_cell"
  }
  puts "partition insertion before the tree: $insertion"
  foreach clock [all_clocks] {
    set_clock_latency $insertion $clock
  }
  foreach inst [instances_of $partition_cell] {
    set_clock_latency 0 [get_pins [$inst getName]/clk]
  }
}

# ------------------------------------------------------------------
# Registers at partition pins
# ------------------------------------------------------------------

# The partition pin on a net, or on the net behind one buffer or
# inverter, as {inst pin}
proc partition_pin_on {net} {
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] isBlock]} {
      return $other
    }
  }
  return {}
}

# Scan pins are skipped: scan_en reaches every partition, and SI is tied
# to the output until the chains are stitched.
proc partition_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if {$net eq "NULL" || [$mterm getSigType] ne "SIGNAL" || [$mterm getName] in {SE SI}} {
      continue
    }
    set pin [partition_pin_on $net]
    if {$pin ne {}} {
      return $pin
    }
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$other isInputSignal] && [regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set pin [partition_pin_on [$output getNet]]
            if {$pin ne {}} {
              return $pin
            }
          }
        }
      }
    }
  }
  error "[$inst getName] reaches no partition pin"
}

proc partition_pin_y {inst} {
  return [microns [[[partition_pin_of $inst] getBBox] yCenter]]
}

set rows {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  lappend rows [list [microns [$box yMin]] [microns [$box xMin]] [microns [$box xMax]] \
    [$row getOrient] [microns [[$row getSite] getWidth]]]
}
set rows [lsort -real -index 0 $rows]
set row_height [microns [[[lindex [[block] getRows] 0] getSite] getHeight]]
set taken [dict create]
foreach inst [[block] getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [dbu $row_height]} {
      dict lappend taken [format %.3f [microns $y]] [list [microns [$box xMin]] [microns [$box xMax]]]
    }
  }
}

# Holds a cell on the first free sites of the row at a height within
# columns, or of the nearest row with room, through global placement.
set held {}
proc hold_at {inst y x_low x_high} {
  global rows row_height taken held
  set column {}
  foreach row $rows {
    if {[lindex $row 2] > $x_low && [lindex $row 1] < $x_high} {
      lappend column $row
    }
  }
  set width [microns [[$inst getMaster] getWidth]]
  set near 0
  while {$near < [llength $column] - 1 && [lindex $column [expr {$near + 1}] 0] <= $y - $row_height / 2.0} {
    incr near
  }
  for {set step 0} {$step < 2 * [llength $column]} {incr step} {
    set index [expr {$step % 2 ? $near - ($step + 1) / 2 : $near + $step / 2}]
    if {$index < 0 || $index >= [llength $column]} {
      continue
    }
    lassign [lindex $column $index] row_y row_x1 row_x2 orient site_width
    set key [format %.3f $row_y]
    set used [expr {[dict exists $taken $key] ? [dict get $taken $key] : {}}]
    set right [expr {min($x_high, $row_x2)}]
    set x [expr {$row_x1 + ceil((max($x_low, $row_x1) - $row_x1) / $site_width - 1e-6) * $site_width}]
    while {$x + $width <= $right} {
      set clash {}
      foreach span $used {
        if {$x < [lindex $span 1] - 1e-4 && $x + $width > [lindex $span 0] + 1e-4} {
          set clash $span
          break
        }
      }
      if {$clash eq {}} {
        break
      }
      set x [expr {$row_x1 + ceil(([lindex $clash 1] - $row_x1) / $site_width - 1e-6) * $site_width}]
    }
    if {$x + $width <= $right} {
      place_inst -name [$inst getName] -location [list $x $row_y] -orientation $orient -status FIRM
      dict lappend taken $key [list $x [expr {$x + $width}]]
      lappend held $inst
      return
    }
  }
  error "no room for [$inst getName] in columns $x_low to $x_high"
}

# Each bit stands at the height of its pin within its columns.
if {[info exists pin_registers]} {
  foreach {bus low high x_low x_high} $pin_registers {
    set pattern "^[string map {. \\.} $bus]"
    append pattern {\\?\[(\d+)\\?\]}
    set bits {}
    foreach inst [[block] getInsts] {
      if {[regexp -- $pattern [$inst getName] - bit] && $bit >= $low && $bit <= $high} {
        lappend bits [list [partition_pin_y $inst] $inst]
      }
    }
    if {[llength $bits] != $high - $low + 1} {
      error "found [llength $bits] bits of $bus\[$high:$low\]"
    }
    foreach item [lsort -real -index 0 $bits] {
      hold_at [lindex $item 1] [lindex $item 0] $x_low $x_high
    }
  }
  puts "registers held at partition pins: [llength $held]"
}

# Input registers stand at the height of the port that they take.
proc port_pin_y {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$mterm getSigType] ne "SIGNAL" ||
        [$mterm getName] in {CLK SE SI}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        return [microns [[$bpin getBBox] yCenter]]
      }
    }
  }
  error "[$inst getName] takes no port"
}

if {[info exists port_registers]} {
  foreach {bus low high x_low x_high} $port_registers {
    set pattern "^[string map {. \\.} $bus]"
    append pattern {\\?\[(\d+)\\?\]}
    set bits {}
    foreach inst [[block] getInsts] {
      if {[regexp -- $pattern [$inst getName] - bit] && $bit >= $low && $bit <= $high} {
        lappend bits [list [port_pin_y $inst] $inst]
      }
    }
    if {[llength $bits] != $high - $low + 1} {
      error "found [llength $bits] bits of $bus\[$high:$low\]"
    }
    foreach item [lsort -real -index 0 $bits] {
      hold_at [lindex $item 1] [lindex $item 0] $x_low $x_high
    }
  }
  puts "registers held at port pins: [llength $held]"
}

# Registers of lanes that turn a corner stand at the turn.
if {[info exists turn_registers]} {
  foreach {bus low high x_low x_high y} $turn_registers {
    set pattern "^[string map {. \\.} $bus]"
    append pattern {\\?\[(\d+)\\?\]}
    set count 0
    foreach inst [[block] getInsts] {
      if {[regexp -- $pattern [$inst getName] - bit] && $bit >= $low && $bit <= $high} {
        hold_at $inst $y $x_low $x_high
        incr count
      }
    }
    if {$count != $high - $low + 1} {
      error "found $count bits of $bus\[$high:$low\]"
    }
  }
}

# Control registers by name
if {[info exists corner_registers]} {
  foreach {pattern x_low x_high y} $corner_registers {
    set count 0
    foreach inst [[block] getInsts] {
      if {[regexp -- $pattern [$inst getName]] && [[$inst getMaster] isSequential] && ![$inst isFixed]} {
        hold_at $inst $y $x_low $x_high
        incr count
      }
    }
    if {$count == 0} {
      error "no register matches $pattern"
    }
  }
}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# A buffer at every port that meets logic
buffer_ports -inputs -outputs

global_placement -timing_driven -density $place_density
foreach inst $held {
  $inst setPlacementStatus PLACED
}

source $flow_dir/stitch.tcl

estimate_parasitics -placement

repair_scan_enable
estimate_parasitics -placement
repair_design

# Long crossings around the slices need repeaters sized for timing, not
# only for slew and capacitance.
repair_timing -setup

detailed_placement
check_placement -verbose
global_connect
set vt_figures [check_vt_budget place]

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
set figures [dict merge $figures $placed_area $vt_figures]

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

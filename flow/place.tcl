# ------------------------------------------------------------------
# place.tcl : global and detailed placement with repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage scan
read_timing
read_constraints
set_layers

# ------------------------------------------------------------------
# Registers at partition pins
# ------------------------------------------------------------------

# The partition pin that a register bit drives or is driven by
proc partition_pin_y {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        return [microns [[$other getBBox] yCenter]]
      }
    }
  }
  error "[$inst getName] reaches no partition pin"
}

# Each bit takes the first free sites of the row at its pin's height
# within its columns, or of the nearest row with room. The bits are held
# there through global placement and legalized with the rest after it.
set held {}
if {[info exists pin_registers]} {
  set rows {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    lappend rows [list [microns [$box yMin]] [microns [$box xMin]] [microns [$box xMax]] \
      [$row getOrient] [microns [[$row getSite] getWidth]]]
  }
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
    set column {}
    foreach row [lsort -real -index 0 $rows] {
      if {[lindex $row 2] > $x_low && [lindex $row 1] < $x_high} {
        lappend column $row
      }
    }
    foreach item [lsort -real -index 0 $bits] {
      lassign $item pin_y inst
      set width [microns [[$inst getMaster] getWidth]]
      set near 0
      while {$near < [llength $column] - 1 && [lindex $column [expr {$near + 1}] 0] <= $pin_y - $row_height / 2.0} {
        incr near
      }
      set placed 0
      for {set step 0} {$step < 2 * [llength $column] && !$placed} {incr step} {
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
          set placed 1
        }
      }
      if {!$placed} {
        error "no room for [$inst getName] in columns $x_low to $x_high"
      }
    }
  }
  puts "registers held at partition pins: [llength $held]"
}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

global_placement -timing_driven -density $place_density
foreach inst $held {
  $inst setPlacementStatus PLACED
}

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

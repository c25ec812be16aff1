# ------------------------------------------------------------------
# common.tcl : set-up common to the layout stages
# ------------------------------------------------------------------

set level      $::env(FLOW_LEVEL)
set build_dir  $::env(FLOW_BUILD)
set flow_dir   [file dirname [file normalize [info script]]]
set report_dir $build_dir/reports

source $flow_dir/$level.tcl
set_thread_count $::env(FLOW_THREADS)
file mkdir $report_dir

# ------------------------------------------------------------------
# Loading
# ------------------------------------------------------------------

proc read_physical {} {
  read_lef $::env(FLOW_TECH_LEF)
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
}

proc read_timing {} {
  foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
  }
}

# SDC and wire values for a linked design
proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source $::env(FLOW_PLATFORM)/setRC.tcl
}

# needs the tracks of the floorplan
proc set_layers {} {
  set_routing_layers \
    -signal [join $::routing_layers -] \
    -clock [join $::clock_layers -]
}

proc open_stage {stage} {
  read_db $::build_dir/$stage.odb
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
}

# ------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------

proc block {} {
  return [ord::get_db_block]
}

proc microns {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

# The one instance of a master whose name matches a pattern. Hierarchy
# separators differ between netlists, so only the leaf-side name counts.
proc find_instance {master pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp -- $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc instances_of {master} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

# Cells, taps and macros over the core, as the sign-off figure counts it,
# and standard cells over the row area that is left to them.
proc utilization {} {
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set row_area 0.0
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  return [dict create \
    core_area  $core_area \
    cell_area  $cell_area \
    macro_area $macro_area \
    row_area   $row_area \
    utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    row_density_pct [expr {100.0 * $cell_area / $row_area}]]
}

proc write_summary {stage figures} {
  set file [open $::report_dir/$stage.summary w]
  dict for {name value} $figures {
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
      set value [format %.2f $value]
    }
    puts $file [format "%-20s %s" $name $value]
    puts [format "%-20s %s" $name $value]
  }
  close $file
}

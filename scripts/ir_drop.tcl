# ------------------------------------------------------------------
# ir_drop.tcl : static IR drop of one level in scan shift
# ------------------------------------------------------------------

source [file join [file dirname [info script]] check_report.tcl]

set level    $::env(CHECK_LEVEL)
set work_dir $::env(CHECK_WORK)
set supply   0.63
set toggle   0.25

# Share of the 3% per rail that each level's own grid may drop
set limits {idm_slice 0.5 idm_top 2.5}

# Macro power in mW, the stores by the specification's figures
set macro_power {fakeram_256x128 5.0 fakeram7_64x256 3.0 fakeram7_256x256 8.0}

::check::open_report $::env(CHECK_REPORT) "ir_drop $level shift"
file mkdir $work_dir

# ------------------------------------------------------------------
# Layout and libraries
# ------------------------------------------------------------------

# Feed points of each supply from the [power] sources of a sign-off
# configuration file, as {net {layer x y ...}}
proc read_sources {path} {
  set sources {}
  set section {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq {} || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^\[([\w.]+)\]$} $line -> section]} {
      continue
    }
    if {$section eq "power" && [regexp {^sources\.(\w+)\s*=\s*\[(.*)\]$} $line -> name body]} {
      set point {\[\s*"(\w+)"\s*,\s*(-?[0-9.]+)\s*,\s*(-?[0-9.]+)\s*\]}
      set points {}
      foreach {match layer x y} [regexp -all -inline $point $body] {
        lappend points $layer $x $y
      }
      set left [regsub -all {[\s,]+} [regsub -all $point $body {}] {}]
      if {$left ne {} || [llength $points] == 0} {
        error "$path: unparsed sources of $name near '[string range $left 0 40]'"
      }
      dict set sources $name $points
      continue
    }
    error "$path: unparsed line '[string range $line 0 80]'"
  }
  close $channel
  return $sources
}

set sources {}
if {$::env(CHECK_SOURCES) ne {}} {
  set sources [read_sources [::check::input sources $::env(CHECK_SOURCES)]]
}

read_lef [::check::input tech_lef $::env(CHECK_TECH_LEF)]
foreach lef [::check::inputs lefs $::env(CHECK_LEFS)] {
  read_lef $lef
}
foreach lib [::check::inputs libraries $::env(CHECK_LIBS)] {
  read_liberty $lib
}
read_def [::check::input def $::env(CHECK_DEF)]
read_spef [::check::input spef $::env(CHECK_SPEF)]

set ::clock_tree_built 1
read_sdc [::check::input sdc $::env(CHECK_SDC)]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------

# The chip's shift toggle rate on every input and register output,
# with the clocks of the shift constraints (100 MHz)
set_power_activity -input -activity $toggle
set_power_activity -pins [all_registers -output_pins] -activity $toggle
::check::figure toggle_rate $toggle

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# The report goes to a file, because the instance report bypasses
# Tcl's output channel.
proc power_report {name args} {
  set file $::work_dir/$name.power.rpt
  report_power {*}$args > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Total power in mW from the report's Total row
proc design_power_mw {} {
  set text [power_report design]
  foreach line [split $text \n] {
    if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
      if {![string is double -strict $total]} {
        error "power report unparsed: $line"
      }
      return [expr {$total * 1e3}]
    }
  }
  error "power report has no Total row"
}

# Summed power in mW of named instances, one report row each
proc instance_power_mw {names} {
  set text [power_report macros -instances [get_cells $names]]
  set total 0.0
  set found 0
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 5 && [lindex $words 4] in $names} {
      set power [lindex $words 3]
      if {![string is double -strict $power]} {
        error "instance power unparsed: $line"
      }
      set total [expr {$total + $power}]
      incr found
    }
  }
  if {$found != [llength $names]} {
    error "instance power report has $found of [llength $names] rows:\n$text"
  }
  return [expr {$total * 1e3}]
}

set block [ord::get_db_block]
set cell_power [design_power_mw]

# Each store takes the specification's figure in place of its view's.
# A hardened slice takes the shift power of its own run.
set overrides {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    dict set overrides [$inst getName] [dict get $macro_power $master]
  } elseif {$master eq "idm_slice"} {
    if {![info exists slice_power]} {
      set slice_report [::check::input slice_report $::env(CHECK_SLICE_REPORT)]
      lassign [::check::read_report $slice_report] sections faults
      set title {ir_drop idm_slice shift}
      if {[llength $faults] || ![dict exists $sections $title]} {
        error "$slice_report has no readable section '$title': $faults"
      }
      set row [lsearch -inline -index 1 [dict get $sections $title] level_power_mw]
      if {$row eq {}} {
        error "$slice_report has no level_power_mw"
      }
      set slice_power [lindex $row 2]
      ::check::note "each slice is a macro of its own shift power, $slice_power mW"
    }
    dict set overrides [$inst getName] $slice_power
  }
}

# The views' own power of those instances leaves the total
set view_power 0.0
if {[dict size $overrides]} {
  set view_power [instance_power_mw [dict keys $overrides]]
}
dict for {name power} $overrides {
  set_pdnsim_inst_power -inst $name -power [expr {$power * 1e-3}]
}
set added [tcl::mathop::+ 0.0 {*}[dict values $overrides]]
set level_power [expr {$cell_power - $view_power + $added}]

::check::figure cell_power_mw [expr {$cell_power - $view_power}] mW
::check::figure macros [dict size $overrides]
::check::figure macro_power_mw $added mW
::check::figure level_power_mw $level_power mW

# ------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------

# The platform leaves M8 and M9 without resistance, so the analysis
# would stop. The values are the kit's extraction rules'.
source $::env(CHECK_PLATFORM)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Without feed points the grid is fed at its block pins, which must all
# lie on one layer, the net's highest: that is how sign-off feeds it.
proc pin_layers {net} {
  set layers {}
  set shapes 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
        incr shapes
      }
    }
  }
  return [list $shapes [dict keys $layers]]
}

# The solver feeds a net at its pins, so the pins become plain wires and
# each feed point a pin box as wide as the wire under it, square.
proc feed_at_points {block net points} {
  set tech [[$block getDataBase] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq {}} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
  }
  set bpin [odb::dbBPin_create $bterm]
  set layers {}
  foreach {layer_name x y} $points {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "feed point on unknown layer $layer_name"
    }
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set width 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
          set width [expr {max($width, min([$box getDX], [$box getDY]))}]
        }
      }
    }
    if {$width == 0} {
      error "feed point ($x, $y) on $layer_name is on no wire of [$net getName]"
    }
    set half [expr {$width / 2}]
    odb::dbBox_create $bpin $layer [expr {$px - $half}] [expr {$py - $half}] [expr {$px + $half}] [expr {$py + $half}]
    dict set layers $layer_name 1
  }
  $bpin setPlacementStatus FIRM
  return [list [expr {[llength $points] / 3}] [dict keys $layers]]
}

set limit [dict get $limits $level]
foreach {name voltage} [list VDD $supply VSS 0.0] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no supply net $name"
  }
  if {[dict size $sources]} {
    if {![dict exists $sources $name]} {
      error "$::env(CHECK_SOURCES) gives no feed points of $name"
    }
    lassign [feed_at_points $block $net [dict get $sources $name]] count layers
    ::check::row_out input ${name}_sources "$count feed points on [join $layers {, }]"
  } else {
    lassign [pin_layers $net] shapes layers
    if {$shapes == 0 || [llength $layers] != 1} {
      error "$name needs block pins on one layer, has $shapes pin shapes on {$layers}"
    }
    ::check::row_out input ${name}_sources "$shapes pin shapes on [lindex $layers 0]"
  }

  set voltage_file $work_dir/$name.voltage.csv
  file delete $voltage_file
  set_pdnsim_net_voltage -net $name -voltage $voltage
  analyze_power_grid -net $name -voltage_file $voltage_file \
    -enable_em -em_outfile $work_dir/$name.current.csv

  # Worst departure from the rail's voltage over every cell pin
  set channel [open $voltage_file]
  gets $channel heading
  if {$heading ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    error "$voltage_file: unparsed heading '$heading'"
  }
  set worst 0.0
  set nodes 0
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set value [lindex $fields 5]
    if {[llength $fields] != 6 || ![string is double -strict $value]} {
      error "$voltage_file: unparsed line '$line'"
    }
    set worst [expr {max($worst, abs($value - $voltage))}]
    incr nodes
  }
  close $channel
  if {$nodes == 0} {
    error "$voltage_file holds no pin"
  }
  ::check::figure ${name}_pins $nodes
  ::check::figure ${name}_drop_mv [expr {$worst * 1e3}] mV
  ::check::limit ${name}_drop_pct [expr {100.0 * $worst / $supply}] max $limit %
}

::check::close_report

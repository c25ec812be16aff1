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

# Slow and fast corners, for stages that repair hold
proc read_corners {} {
  define_corners slow fast
  foreach lib $::env(FLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

# SDC and wire values for a linked design
proc read_constraints {{sdc {}}} {
  if {$sdc eq {}} {
    set sdc $::env(FLOW_SDC)
  }

  # The output budgets are kept as the SDC gives them, for the timing
  # against their reference pin below. Input budgets stay as given: the
  # router's timer counts them from the pin's arrival in each corner, and
  # one input budget set from a corner's arrival would apply to both
  # corners of the session (hold at the slow corner padded the symbol
  # inputs with ten buffers each in a trial).
  set ::output_budgets {}
  rename ::set_output_delay ::flow_output_delay
  proc ::set_output_delay {args} {
    lappend ::output_budgets $args
    uplevel 1 [list ::flow_output_delay {*}$args]
  }
  set failed [catch {read_sdc $sdc} message options]
  rename ::set_output_delay {}
  rename ::flow_output_delay ::set_output_delay
  if {$failed} {
    return -options $options $message
  }
  time_outputs_as_signoff

  # The flow keeps slews under a tighter limit than the libraries' 320 ps,
  # since sign-off's extraction finds more load on long nets.
  if {[info exists ::flow_max_transition]} {
    set_max_transition $::flow_max_transition [current_design]
  }

  # Wire values once a session: set again, they would replace the
  # parasitics of an extraction with estimates.
  if {![info exists ::wire_values_set]} {
    source $::env(FLOW_PLATFORM)/setRC.tcl
    set ::wire_values_set 1
  }
  flow_hook constraints
}

# The clock's early and late arrival at a pin in a scene, as {early late}
proc clock_arrival_at {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  set head "([get_name [get_clocks $clock]] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at [get_full_name $pin] in scene $scene: $text"
  }
  return [list $early $late]
}

# Sign-off's timer counts an output budget from the reference pin's own
# arrival, late for setup and early for hold, with no reconvergence
# credit, and it times one corner a session, so the reference is the
# register nearest that corner's own mean arrival. The router's timer
# takes an output's reference pin as a capturing register, which read the
# slice's outputs 29 ps and the top's 56 ps worse (run F5), and the SDC's
# helper picks one register for both corners of the flow's session, which
# at the top padded the LLR outputs with hold buffers that sign-off did not
# ask for (run T3). Each budget is set again from the clock's edge and the
# arrival at the register nearest the mean: the late one of the slow
# corner for setup, the early one of the fast corner for hold.
proc scene_reference_pin {clock scene} {
  if {[info exists ::scene_reference($clock,$scene)]} {
    return $::scene_reference($clock,$scene)
  }
  set sinks [::clock_arrival::sinks $clock]
  if {![dict exists $sinks $scene]} {
    error "no register arrivals of $clock in scene $scene"
  }
  set pins [dict get $sinks $scene]
  set mean [::clock_arrival::mean $pins]
  set ranked {}
  dict for {pin time} $pins {
    lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin]
  }
  set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  set ::scene_reference($clock,$scene) $pin
  return $pin
}

proc time_outputs_as_signoff {} {
  array unset ::scene_reference
  set scenes [lmap scene [sta::scenes] {$scene name}]
  set setup_scene [expr {"slow" in $scenes ? "slow" : [lindex $scenes 0]}]
  set hold_scene  [expr {"fast" in $scenes ? "fast" : [lindex $scenes 0]}]
  foreach budget $::output_budgets {
    set at [lsearch -exact $budget -reference_pin]
    if {$at < 0} {
      continue
    }
    set rest  [lreplace $budget $at [expr {$at + 1}]]
    set at    [lsearch -exact $rest -clock]
    set clock [lindex $rest [expr {$at + 1}]]
    set rest  [lreplace $rest $at [expr {$at + 1}]]
    set sides {}
    foreach side {-max -min} {
      set at [lsearch -exact $rest $side]
      if {$at >= 0} {
        lappend sides $side
        set rest [lreplace $rest $at $at]
      }
    }
    if {[llength $rest] != 2} {
      error "output budget not understood: $budget"
    }
    lassign $rest delay ports
    if {$sides eq {}} {
      set sides {-max -min}
    }
    foreach side $sides {
      if {$side eq "-max"} {
        set pin [scene_reference_pin $clock $setup_scene]
        set latency [lindex [clock_arrival_at $pin $clock $setup_scene] 1]
      } else {
        set pin [scene_reference_pin $clock $hold_scene]
        set latency [lindex [clock_arrival_at $pin $clock $hold_scene] 0]
      }
      ::set_output_delay -clock $clock $side [expr {$delay - $latency}] $ports
    }
  }
}

# Hold repair in the functional mode. Where the level asks for it, the
# output ports are left out: their budgets end at a register of the
# level's own tree, and the repair padded them with buffers that
# sign-off's hold does not ask for (see idm_top.tcl).
proc repair_func_hold {margin} {
  set skip [expr {[info exists ::hold_repair_skips_outputs] && $::hold_repair_skips_outputs}]
  if {$skip} {
    set_false_path -hold -to [all_outputs]
  }
  repair_timing -hold -hold_margin $margin
  if {$skip} {
    unset_path_exceptions -hold -to [all_outputs]
  }
}

# Shift-mode hold on the chains. Functional ends are left to mode func,
# whose repair has already run: here they would be padded against the
# shift constraints and cost setup in func.
proc repair_shift_hold {margin parasitics} {
  read_constraints $::env(FLOW_SHIFT_SDC)
  estimate_parasitics $parasitics
  read_constraints $::env(FLOW_SHIFT_SDC)
  set functional {}
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ne "SI"} {
      lappend functional $pin
    }
  }
  set_false_path -hold -to $functional
  set_false_path -hold -to [all_outputs]
  repair_timing -hold -hold_margin $margin
  unset_path_exceptions -hold -to $functional
  unset_path_exceptions -hold -to [all_outputs]
  read_constraints
  estimate_parasitics $parasitics
  read_constraints
}

# scan_en is held in every mode, so repair would pass its net by. Its
# slew and fanout still count, so its tree is repaired with the hold
# lifted, then the constraints are read again.
proc repair_scan_enable {} {
  unset_case_analysis [get_ports $::scan_enable_port]
  repair_design
  read_constraints
}

# Extracted parasitics reach the timer through a SPEF file, as at
# sign-off. Extraction refuses a layout with shorts or opens; such a
# layout is still written and judged, timed by the hook 'unextracted'
# where there is one, else on its global routes.
proc extract_or_estimate {{spef {}}} {
  if {[catch {extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules} message]} {
    puts "extraction refused: $message"
    if {![flow_hook unextracted]} {
      puts "timing from the global routes"
      estimate_parasitics -global_routing
    }
    return 0
  }
  set keep [expr {$spef ne {}}]
  if {!$keep} {
    set spef $::build_dir/timing.spef
  }
  write_spef $spef
  read_spef $spef
  if {!$keep} {
    file delete $spef
  }
  return 1
}

# Tool-specific steps, kept apart from the flow: FLOW_HOOKS names a
# folder whose NAME.tcl, where present, is sourced at the hook NAME.
proc flow_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne {}} {
    set file [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $file]} {
      puts "hook $name: $file"
      uplevel #0 [list source $file]
      return 1
    }
  }
  return 0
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

# SLVT share of the standard cells with a timing model, as the project's
# cell report counts it: taps, fillers and blocks are left out.
proc slvt_share_pct {} {
  set masters [dict create]
  foreach inst [[block] getInsts] {
    dict incr masters [[$inst getMaster] getName]
  }
  set counted 0
  set slvt 0
  dict for {name count} $masters {
    set master [[ord::get_db] findMaster $name]
    if {[$master isBlock] || [$master isFiller] || $name in $::physical_cells
        || ![llength [get_lib_cells -quiet */$name]]} {
      continue
    }
    incr counted $count
    if {[string match $::slvt_cells $name]} {
      incr slvt $count
    }
  }
  if {$counted == 0} {
    error "no standard cell to count for the Vt budget"
  }
  return [expr {100.0 * $slvt / $counted}]
}

# The stage stops before its checkpoint when repairs took the SLVT share
# over the level's budget, which is held well below the specification's cap.
proc check_vt_budget {stage} {
  if {![info exists ::slvt_budget]} {
    return {}
  }
  set share [slvt_share_pct]
  puts [format "SLVT share after %s: %.1f%% (budget %.1f%%)" $stage $share $::slvt_budget]
  if {$share > $::slvt_budget} {
    error [format "SLVT share %.1f%% after %s is over the budget of %.1f%%" $share $stage $::slvt_budget]
  }
  return [dict create slvt_pct $share]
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

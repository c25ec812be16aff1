# ------------------------------------------------------------------
# model_compare.tcl : port timing of a level or of its model
# ------------------------------------------------------------------

set side   $::env(COMPARE_SIDE)
set level  $::env(COMPARE_LEVEL)
set corner $::env(COMPARE_CORNER)
if {$side ni {level model}} {
  error "COMPARE_SIDE must be level or model, not '$side'"
}

proc need {file} {
  if {$file eq {} || ![file readable $file]} {
    error "missing input '$file'"
  }
  return $file
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

# The level side is the routed netlist with its SPEF. The model side is
# the model alone, placed in a wrapper with the level's ports.
if {$side eq "level"} {
  foreach lib $::env(COMPARE_LIBS) {
    read_liberty [need $lib]
  }
  read_verilog [need $::env(COMPARE_NETLIST)]
  link_design $level
  read_spef [need $::env(COMPARE_SPEF)]
} else {
  read_liberty [need $::env(COMPARE_MODEL)]
  read_verilog [need $::env(COMPARE_WRAPPER)]
  link_design ${level}_wrapper
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The views' own SDC, with every data port at zero delay to each clock.
# Uncertainty is dropped, since the model holds none. The clocks are
# asynchronous, so each port is measured against each clock alone.
set ::clock_tree_built 1
read_sdc [need $::env(COMPARE_SDC)]
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {[llength $clocks] > 1} {
  set groups {}
  foreach clock $clocks {
    lappend groups -group [get_clocks $clock]
  }
  set_clock_groups -asynchronous {*}$groups
}
set clock_ports [lmap clock $clocks {get_full_name [lindex [get_property [get_clocks $clock] sources] 0]}]
set inputs [lsort [lmap port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set name
}]]
set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]
foreach clock $clocks {
  set_input_delay 0 -clock $clock -add_delay [get_ports $inputs]
  set_output_delay 0 -clock $clock -add_delay [get_ports $outputs]
}

# ------------------------------------------------------------------
# Port figures
# ------------------------------------------------------------------

# With zero port delays and no uncertainty, the slacks give the figures
# that a model holds: an input's setup and hold requirements at the pin,
# an output's latest and earliest clock-to-output time.
#   input  setup = period - setup slack,  hold = - hold slack
#   output max   = period - setup slack,  min  = hold slack
set out [open $::env(COMPARE_OUT) w]
puts $out "# side $side level $level corner $corner"
puts $out "# kind port clock figure_ps"

proc worst {paths check_kind} {
  foreach end $paths {
    if {$check_kind eq "check" && ![$end is_check]} continue
    if {$check_kind eq "output" && ![$end is_output_delay]} continue
    return $end
  }
  return {}
}

set counted 0
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  foreach port $inputs {
    foreach {delay kind} {max setup min hold} {
      set paths [find_timing_paths -from [get_ports $port] -path_delay $delay \
        -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
      set end [worst $paths check]
      if {$end eq {} || [get_name [$end target_clk]] ne $clock} continue
      set slack [get_property $end slack]
      set figure [expr {$kind eq "setup" ? $period - $slack : -$slack}]
      puts $out [format "input_%s %s %s %.2f" $kind $port $clock $figure]
      incr counted
    }
  }
  foreach port $outputs {
    foreach {delay kind} {max max min min} {
      set paths [find_timing_paths -to [get_ports $port] -path_delay $delay \
        -group_path_count 20 -endpoint_path_count 20 -sort_by_slack]
      set end {}
      foreach candidate $paths {
        if {![$candidate is_output_delay]} continue
        if {[get_name [$candidate target_clk]] ne $clock} continue
        set start [get_property $candidate startpoint]
        if {[get_full_name $start] in $inputs} continue
        set end $candidate
        break
      }
      if {$end eq {}} continue
      set slack [get_property $end slack]
      set figure [expr {$kind eq "max" ? $period - $slack : $slack}]
      puts $out [format "output_%s %s %s %.2f" $kind $port $clock $figure]
      incr counted
    }
  }
}
puts $out "# figures $counted"
close $out
puts "model_compare $side $level $corner: $counted figures"

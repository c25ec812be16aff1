# ------------------------------------------------------------------
# boundary_clock.tcl : clock arrival and skew at the slice boundary
# ------------------------------------------------------------------

# Run alone on the slice (CHECK_VIEW slice), or sourced by
# flat_timing.tcl in mode func once the top is timed (model, flat).

source [file join [file dirname [info script]] check_report.tcl]

set view        $::env(CHECK_VIEW)
set corner      $::env(CHECK_CORNER)
set skew_limit  30.0

# ------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------

# Rising clock arrival at a pin, midway between early and late, in ps.
# The pin's own arrival properties are read: the worst path of a
# vertex can carry an exception's tag, whose arrival counts from
# another edge.
proc clock_arrival {pin} {
  sta::worst_slack -max
  set times {}
  foreach property {arrival_min_rise arrival_max_rise} {
    set time [get_property $pin $property]
    if {$time eq {} || ![string is double -strict $time]} {
      return {}
    }
    lappend times $time
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# min mean max count of the clock pins' arrivals
proc arrival_spread {pins} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin]
    if {$time eq {}} {
      error "no clock reaches [get_full_name $pin]"
    }
    lappend times $time
  }
  if {![llength $times]} {
    error "no registers to measure"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [llength $times]]
}

# Clock pins of the edge-triggered registers below a prefix. Stores
# are left out: they hang on a leaf of the register tree.
proc register_clock_pins {prefix} {
  set found {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {$prefix ne {} && [string first $prefix $name] != 0} {
      continue
    }
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
      continue
    }
    lappend found $pin
  }
  return $found
}

# Top registers that drive slice inputs or take slice outputs
proc top_boundary_registers {slices} {
  set inputs {}
  set outputs {}
  foreach slice $slices {
    foreach pin [get_pins $slice/*] {
      if {[get_full_name $pin] eq "$slice/clk"} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
  }
  set cells [concat \
    [get_fanin -to $inputs -flat -startpoints_only -only_cells] \
    [get_fanout -from $outputs -flat -endpoints_only -only_cells]]
  set names {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[string first / $name] < 0} {
      dict set names $name 1
    }
  }
  set found {}
  foreach pin [register_clock_pins {}] {
    if {[dict exists $names [get_full_name [$pin instance]]]} {
      lappend found $pin
    }
  }
  return $found
}

proc spread_row {name spread} {
  lassign $spread least mean most count
  ::check::row_out row $name [format %.2f $least] [format %.2f $mean] [format %.2f $most] $count
}

# rows of a section in an earlier part, by their first word
proc part_rows {file title} {
  lassign [::check::read_report [::check::input part $file]] sections faults
  if {[llength $faults] || ![dict exists $sections $title]} {
    error "$file has no readable section '$title': $faults"
  }
  set rows {}
  foreach row [dict get $sections $title] {
    if {[lindex $row 0] eq "row"} {
      dict set rows [lindex $row 1] [lrange $row 2 end]
    }
  }
  return $rows
}

# ------------------------------------------------------------------
# Measurement by view
# ------------------------------------------------------------------

if {$view eq "slice"} {
  # No clock latency at the slice's clk port, so the register arrivals
  # are the slice's own insertion from its pin.
  ::check::open_report $::env(CHECK_REPORT) "boundary_clock $corner slice"

  foreach lib [::check::inputs libraries $::env(CHECK_LIBS)] {
    read_liberty $lib
  }
  read_verilog [::check::input slice_netlist $::env(CHECK_SLICE_NETLIST)]
  link_design idm_slice
  read_spef [::check::input slice_spef $::env(CHECK_SLICE_SPEF)]
  set ::clock_tree_built 1
  read_sdc [::check::input sdc $::env(CHECK_SDC)]
  set_propagated_clock [all_clocks]

  ::check::row_out row register_set min_ps mean_ps max_ps registers
  spread_row slice_insertion [arrival_spread [register_clock_pins {}]]
  ::check::close_report

} elseif {$view eq "model"} {
  # The top's tree to each slice pin, through the slice models
  ::check::open_report $::env(CHECK_CLOCK_REPORT) "boundary_clock $corner model"
  ::check::row_out row pin arrival_ps
  foreach slice $slices {
    set time [clock_arrival [get_pins $slice/clk]]
    if {$time eq {}} {
      error "no clock reaches $slice/clk"
    }
    ::check::row_out row $slice/clk [format %.2f $time]
  }
  ::check::row_out row register_set min_ps mean_ps max_ps registers
  spread_row top_boundary [arrival_spread [top_boundary_registers $slices]]
  ::check::close_report

} else {
  ::check::open_report $::env(CHECK_CLOCK_REPORT) "boundary_clock $corner flat"

  set model_rows [part_rows $::env(CHECK_CLOCK_MODEL_REPORT) [list boundary_clock $corner model]]
  set slice_rows [part_rows $::env(CHECK_CLOCK_SLICE_REPORT) [list boundary_clock $corner slice]]
  lassign [dict get $slice_rows slice_insertion] insertion_min insertion_mean insertion_max

  # The top's tree to each slice pin (model session), the slice's own
  # insertion (slice session), their sum, and the flat mean arrival.
  ::check::row_out row slice pin_ps insertion_min_ps insertion_mean_ps insertion_max_ps \
    total_mean_ps flat_min_ps flat_mean_ps flat_max_ps
  set means {}
  foreach slice $slices {
    if {![dict exists $model_rows $slice/clk]} {
      error "model part has no arrival at $slice/clk"
    }
    set pin_time [lindex [dict get $model_rows $slice/clk] 0]
    lassign [arrival_spread [register_clock_pins $slice/]] least mean most
    dict set means $slice $mean
    ::check::row_out row $slice [format %.2f $pin_time] $insertion_min $insertion_mean $insertion_max \
      [format %.2f [expr {$pin_time + $insertion_mean}]] \
      [format %.2f $least] [format %.2f $mean] [format %.2f $most]
  }

  ::check::row_out row register_set min_ps mean_ps max_ps registers
  set top_spread [arrival_spread [top_boundary_registers $slices]]
  spread_row top_boundary $top_spread
  dict set means top_boundary [lindex $top_spread 1]

  # Spread of the mean register arrivals on either side of the boundary
  set values [dict values $means]
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  ::check::limit boundary_mean_spread_ps $spread max $skew_limit ps
  ::check::note "the $skew_limit ps limit on the spread is the project's own"
  ::check::close_report
}

# ------------------------------------------------------------------
# flat_timing.tcl : top timed flat with its slices, or with models
# ------------------------------------------------------------------

source [file join [file dirname [info script]] check_report.tcl]

set view       $::env(CHECK_VIEW)
set mode       $::env(CHECK_MODE)
set corner     $::env(CHECK_CORNER)
set path_count 10
if {$view ni {flat model}} {
  error "CHECK_VIEW must be flat or model, not '$view'"
}

::check::open_report $::env(CHECK_REPORT) "flat_timing $mode $corner $view"

# ------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------

foreach lib [::check::inputs libraries $::env(CHECK_LIBS)] {
  read_liberty $lib
}

# The flat view reads the slice's netlist, so idm_slice links as a
# module. The model view reads its timing model as a cell instead.
if {$view eq "flat"} {
  read_verilog [::check::input slice_netlist $::env(CHECK_SLICE_NETLIST)]
} else {
  read_liberty [::check::input slice_model $::env(CHECK_SLICE_MODEL)]
}
read_verilog [::check::input top_netlist $::env(CHECK_TOP_NETLIST)]
link_design idm_top

set slices [lsort [lmap cell [get_cells -filter "ref_name == idm_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 4} {
  error "expected four idm_slice instances, found [llength $slices]"
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

read_spef [::check::input top_spef $::env(CHECK_TOP_SPEF)]
if {$view eq "flat"} {
  set slice_spef [::check::input slice_spef $::env(CHECK_SLICE_SPEF)]
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the top's own
# registers, as sign-off reads them with the slices as timing models. In
# the flat view the SDC's helper would take the slices' 36,672 registers
# into that mean as well, and move every budget of the block's ports
# (an LLR output read 14 ps worse than in the model view, run REL). Once
# the helper is sourced, its register latencies leave the slices' out.
proc flat_top_latencies {args} {
  set found [uplevel 1 [list ::clock_arrival::all_latencies {*}$args]]
  set kept {}
  dict for {clock pins} $found {
    dict for {pin corners} $pins {
      set name [get_full_name $pin]
      set inside 0
      foreach slice $::slices {
        if {[string first "$slice/" $name] == 0} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        dict set kept $clock $pin $corners
      }
    }
  }
  return $kept
}

if {$view eq "flat"} {
  rename ::source ::flat_source
  proc ::source {args} {
    set result [uplevel 1 [list ::flat_source {*}$args]]
    if {[file tail [lindex $args end]] eq "sdc.tcl" && [info procs ::clock_arrival::latencies] ne {}} {
      catch {rename ::clock_arrival::all_latencies {}}
      rename ::clock_arrival::latencies ::clock_arrival::all_latencies
      interp alias {} ::clock_arrival::latencies {} ::flat_top_latencies
    }
    return $result
  }
}

set ::clock_tree_built 1
read_sdc [::check::input sdc $::env(CHECK_SDC)]
set_propagated_clock [all_clocks]

if {$view eq "flat"} {
  if {[info commands ::clock_arrival::all_latencies] eq {}} {
    error "the SDC's clock arrival helper was not found, so the port budgets count from the slices' registers too"
  }
  rename ::source {}
  rename ::flat_source ::source
}

# ------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------

# Drivers without loads and a few multi-output adder pins are left
# unannotated by the reader, so a small count is normal. A count above
# half a percent of the nets means a SPEF that does not fit the netlist.
with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  error "annotation report unparsed: $text"
}
set nets [llength [get_nets -hierarchical *]]
::check::figure nets $nets
::check::figure unannotated_drivers $unannotated
::check::limit unannotated_pct [expr {100.0 * $unannotated / $nets}] max 0.5 %

# ------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------

# Slice pins on the level boundary, the clock aside. In the flat view
# they are hierarchical pins.
set boundary {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    if {[get_full_name $pin] ne "$slice/clk"} {
      lappend boundary $pin
    }
  }
}
::check::figure boundary_pins [llength $boundary]

# Slack, startpoint and endpoint of the worst paths. A later search
# frees the path ends, so only names and numbers are kept.
proc worst_paths {delay through count} {
  set options [list -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  if {$through ne {}} {
    lappend options -through $through
  }
  set found {}
  foreach path_end [find_timing_paths {*}$options] {
    lappend found [list [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
  return [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]]
}

proc path_row {kind path} {
  lassign $path slack start end
  ::check::row_out path $kind [format %.2f $slack] $start $end
}

set figures {}
foreach {check delay} {setup max hold min} {
  set all [worst_paths $delay {} 1]
  set crossing [worst_paths $delay $boundary $path_count]
  if {![llength $all] || ![llength $crossing]} {
    error "no constrained $check path found"
  }
  set worst [lindex $all 0 0]
  set boundary_worst [lindex $crossing 0 0]
  dict set figures ${check}_wns_ps $worst
  dict set figures boundary_${check}_wns_ps $boundary_worst

  ::check::limit ${check}_wns_ps $worst min 0.0 ps
  path_row $check [lindex $all 0]
  ::check::limit boundary_${check}_wns_ps $boundary_worst min 0.0 ps
  foreach path $crossing {
    path_row boundary_$check $path
  }
}

# ------------------------------------------------------------------
# Against the slice models
# ------------------------------------------------------------------

# The model session of the same mode and corner runs first. Its figures
# are set beside the flat ones; a negative difference means the models
# are optimistic.
if {$view eq "flat"} {
  set model_report $::env(CHECK_MODEL_REPORT)
  lassign [::check::read_report [::check::input model_report $model_report]] sections faults
  set title [list flat_timing $mode $corner model]
  if {[llength $faults] || ![dict exists $sections $title]} {
    error "model report $model_report unreadable: $faults"
  }
  set model {}
  foreach row [dict get $sections $title] {
    if {[lindex $row 0] eq "limit"} {
      dict set model [lindex $row 1] [lindex $row 2]
    }
  }
  ::check::row_out row figure flat_ps model_ps flat-model_ps
  dict for {name value} $figures {
    if {![dict exists $model $name]} {
      error "model report has no $name"
    }
    set other [dict get $model $name]
    ::check::row_out row $name [format %.2f $value] [format %.2f $other] [format %.2f [expr {$value - $other}]]
  }
}

::check::close_report

# ------------------------------------------------------------------
# Clock at the boundary
# ------------------------------------------------------------------

if {$mode eq "func" && [info exists ::env(CHECK_CLOCK_REPORT)]} {
  source [file join [file dirname [info script]] boundary_clock.tcl]
}

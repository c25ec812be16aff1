# ------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# ------------------------------------------------------------------
set level [lindex $argv 0]
set style [lindex $argv 1]
if {$level ni {idm_slice idm_top} || $style ni {flat units}} {
  error "synth.tcl: expected a level (idm_slice, idm_top) and a style (flat, units), got '$argv'"
}
set out $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------
# Standard cells come first, because the first library sets the time
# unit (ps) that the constraints are written in.
foreach file $::env(SYNTH_LIBERTY) {
  read_liberty $file
}
foreach file $::env(SYNTH_MACRO_LIBERTY) {
  read_liberty $file
}
foreach file $::env(SYNTH_LEF) {
  read_lef $file
}

# Flops with a scan twin only
# DFFHQN and DFFLQN are swapped to SDFH and SDFL after the floorplan.
# DFFHQx4, DFFLQx4 and the set/reset flop have no twin.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* SDFH* SDFL*}

# ------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------
# Constant and duplicate registers stay, so that every register of the
# RTL has its flop for the register-level checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------
set package rtl/idm_pkg.sv
set sources [list $package]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ne $package} {
    lappend sources $file
  }
}

set boxes {}
if {$level eq "idm_top"} {
  set boxes {idm_slice}
}

# Units
# The netlist is built flat, because the constraints name registers by
# their flat names. A second run in the style "units" keeps every module
# that the level's own module instantiates, only to count cells by unit.
set modules {}
foreach file $sources {
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach {match name} [regexp -all -inline {(?:^|\n)\s*module\s+(\w+)} $text] {
    lappend modules $name
  }
  if {$file eq "rtl/$level.sv"} {
    regsub -all {/\*.*?\*/} $text {} top_text
    regsub -all {//[^\n]*} $top_text {} top_text
  }
}
set units {}
set pattern {(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(}
foreach {match master instance} [regexp -all -inline $pattern $top_text] {
  if {$master in $modules && $master ne $level && $master ni $boxes && $master ni $units} {
    lappend units $master
  }
}
puts "synth.tcl: units of $level: [lsort $units]"
if {$style eq "units" && [llength $units] > 0} {
  set_keep_hierarchy $units
}

set read_options [list -top $level]
foreach box $boxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources

# ------------------------------------------------------------------
# Constraints and build
# ------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Vt mix
# SLVT is priced at 0.1 over its RVT twin instead of 0.04. The slice
# then comes out at about 20% SLVT instead of 28%, which leaves room
# under the 28% cap for timing repair in layout, at no loss of slack.
set_layout_estimate -figures {leak_price 0.1}

# Stages for the equivalence check
# The flat run writes the design at its inner stages into stages/ beside
# the netlist, as hints for eqcheck. They leave the netlist as it is.
set build_options {}
if {$style eq "flat"} {
  file delete -force $out/stages
  lappend build_options -stages $out/stages
}
synthesize {*}$build_options

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------
if {$style eq "units"} {
  write_netlist -flat -paths $out/units.v
  report_results > $out/units_results.rpt
  report_cell_usage > $out/cells_by_unit.rpt
} else {
  write_netlist $out/$level.v
  report_results > $out/results.rpt
  report_cell_usage > $out/cells.rpt
  report_estimate > $out/estimate.rpt
  report_self_check > $out/self_check.rpt
}

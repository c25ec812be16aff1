# ------------------------------------------------------------------
# eco_paths.tcl : slack of the paths that the ECOs touch
# ------------------------------------------------------------------

# One level at one corner, on a routed netlist and its parasitics (the
# sign-off's extraction where given), with the level's functional SDC.
# The report holds the worst setup or hold slack at the patched ends and
# the worst path into them. Every input must exist.

proc need {file} {
  if {$file eq {} || ![file readable $file]} {
    error "missing input '$file'"
  }
  return $file
}

set level  $::env(PATHS_LEVEL)
set corner $::env(PATHS_CORNER)
set kind   [expr {$corner eq "FF" ? "min" : "max"}]

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

foreach lib $::env(PATHS_LIBS) {
  read_liberty [need $lib]
}
read_verilog [need $::env(PATHS_NETLIST)]
link_design $level
read_spef [need $::env(PATHS_SPEF)]
set ::clock_tree_built 1
read_sdc [need $::env(PATHS_SDC)]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Patched ends
# ------------------------------------------------------------------

# slice: every bit of the demapper's output register, and bit 0 of each
# lane apart; top: bits 0 and 1 of PRDATA (ECO 1), and the clk side of
# the two transfers (ECO 2)
if {$level eq "idm_slice"} {
  set groups [dict create lane_bit0 {} register {}]
  for {set bit 0} {$bit < 160} {incr bit} {
    set pin [get_pins -quiet "u_demap.llr_word\\\[$bit\\\]\$_DFF_P_/D"]
    if {[llength $pin] != 1} {
      error "no register pin for LLR bit $bit"
    }
    dict lappend groups register $pin
    if {$bit % 5 == 0} {
      dict lappend groups lane_bit0 $pin
    }
  }
} else {
  set groups [dict create prdata {}]
  foreach bit {0 1} {
    set pin [get_pins -quiet "u_apb_regs.apb_prdata\\\[$bit\\\]\$_*/D"]
    if {[llength $pin] != 1} {
      error "no register pin for PRDATA bit $bit"
    }
    dict lappend groups prdata $pin
  }
  dict set groups transfers {}
  set names {cfg_ack sts_req}
  for {set bit 0} {$bit < 5} {incr bit} {
    lappend names "sts_data\\\[$bit\\\]" "sts_collect\\\[$bit\\\]"
  }
  foreach name $names {
    set pin [get_pins -quiet "u_apb_regs.$name\$_*/D"]
    if {[llength $pin] != 1} {
      error "no register pin for $name"
    }
    dict lappend groups transfers $pin
  }
}

set out [open $::env(PATHS_REPORT) w]
dict for {name pins} $groups {
  set worst {}
  set worst_pin {}
  foreach pin $pins {
    set slack [get_property $pin slack_$kind]
    if {![string is double -strict $slack]} {
      error "[get_full_name $pin] has no $kind slack"
    }
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
      set worst_pin $pin
    }
  }
  puts $out [format "eco_paths %s %s %s %s %.2f ps at %s" $level $corner $kind $name $worst [get_full_name $worst_pin]]
}
close $out
report_checks -path_delay $kind -to [concat {*}[dict values $groups]] -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 2 >> $::env(PATHS_REPORT)

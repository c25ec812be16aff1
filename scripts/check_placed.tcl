# ------------------------------------------------------------------
# check_placed.tcl : legal placement and connected supplies
# ------------------------------------------------------------------

set level    $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)

read_lef $::env(CHECK_TECH_LEF)
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# ------------------------------------------------------------------
# Macros inside the core, on the placement grid, apart
# ------------------------------------------------------------------
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    fail "[$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [lindex $first 0] [lindex $second 0]] >= 0} {
      continue
    }
    lassign $first - ax0 ay0 ax1 ay1
    lassign $second - bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      fail "[lindex $first 0] overlaps [lindex $second 0]"
    }
  }
}
puts "macros checked: [llength $macros]"

# ------------------------------------------------------------------
# Standard cells legal
# ------------------------------------------------------------------
if {[catch {check_placement} message]} {
  fail "illegal placement: $message"
}

# ------------------------------------------------------------------
# Every supply pin on a supply net
# ------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "[expr {$open_supplies - 10}] more supply pins not connected"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] == 0} {
    fail "supply net [$net getName] has no grid"
  }
}

if {$failures > 0} {
  puts "check_placed $level: $failures failures"
  exit 1
}
puts "check_placed $level: pass"

# ------------------------------------------------------------------
# stitch.tcl : scan chains ordered by placement
# ------------------------------------------------------------------

# Sourced by the placement stage after global placement, with the design
# loaded. SDFH has QN only, so every flop's SI takes the previous flop's
# QN and the data inverts at each stage of a chain. The patterns account
# for the inversion.

# ------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------

proc scan_flops {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# The port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      return none
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return none
    }
  }
  return none
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on port $name"
  }
  return [$bterm getNet]
}

# Synchronizer first stages must not end a chain: the capture at
# scan_out would then sample a stage that settles from another domain.
proc ends_badly {inst} {
  return [string match *stage1* [$inst getName]]
}

# ------------------------------------------------------------------
# Chain check
# ------------------------------------------------------------------

# The lockup latch that a chain net feeds, if any
proc lockup_on {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match scan_lockup_* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# Walks chain from scan_in to scan_out and returns its flops in order.
# Fails on a fork, a loop, a break or a bad last flop.
proc trace_chain {index} {
  set net [port_net "scan_in\[$index\]"]
  set chain {}
  set seen [dict create]
  while 1 {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] > 1} {
      error "chain $index forks at net [$net getName]"
    }
    if {[llength $next] == 0} {
      set latch [lockup_on $net]
      if {$latch eq {}} {
        break
      }
      set net [[$latch findITerm Q] getNet]
      continue
    }
    set inst [lindex $next 0]
    if {[dict exists $seen [$inst getName]]} {
      error "chain $index loops at [$inst getName]"
    }
    dict set seen [$inst getName] 1
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chain $index breaks at [$inst getName]"
    }
  }
  if {[llength $chain] == 0} {
    error "chain $index holds no flop"
  }
  set out_net [port_net "scan_out\[$index\]"]
  set reached [expr {$net eq $out_net}]
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$cell getMaster] getName]]} {
      set output [$cell findITerm Y]
      if {[$output getNet] eq $out_net} {
        set reached 1
      }
    }
  }
  if {!$reached} {
    error "chain $index does not reach scan_out\[$index\]"
  }
  if {[ends_badly [lindex $chain end]]} {
    error "chain $index ends on synchronizer stage [[lindex $chain end] getName]"
  }
  return $chain
}

# Every chain traced, every scan flop in exactly one chain
proc check_chains {count} {
  set chains {}
  set members 0
  for {set index 0} {$index < $count} {incr index} {
    set chain [trace_chain $index]
    lappend chains $chain
    incr members [llength $chain]
  }
  set flops [llength [scan_flops]]
  if {$members != $flops} {
    error "chains hold $members flops of $flops"
  }
  return $chains
}

# ------------------------------------------------------------------
# Order
# ------------------------------------------------------------------

set chain_count $scan_chains
set flops [scan_flops]
if {[llength $flops] < $chain_count} {
  error "[llength $flops] scan flops for $chain_count chains"
}

# The edge nearest the scan ports sets the axes: strips run away from it
# and every strip starts and ends on it.
set core [[block] getCoreArea]
set port_x 0.0
set port_y 0.0
set port_positions {}
for {set index 0} {$index < $chain_count} {incr index} {
  set x 0.0
  set y 0.0
  foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    set box [[[block] findBTerm $name] getBBox]
    set x [expr {$x + [$box xCenter] / 2.0}]
    set y [expr {$y + [$box yCenter] / 2.0}]
  }
  lappend port_positions [list $x $y]
  set port_x [expr {$port_x + $x / $chain_count}]
  set port_y [expr {$port_y + $y / $chain_count}]
}
set edges [list \
  south [expr {$port_y - [$core yMin]}] north [expr {[$core yMax] - $port_y}] \
  west  [expr {$port_x - [$core xMin]}] east  [expr {[$core xMax] - $port_x}]]
set port_edge south
set nearest inf
foreach {edge distance} $edges {
  if {$distance < $nearest} {
    set port_edge $edge
    set nearest $distance
  }
}
# across: position along the port edge, along: distance from it
set across [expr {$port_edge in {south north} ? 0 : 1}]
set outward [expr {$port_edge in {south west} ? "-increasing" : "-decreasing"}]
set inward  [expr {$port_edge in {south west} ? "-decreasing" : "-increasing"}]

# Flops by clock domain, each in its own strips
set domains [dict create]
foreach inst $flops {
  set box [$inst getBBox]
  set clock [clock_root [$inst findITerm CLK]]
  dict lappend domains $clock [list [$box xCenter] [$box yCenter] $inst]
}

# Balanced lengths of the level's chains, longest first
set total [llength $flops]
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend lengths [expr {$total / $chain_count + ($index < $total % $chain_count)}]
}
set length_avg [expr {double($total) / $chain_count}]

# Each strip goes out from the port edge on its near half and back on its
# far half, so the strips of a clock join end to end into one run.
set runs [dict create]
foreach clock [dict keys $domains] {
  set members [lsort -real -index $across [dict get $domains $clock]]
  set count [llength $members]
  set strips [expr {max(1, round($count / $length_avg))}]
  set start 0
  set run {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set size [expr {$count / $strips + ($strip < $count % $strips)}]
    set group [lrange $members $start [expr {$start + $size - 1}]]
    incr start $size
    set half [expr {($size + 1) / 2}]
    set out  [lrange $group 0 [expr {$half - 1}]]
    set back [lrange $group $half end]
    foreach item [concat [lsort -real $outward -index [expr {1 - $across}] $out] \
                         [lsort -real $inward -index [expr {1 - $across}] $back]] {
      lassign $item x y inst
      lappend run [list $inst $clock [lindex $item $across] $x $y]
    }
  }
  dict set runs $clock $run
}

# The largest clock forms the sequence. A smaller clock that fits in a
# chain goes into the middle of the nearest chain, so that both chain ends
# stay on the main clock with the scan ports and no port path crosses.
set main_clock {}
dict for {clock run} $runs {
  if {$main_clock eq {} || [llength $run] > [llength [dict get $runs $main_clock]]} {
    set main_clock $clock
  }
}
set sequence [dict get $runs $main_clock]
set starts {}
set position 0
foreach length $lengths {
  lappend starts $position
  incr position $length
}
set inserts {}
set chains_taken {}
set tail {}
foreach clock [lsort [dict keys $runs]] {
  if {$clock eq $main_clock} {
    continue
  }
  set run [dict get $runs $clock]
  set count [llength $run]
  if {$count > [lindex $lengths end] - 2} {
    set tail [concat $tail $run]
    continue
  }
  set run_x 0.0
  set run_y 0.0
  foreach item $run {
    set run_x [expr {$run_x + [lindex $item 3] / $count}]
    set run_y [expr {$run_y + [lindex $item 4] / $count}]
  }
  set best {}
  set best_distance inf
  foreach first $starts length $lengths chain [lsearch -all $lengths *] {
    if {$chain in $chains_taken} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach item [lrange $sequence $first [expr {$first + $length - 1}]] {
      set x [expr {$x + [lindex $item 3] / $length}]
      set y [expr {$y + [lindex $item 4] / $length}]
    }
    set distance [expr {abs($x - $run_x) + abs($y - $run_y)}]
    if {$distance < $best_distance} {
      set best $chain
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    set tail [concat $tail $run]
    continue
  }
  lappend chains_taken $best
  set at [expr {[lindex $starts $best] + ([lindex $lengths $best] - $count) / 2}]
  lappend inserts [list $at $run]
}
foreach insert [lsort -integer -index 0 $inserts] {
  lassign $insert at run
  set sequence [concat [lrange $sequence 0 [expr {$at - 1}]] $run [lrange $sequence $at end]]
}
set sequence [concat $sequence $tail]

# Where the sequence changes clock, the old clock's exit register nearest
# the new clock's first flop moves in just ahead of it. The crossing
# constraints bound the exit's path into the other clock, so the shift
# step is not timed as a near-coincident edge pair before the lockup
# latch is in.
if {![info exists scan_clock_exits]} {
  set scan_clock_exits {}
}
set exits_used {}
for {set index 1} {$index < [llength $sequence]} {incr index} {
  set clock [lindex $sequence $index 1]
  set old_clock [lindex $sequence [expr {$index - 1}] 1]
  if {$clock eq $old_clock} {
    continue
  }
  lassign [lindex $sequence $index] - - - next_x next_y
  set best {}
  set best_distance inf
  set other 0
  foreach item $sequence {
    lassign $item inst other_clock - x y
    if {$other_clock eq $old_clock && $inst ni $exits_used} {
      foreach pattern $scan_clock_exits {
        if {[string match $pattern [$inst getName]]} {
          set distance [expr {abs($x - $next_x) + abs($y - $next_y)}]
          if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
          }
        }
      }
    }
    incr other
  }
  if {$best eq {}} {
    continue
  }
  set item [lindex $sequence $best]
  set sequence [lreplace $sequence $best $best]
  if {$best < $index} {
    incr index -1
  }
  set sequence [linsert $sequence $index $item]
  incr index
  lappend exits_used [lindex $item 0]
}

# Cut into chains; a synchronizer stage at the end of a chain trades
# places with the nearest earlier flop that may end one.
set pieces {}
set start 0
foreach length $lengths {
  set piece [lrange $sequence $start [expr {$start + $length - 1}]]
  incr start $length
  set last [expr {[llength $piece] - 1}]
  set spare $last
  while {$spare >= 0 && [ends_badly [lindex $piece $spare 0]]} {
    incr spare -1
  }
  if {$spare < 0} {
    error "a chain holds synchronizer first stages only"
  }
  if {$spare != $last} {
    set item [lindex $piece $spare]
    set piece [linsert [lreplace $piece $spare $spare] end $item]
  }
  set centre 0.0
  foreach item $piece {
    set centre [expr {$centre + [lindex $item 2]}]
  }
  lappend pieces [list [expr {$centre / [llength $piece]}] $piece]
}

# Chains go to the ports in the same order along the edge
set ports {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend ports [list [lindex $port_positions $index $across] $index]
}
set ports  [lsort -real -index 0 $ports]
set pieces [lsort -real -index 0 $pieces]

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------

# A chain that changes clock passes a latch that is open while the
# launching clock is low. The next flop then captures, at the same edge
# of its own clock, the value launched a cycle earlier, whatever the skew
# between the two clocks.
set lockup_master [[ord::get_db] findMaster $lockup_latch_cell]
if {$lockup_master eq "NULL"} {
  error "no lockup latch cell $lockup_latch_cell"
}
set lockups {}
proc lockup_latch {launch data capture} {
  global lockup_master lockups
  set name "scan_lockup_[llength $lockups]"
  set latch [odb::dbInst_create [block] $lockup_master $name]
  lassign [$capture getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  set output [odb::dbNet_create [block] "${name}_q"]
  [$latch findITerm Q] connect $output
  lappend lockups $latch
  return $output
}

# A port output was driven by a buffer from a tie cell, which now takes
# the last flop's QN. Tie cells left without loads are removed.
set ties {}
foreach port $ports piece $pieces {
  set index [lindex $port 1]
  set previous [port_net "scan_in\[$index\]"]
  set previous_inst {}
  set previous_clock {}
  foreach item [lindex $piece 1] {
    lassign $item inst clock
    if {$previous_inst ne {} && $clock ne $previous_clock} {
      set previous [lockup_latch $previous_inst $previous $inst]
    }
    set previous_inst $inst
    set previous_clock $clock
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [block] "[$inst getName]__qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  set driver [driver_of [port_net "scan_out\[$index\]"]]
  if {$driver eq {} || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$index\] is not driven by a buffer"
  }
  set input [[$driver getInst] findITerm A]
  set old [$input getNet]
  $input disconnect
  $input connect $previous
  if {$old ne "NULL"} {
    set source [driver_of $old]
    if {$source ne {} && [regexp {^TIE} [[[$source getInst] getMaster] getName]]} {
      lappend ties [$source getInst]
    }
  }
}

set ties_removed 0
foreach tie [lsort -unique $ties] {
  set loads 0
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$tie getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $tie
    incr ties_removed
  }
}

# ------------------------------------------------------------------
# Check and report
# ------------------------------------------------------------------

set chains [check_chains $chain_count]

set file [open $report_dir/scan_chains.rpt w]
puts $file [format "%-6s %-7s %-10s %-60s %s" chain length clock first last]
set shortest inf
set longest 0
set crossings 0
set changes {}
set index 0
foreach chain $chains {
  set clocks {}
  set previous {}
  foreach inst $chain {
    set clock [clock_root [$inst findITerm CLK]]
    if {[lindex $clocks end] ne $clock} {
      if {$previous ne {}} {
        lappend changes [list $index [$previous getName] [lindex $clocks end] [$inst getName] $clock]
      }
      lappend clocks $clock
    }
    set previous $inst
  }
  incr crossings [expr {[llength $clocks] - 1}]
  set length [llength $chain]
  set shortest [expr {min($shortest, $length)}]
  set longest  [expr {max($longest, $length)}]
  puts $file [format "%-6d %-7d %-10s %-60s %s" $index $length [join $clocks ,] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
if {[llength $changes] > 0} {
  puts $file ""
  puts $file "Clock changes, each through a lockup latch clocked by the first clock:"
  puts $file [format "%-6s %-50s %-6s %-50s %s" chain from clock to clock]
  foreach change $changes {
    puts $file [format "%-6s %-50s %-6s %-50s %s" {*}$change]
  }
}
puts $file ""
puts $file "SI takes the previous flop's QN, so the data inverts at every flop."
close $file

if {[llength $lockups] != $crossings} {
  error "$crossings clock changes in the chains but [llength $lockups] lockup latches"
}

set spread [expr {100.0 * ($longest - $shortest) / $longest}]
set figures [dict create chains $chain_count flops $total]
dict for {clock members} $domains {
  dict set figures "flops $clock" [llength $members]
}
write_summary stitch [dict merge $figures [dict create \
  shortest $shortest longest $longest spread_pct $spread \
  clock_changes $crossings lockup_latches [llength $lockups] exits_used [llength $exits_used] ties_removed $ties_removed port_edge $port_edge]]

# ------------------------------------------------------------------
# eco_common.tcl : set-up and steps shared by the ECO scripts
# ------------------------------------------------------------------

# The ECO works in a folder of its own and reads the frozen level's
# settings, so FLOW_BUILD names the ECO's folder.
source [file join [file dirname [info script]] common.tcl]

set eco_start_db   $::env(ECO_START_DB)
set eco_start_spef [dict create SS $::env(ECO_START_SPEF_SS) FF $::env(ECO_START_SPEF_FF)]

# ------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------

# Instances whose names match a pattern, as a dict from the pattern's
# first group to the instance. Escapes in the database names are dropped.
proc eco_instances {pattern} {
  set found [dict create]
  foreach inst [[block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp -- $pattern $name -> key]} {
      if {[dict exists $found $key]} {
        error "two instances match $pattern with $key"
      }
      dict set found $key $inst
    }
  }
  return $found
}

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# The net that a port's input buffer drives, or the port's own net where
# the port meets logic directly
proc eco_port_net {port} {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

# ------------------------------------------------------------------
# Placement in the fill
# ------------------------------------------------------------------

# Fill cells by row, each row a sorted list of {x width instance}
proc eco_index_fill {} {
  set ::eco_fill [dict create]
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isFiller]} {
      continue
    }
    set location [$inst getLocation]
    dict lappend ::eco_fill [lindex $location 1] \
      [list [lindex $location 0] [[$inst getMaster] getWidth] $inst]
  }
  dict for {y fill} $::eco_fill {
    dict set ::eco_fill $y [lsort -integer -index 0 $fill]
  }
  set ::eco_fill_removed 0
}

# A new cell takes the nearest run of fill cells wide enough for it. Only
# the fill cells under it are removed; the gaps they leave are filled
# again at the end. Nothing else moves.
proc eco_add_cell {name base flavour near_x near_y {reach_rows 12}} {
  set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
  set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
  set probe [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
  if {$probe eq "NULL"} {
    error "no master ${base}_ASAP7_75t_R"
  }
  set width [$probe getWidth]

  set best {}
  set best_cost {}
  dict for {y fill} $::eco_fill {
    set dy [expr {abs($y - $near_y)}]
    if {$dy > $reach_rows * $row_height} {
      continue
    }
    set run_start {}
    set run_end {}
    foreach piece [concat $fill [list {{} 0 {}}]] {
      lassign $piece x piece_width inst
      if {$run_start ne {} && $x ne {} && $x == $run_end} {
        set run_end [expr {$x + $piece_width}]
        continue
      }
      if {$run_start ne {} && $run_end - $run_start >= $width} {
        set sites [expr {round(double($near_x - $width / 2 - $run_start) / $site_width)}]
        set place_x [expr {$run_start + max(0, $sites) * $site_width}]
        if {$place_x + $width > $run_end} {
          set place_x [expr {$run_start + (($run_end - $width - $run_start) / $site_width) * $site_width}]
        }
        set cost [expr {abs($place_x + $width / 2 - $near_x) + $dy}]
        if {$best_cost eq {} || $cost < $best_cost} {
          set best_cost $cost
          set best [list $y $place_x]
        }
      }
      if {$x eq {}} {
        break
      }
      set run_start $x
      set run_end [expr {$x + $piece_width}]
    }
  }
  if {$best eq {}} {
    error "no fill run of [microns $width] um near ([microns $near_x], [microns $near_y]) for $name"
  }
  lassign $best y place_x

  # fill under the new cell
  set kept {}
  set orient {}
  foreach piece [dict get $::eco_fill $y] {
    lassign $piece x piece_width inst
    if {$x < $place_x + $width && $x + $piece_width > $place_x} {
      if {$orient eq {}} {
        set orient [$inst getOrient]
      }
      odb::dbInst_destroy $inst
      incr ::eco_fill_removed
    } else {
      lappend kept $piece
    }
  }
  dict set ::eco_fill $y $kept

  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    error "no master ${base}_ASAP7_75t_$flavour"
  }
  set inst [odb::dbInst_create [block] $master $name]
  if {$inst eq "NULL"} {
    error "could not create $name"
  }
  $inst setOrient $orient
  $inst setLocation $place_x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_new_cells $inst
  return $inst
}

proc eco_new_net {name} {
  set net [odb::dbNet_create [block] $name]
  if {$net eq "NULL"} {
    error "could not create net $name"
  }
  lappend ::eco_touched_nets $net
  return $net
}

# Connects a pin and marks the net, and the net that the pin leaves, as
# touched
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_touched_nets $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::eco_touched_nets $net
}

proc eco_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------
# Legalization with the start's cells locked
# ------------------------------------------------------------------

# Every cell that the ECO did not add is LOCKED while the placer runs,
# and PLACED again after it, so that only the new cells can move.
proc eco_legalize {} {
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::eco_new_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set before [dict create]
  foreach inst $::eco_new_cells {
    dict set before $inst [$inst getLocation]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  foreach inst $::eco_new_cells {
    if {[$inst getLocation] ne [dict get $before $inst]} {
      incr moved
    }
  }
  puts "ECO cells moved by the placer: $moved of [llength $::eco_new_cells]"
  return $moved
}

# ------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------

proc eco_unique_nets {} {
  set names {}
  set nets {}
  foreach net $::eco_touched_nets {
    set name [$net getName]
    if {[lsearch -exact $names $name] < 0} {
      lappend names $name
      lappend nets $net
    }
  }
  return $nets
}

# Only the nets whose pins changed lose their wires and are routed again.
proc eco_route {} {
  set nets [eco_unique_nets]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set ::eco_route_nets $nets
  flow_hook eco_nets
  global_route -end_incremental -verbose
  return [llength $nets]
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

# Worst setup and hold slack at a set of pins, in ps
proc eco_pin_slack {pins} {
  set figures [dict create]
  foreach kind {max min} {
    set worst {}
    foreach pin [get_pins $pins] {
      set slack [get_property $pin slack_$kind]
      if {![string is double -strict $slack]} {
        continue
      }
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
    }
    dict set figures $kind $worst
  }
  return $figures
}

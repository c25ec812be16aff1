# ------------------------------------------------------------------
# check_floorplan.tcl : placed design against the floorplan targets
# ------------------------------------------------------------------

set level    $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set root     [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/$level.tcl
set slice_settings [interp create]
$slice_settings eval [list source $root/flow/idm_slice.tcl]

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

# Pin edges, clock pin and utilization per level; the routing layers
# come from the sign-off limits, the slice's utilization target and
# tolerance from its layout settings.
set targets {
  idm_slice {
    pin_sides   {west {ld_*} east {pri_* llr_*}
                 south {clk rst_n cmd_* cfg_* sts_* scan_*}}
    clock       {clk south}
  }
  idm_top {
    pin_sides   {west {sym_*} east {pri_* llr_*}
                 south {apb_* scan_* clk rst_n pclk presetn}}
    clock       {clk south}
    channel_max 10.0
    power_mesh  {M8 M9}
  }
}
dict set targets idm_slice utilization \
  [$slice_settings eval {list $utilization_target $utilization_tolerance}]
set target [dict get $targets $level]
set min_halo 1.0
set reserved_period 3
set partition_master idm_slice

set limits_file $root/signoff/$level.limits.toml
set limits [dict create]
set handle [open $limits_file]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(top_layer|top_supply_layer)\s*=\s*"(\w+)"} $line - key value]} {
    dict set limits $key $value
  }
}
close $handle
foreach key {top_layer top_supply_layer} {
  if {![dict exists $limits $key]} {
    puts "FAIL  no $key in $limits_file"
    exit 1
  }
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

read_lef $::env(CHECK_TECH_LEF)
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
if {$level eq "idm_slice"} {
  read_lef $::env(CHECK_ABSTRACT)
}
read_def $def_file

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL  $message"
}
proc pass {message} {
  puts "ok    $message"
}

proc layer_number {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------

set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isFiller]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set message [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
if {[dict exists $target utilization]} {
  lassign [dict get $target utilization] goal tolerance
  # A miss may land only while signoff/pending lists it under this key.
  set key ${level}_utilization
  set listed 0
  if {[file exists $root/signoff/pending]} {
    set handle [open $root/signoff/pending]
    foreach line [split [read $handle] "\n"] {
      if {[lindex $line 0] eq $key} {
        set listed 1
      }
    }
    close $handle
  }
  if {abs($utilization - $goal) > $tolerance && $listed} {
    puts "MISS  $message, target $goal +- $tolerance, listed in signoff/pending as $key"
  } elseif {abs($utilization - $goal) > $tolerance} {
    fail "$message, target $goal +- $tolerance"
  } elseif {$listed} {
    fail "$message meets its target, but signoff/pending still lists $key"
  } else {
    pass "$message, target $goal +- $tolerance"
  }
} else {
  pass $message
}

# ------------------------------------------------------------------
# Macros: placement, keep-outs and orientation
# ------------------------------------------------------------------

lassign $macro_halo halo_x halo_y
if {$halo_x < $min_halo || $halo_y < $min_halo} {
  fail "macro halo $macro_halo below $min_halo um"
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}
proc box_of {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set core_box [box_of $core]
set keepouts {}
foreach inst $macros {
  set name [$inst getName]
  set box [box_of [$inst getBBox]]
  lassign $box x1 y1 x2 y2
  lassign $core_box cx1 cy1 cx2 cy2
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {$x1 < $cx1 || $y1 < $cy1 || $x2 > $cx2 || $y2 > $cy2} {
    fail "$name lies outside the core"
  }
  lappend keepouts [list $name [list [expr {$x1 - $halo_x}] [expr {$y1 - $halo_y}] \
    [expr {$x2 + $halo_x}] [expr {$y2 + $halo_y}]] $box]
}

foreach a $keepouts {
  foreach b $keepouts {
    if {[lindex $a 0] < [lindex $b 0] && [overlaps [lindex $a 2] [lindex $b 2]]} {
      fail "[lindex $a 0] overlaps [lindex $b 0]"
    }
  }
}

set row_hits 0
foreach row [$block getRows] {
  set box [box_of [$row getBBox]]
  foreach keepout $keepouts {
    if {[overlaps $box [lindex $keepout 1]]} {
      incr row_hits
    }
  }
}
set cell_hits 0
foreach inst $cells {
  set box [box_of [$inst getBBox]]
  foreach keepout $keepouts {
    if {[overlaps $box [lindex $keepout 1]]} {
      incr cell_hits
      if {$cell_hits <= 5} {
        fail "[$inst getName] inside the keep-out of [lindex $keepout 0]"
      }
    }
  }
}
if {$row_hits > 0 || $cell_hits > 0} {
  fail "keep-outs of $macro_halo um: $row_hits rows and $cell_hits cells inside"
} else {
  pass "keep-outs of $macro_halo um around [llength $macros] macros are free of rows and cells"
}

# Every store faces the middle of the die with its pins, and the stores
# of the west half are mirrored to do so.
set die_middle [expr {$die_width / 2.0}]
foreach inst $macros {
  set master [$inst getMaster]
  if {[$master getName] eq $partition_master} {
    continue
  }
  lassign [box_of [$inst getBBox]] x1 y1 x2 y2
  set macro_middle [expr {($x1 + $x2) / 2.0}]
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set box [$iterm getBBox]
      set pin_x [expr {$pin_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      incr pins
    }
  }
  set pin_x [expr {$pin_x / $pins}]
  set faces_east [expr {$pin_x > $macro_middle}]
  set west_half [expr {$macro_middle < $die_middle}]
  set orientation [$inst getOrient]
  set expected [expr {$west_half ? "MY" : "R0"}]
  set side [expr {$faces_east ? "east" : "west"}]
  if {$faces_east != $west_half || $orientation ne $expected} {
    fail "[$inst getName] is $orientation with pins to the $side, expected $expected facing the middle"
  } else {
    pass "[$inst getName] is $orientation with pins to the $side"
  }
}

# ------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------

set partitions [lmap inst $macros {
  expr {[[$inst getMaster] getName] eq $partition_master ? $inst : [continue]}
}]
if {$level eq "idm_top"} {
  if {[llength $partitions] != 4} {
    fail "[llength $partitions] slices placed, expected 4"
  }
  set die_centre_y [expr {$die_height / 2.0}]
  foreach inst $partitions {
    lassign [box_of [$inst getBBox]] x1 y1 x2 y2
    set north [expr {($y1 + $y2) / 2.0 > $die_centre_y}]
    set expected [expr {$north ? "R0" : "MX"}]
    set clock_y [um [[[$inst findITerm clk] getBBox] yMin]]
    set facing [expr {$north ? $clock_y < ($y1 + $y2) / 2.0 : $clock_y > ($y1 + $y2) / 2.0}]
    if {[$inst getOrient] ne $expected || !$facing} {
      fail "[$inst getName] is [$inst getOrient], expected $expected with its control edge at the channel"
    } else {
      pass "[$inst getName] is [$inst getOrient], control edge at the channel"
    }
  }

  # gaps between neighbours in a row or a column
  set channel_max [dict get $target channel_max]
  foreach a $partitions {
    lassign [box_of [$a getBBox]] ax1 ay1 ax2 ay2
    foreach b $partitions {
      lassign [box_of [$b getBBox]] bx1 by1 bx2 by2
      if {abs($ay1 - $by1) < 1.0 && $bx1 > $ax2} {
        set gap [expr {$bx1 - $ax2}]
      } elseif {abs($ax1 - $bx1) < 1.0 && $by1 > $ay2} {
        set gap [expr {$by1 - $ay2}]
      } else {
        continue
      }
      set message [format "channel %s to %s is %.3f um" [$a getName] [$b getName] $gap]
      if {$gap > $channel_max + 1e-6} {
        fail "$message, above $channel_max"
      } else {
        pass $message
      }
    }
  }
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

proc pin_edge {box} {
  lassign $box x1 y1 x2 y2
  set edges {}
  if {$x1 <= 0.001} { lappend edges west }
  if {$x2 >= $::die_width - 0.001} { lappend edges east }
  if {$y1 <= 0.001} { lappend edges south }
  if {$y2 >= $::die_height - 0.001} { lappend edges north }
  return $edges
}

set top_layer [dict get $limits top_layer]
set wrong_edge 0
set wrong_layer 0
set unplaced 0
set pin_boxes [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected {}
  dict for {edge patterns} [dict get $target pin_sides] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    incr unplaced
    fail "pin $name is not placed"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      dict set pin_boxes $name [list [$layer getName] [box_of $box]]
      if {[$layer getRoutingLevel] > [layer_number $top_layer]} {
        incr wrong_layer
        fail "pin $name on [$layer getName], above $top_layer"
      }
      if {$expected eq "" || $expected ni [pin_edge [box_of $box]]} {
        incr wrong_edge
        if {$wrong_edge <= 10} {
          fail "pin $name on [pin_edge [box_of $box]], expected [expr {$expected eq {} ? {no edge named} : $expected}]"
        }
      }
    }
  }
}
if {$wrong_edge + $wrong_layer + $unplaced == 0} {
  pass "[dict size $pin_boxes] pins on their edges, at or below $top_layer"
} else {
  fail "pins: $wrong_edge on a wrong edge, $wrong_layer above $top_layer, $unplaced unplaced"
}

# The slice's clock pin sits in the middle of its control edge; the top's
# at the foot of the vertical channel between the slices.
lassign [dict get $target clock] clock_port clock_edge
lassign [lindex [dict get $pin_boxes $clock_port] 1] x1 y1 x2 y2
set clock_x [expr {($x1 + $x2) / 2.0}]
if {$level eq "idm_slice"} {
  set low [expr {$die_width / 2.0 - 1.0}]
  set high [expr {$die_width / 2.0 + 1.0}]
} else {
  set low 0.0
  set high $die_width
  foreach a $partitions {
    foreach b $partitions {
      lassign [box_of [$a getBBox]] ax1 ay1 ax2 ay2
      lassign [box_of [$b getBBox]] bx1 by1 bx2 by2
      if {abs($ay1 - $by1) < 1.0 && $bx1 > $ax2} {
        set low $ax2
        set high $bx1
      }
    }
  }
}
set message [format "clock pin %s at x %.3f, allowed %.3f to %.3f" $clock_port $clock_x $low $high]
if {$clock_x < $low || $clock_x > $high} {
  fail $message
} else {
  pass $message
}

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

set supply_layer [dict get $limits top_supply_layer]
set signal_top [lindex $routing_layers end]
set clock_top [lindex $clock_layers end]
foreach {kind layer} [list signal $signal_top clock $clock_top] {
  if {[layer_number $layer] > [layer_number $top_layer]} {
    fail "$kind routing reaches $layer, above $top_layer"
  } else {
    pass "$kind routing up to $layer, limit $top_layer"
  }
}

# Supply wires only: the signal wires' layers are judged by sign-off's
# routing check.
set supply_layers [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          dict incr supply_layers [[$wire getTechLayer] getName]
        }
      }
    }
  }
}
set used [lsort [dict keys $supply_layers]]
set above [lmap layer $used {expr {[layer_number $layer] > [layer_number $supply_layer] ? $layer : [continue]}}]
if {[llength $above] > 0} {
  fail "supply wires on $above, above $supply_layer"
} else {
  pass "supply wires on $used, limit $supply_layer"
}
if {[dict exists $target power_mesh]} {
  foreach layer [dict get $target power_mesh] {
    if {![dict exists $supply_layers $layer]} {
      fail "no power mesh on $layer"
    } else {
      pass "power mesh on $layer: [dict get $supply_layers $layer] straps"
    }
  }
}

# ------------------------------------------------------------------
# Reserved tracks
# ------------------------------------------------------------------

lassign [$slice_settings eval set reserved_tracks] reserved_layer_name reserved_offset reserved_pitch
set reserved_layer [$tech findLayer $reserved_layer_name]
set layer_pitch [um [$reserved_layer getPitch]]
set wire_half [expr {[um [$reserved_layer getWidth]] / 2.0}]
set spacing [um [$reserved_layer getSpacing]]
if {abs($reserved_pitch - $reserved_period * $layer_pitch) > 1e-6} {
  fail "reserved pitch $reserved_pitch is not every $reserved_period tracks of $reserved_layer_name"
}

proc track_ys {layer} {
  foreach grid [$::block getTrackGrids] {
    if {[$grid getTechLayer] eq $layer} {
      return [lmap y [$grid getGridY] {um $y}]
    }
  }
  return {}
}
proc on_grid {value offset pitch} {
  set steps [expr {($value - $offset) / $pitch}]
  return [expr {abs($steps - round($steps)) < 1e-4}]
}

if {$level eq "idm_slice"} {
  # own grid: every track but the reserved ones
  set ys [track_ys $reserved_layer]
  set on_reserved [llength [lmap y $ys {expr {[on_grid $y $reserved_offset $reserved_pitch] ? $y : [continue]}}]]
  set expected [expr {int(floor($die_height / $layer_pitch)) * ($reserved_period - 1) / $reserved_period}]
  set message "$reserved_layer_name grid: [llength $ys] tracks, $on_reserved on reserved tracks"
  if {$on_reserved > 0 || [llength $ys] < $expected - 2} {
    fail "$message, expected none and about $expected"
  } else {
    pass $message
  }

  set on_reserved 0
  dict for {name pin} $pin_boxes {
    lassign $pin layer box
    lassign $box x1 y1 x2 y2
    if {$layer eq $reserved_layer_name && [on_grid [expr {($y1 + $y2) / 2.0}] $reserved_offset $reserved_pitch]} {
      incr on_reserved
      fail "pin $name on a reserved $layer track"
    }
  }
  if {$on_reserved == 0} {
    pass "no pin on a reserved $reserved_layer_name track"
  }

  # The abstract leaves each reserved track open across the slice, but
  # where a supply strap and its spacing take it.
  set master [$db findMaster $partition_master]
  set blocked {}
  set supply {}
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] eq $reserved_layer} {
      lappend blocked [box_of $obstruction]
    }
  }
  foreach mterm [$master getMTerms] {
    set is_supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $reserved_layer} {
          if {$is_supply} {
            lappend supply [box_of $box]
          } else {
            lappend blocked [box_of $box]
          }
        }
      }
    }
  }
  set master_width [um [$master getWidth]]
  set master_height [um [$master getHeight]]
  set open 0
  set strapped 0
  set shut 0
  for {set y $reserved_offset} {$y + $wire_half <= $master_height} {set y [expr {$y + $reserved_pitch}]} {
    set wire [list 0.0 [expr {$y - $wire_half - $spacing + 1e-4}] $master_width [expr {$y + $wire_half + $spacing - 1e-4}]]
    set state open
    foreach box $supply {
      lassign $box x1 y1 x2 y2
      # wide straps keep 0.072 um
      set grown [list $x1 [expr {$y1 - 0.04}] $x2 [expr {$y2 + 0.04}]]
      if {[overlaps $wire $grown]} {
        set state strapped
      }
    }
    if {$state eq "open"} {
      foreach box $blocked {
        if {[overlaps $wire $box]} {
          set state shut
          if {$shut < 5} {
            fail [format "reserved track at y %.3f shut by an obstruction %s" $y $box]
          }
          break
        }
      }
    }
    incr $state
  }
  set message "abstract: $open reserved $reserved_layer_name tracks open, $strapped under supply straps, $shut shut"
  if {$shut > 0 || $open == 0} {
    fail $message
  } else {
    pass $message
  }
}

# At the top, each slice's reserved tracks must fall on the top's grid.
if {$level eq "idm_top"} {
  set ys [track_ys $reserved_layer]
  set top_offset [expr {fmod([lindex $ys 0], $layer_pitch)}]
  foreach inst $partitions {
    set master [$inst getMaster]
    set height [um [$master getHeight]]
    lassign [box_of [$inst getBBox]] x1 y1 x2 y2
    set first [expr {[$inst getOrient] eq "MX" ? $y2 - $reserved_offset : $y1 + $reserved_offset}]
    set message [format "%s reserved tracks start at y %.3f" [$inst getName] $first]
    if {![on_grid $first $top_offset $layer_pitch]} {
      fail "$message, off the top's $reserved_layer_name grid"
    } else {
      pass "$message, on the top's $reserved_layer_name grid"
    }
  }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures > 0} {
  puts "check_floorplan $level: $failures failed"
  exit 1
}
puts "check_floorplan $level: passed"

# ------------------------------------------------------------------
# crosstalk_slice.tcl : slice timing under the top's reserved tracks
# ------------------------------------------------------------------

source [file join [file dirname [info script]] check_report.tcl]

set step $::env(CROSSTALK_STEP)
if {$step ni {extract timing top}} {
  error "CROSSTALK_STEP must be extract, timing or top, not '$step'"
}

# Reserved tracks, from the slice's layout settings
if {![file readable $::env(CROSSTALK_SETTINGS)]} {
  error "settings $::env(CROSSTALK_SETTINGS) are missing"
}
namespace eval ::settings {
  source $::env(CROSSTALK_SETTINGS)
}
lassign $::settings::reserved_tracks track_layer track_offset track_pitch
set aggressor_prefix xtalk_

proc read_layout {def lefs} {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def
}

proc block {} {
  return [ord::get_db_block]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

# Routing-layer rectangles of a net's wire, vias included, as
# {layer xmin ymin xmax ymax}
proc wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend boxes [list [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }
  return $boxes
}

proc special_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach part [$via getBoxes] {
          set layer [$part getTechLayer]
          if {[$layer getType] eq "ROUTING"} {
            lappend boxes [list [$layer getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
              [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
          }
        }
      } else {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

# A macro's own box as placed
proc placed_box {inst x0 y0 x1 y1} {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0   { return [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]] }
    MY   { return [list [expr {[$box xMax] - $x1}] [expr {[$box yMin] + $y0}] [expr {[$box xMax] - $x0}] [expr {[$box yMin] + $y1}]] }
    MX   { return [list [expr {[$box xMin] + $x0}] [expr {[$box yMax] - $y1}] [expr {[$box xMin] + $x1}] [expr {[$box yMax] - $y0}]] }
    R180 { return [list [expr {[$box xMax] - $x1}] [expr {[$box yMax] - $y1}] [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]] }
    default { error "macro [$inst getName] in orientation [$inst getOrient] is not handled" }
  }
}

# Every shape of the slice on the track layer, widened by its spacing,
# blocks the reserved tracks that it reaches. Returns the blocked x
# intervals by track index, and counts the blocking shapes by kind.
proc blocked_intervals {layer_name offset pitch} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set offset [dbu $offset]
  set pitch [dbu $pitch]
  set die [[block] getDieArea]
  set count [expr {([$die yMax] - [$die yMin] - $offset - $half) / $pitch + 1}]
  set blocked [dict create]
  set kinds [dict create supply 0 signal 0 pin 0 macro 0]

  set shapes {}
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      foreach box [special_boxes $net] {
        lappend shapes [list supply {*}$box]
      }
    }
    foreach box [wire_boxes $net] {
      lappend shapes [list signal {*}$box]
    }
  }
  foreach bterm [[block] getBTerms] {
    set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "pin"}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list $kind [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set master_boxes [[$inst getMaster] getObstructions]
    foreach mterm [[$inst getMaster] getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend master_boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $master_boxes {
      if {[$box getTechLayer] ne "NULL"} {
        lappend shapes [list macro [[$box getTechLayer] getName] \
          {*}[placed_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }

  foreach shape $shapes {
    lassign $shape kind name x0 y0 x1 y1
    if {$name ne $layer_name} {
      continue
    }
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    set length [expr {max($x1 - $x0, $y1 - $y0)}]
    set spacing [$layer getSpacing $width $length]
    set low [expr {$y0 - $spacing - $half - [$die yMin] - $offset}]
    set high [expr {$y1 + $spacing + $half - [$die yMin] - $offset}]
    set first [expr {$low < 0 ? 0 : $low / $pitch + 1}]
    set last [expr {$high <= 0 ? -1 : ($high - 1) / $pitch}]
    for {set index $first} {$index <= $last && $index < $count} {incr index} {
      dict lappend blocked $index [list [expr {$x0 - $spacing}] [expr {$x1 + $spacing}]]
      if {$kind ne "supply" || $index == $first} {
        dict incr kinds $kind
      }
    }
  }
  return [list $count $blocked $kinds]
}

# Free stretches of one track between blocked intervals, in dbu
proc free_stretches {blocked from to minimum} {
  set stretches {}
  set start $from
  foreach interval [lsort -integer -index 0 $blocked] {
    lassign $interval low high
    if {$low - $start >= $minimum} {
      lappend stretches [list $start $low]
    }
    set start [expr {max($start, $high)}]
  }
  if {$to - $start >= $minimum} {
    lappend stretches [list $start $to]
  }
  return $stretches
}

# The x intervals of a track at y that lie outside every area, in dbu,
# or "none" when no area reaches the track
proc outside_areas {y areas from to} {
  set inside {}
  foreach area $areas {
    lassign [lmap value $area {dbu $value}] x0 y0 x1 y1
    if {$y >= $y0 && $y <= $y1} {
      lappend inside [list $x0 $x1]
    }
  }
  if {![llength $inside]} {
    return none
  }
  set outside {}
  set start $from
  foreach interval [lsort -integer -index 0 $inside] {
    lassign $interval low high
    if {$low > $start} {
      lappend outside [list $start $low]
    }
    set start [expr {max($start, $high)}]
  }
  if {$start < $to} {
    lappend outside [list $start $to]
  }
  return $outside
}

# Reserved tracks with a slice clock wire, over any length, on one of
# the reach nearest tracks on either side
proc tracks_beside_clock {layer_name offset pitch count reach} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set sides {}
  for {set near 1} {$near <= $reach} {incr near} {
    lappend sides [expr {-$near * [$layer getPitch]}] [expr {$near * [$layer getPitch]}]
  }
  set base [expr {[[[block] getDieArea] yMin] + [dbu $offset]}]
  set pitch [dbu $pitch]
  set found [dict create]
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach box [wire_boxes $net] {
      lassign $box name x0 y0 x1 y1
      if {$name ne $layer_name || $x1 - $x0 < $y1 - $y0} {
        continue
      }
      foreach side $sides {
        set distance [expr {($y0 + $y1) / 2 + $side - $base}]
        if {$distance >= 0 && $distance % $pitch == 0 && $distance / $pitch < $count} {
          dict set found [expr {$distance / $pitch}] 1
        }
      }
    }
  }
  return $found
}

# One net a track, tied to nothing, on every free stretch of it. A
# subset of the tracks may be taken: every step-th track from the phase
# on, none of the skipped ones, and only inside the areas (die
# coordinates in um) where any are given.
proc add_track_wires {layer_name offset pitch count blocked {step 1} {phase 0} {areas {}} {skipped {}}} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set die [[block] getDieArea]
  set minimum [dbu 2.0]
  set wires 0
  set nets 0
  set length 0
  set whole 0
  set encoder [odb::dbWireEncoder]
  for {set index 0} {$index < $count} {incr index} {
    if {$index % $step != $phase || [dict exists $skipped $index]} {
      continue
    }
    set blocked_here {}
    if {[dict exists $blocked $index]} {
      set blocked_here [dict get $blocked $index]
    }
    if {[llength $areas]} {
      set y [expr {[$die yMin] + [dbu $offset] + $index * [dbu $pitch]}]
      set outside [outside_areas $y $areas [$die xMin] [$die xMax]]
      if {$outside eq "none"} {
        continue
      }
      lappend blocked_here {*}$outside
    }
    set stretches [free_stretches $blocked_here [$die xMin] [$die xMax] $minimum]
    if {![llength $stretches]} {
      continue
    }
    if {[llength $stretches] == 1 && [lindex $stretches 0] eq [list [$die xMin] [$die xMax]]} {
      incr whole
    }
    set y [expr {[$die yMin] + [dbu $offset] + $index * [dbu $pitch]}]
    set net [odb::dbNet_create [block] $::aggressor_prefix$index]
    if {$net eq "NULL"} {
      error "the slice already has a net $::aggressor_prefix$index"
    }
    $net setSigType SIGNAL
    $encoder begin [odb::dbWire_create $net]
    foreach stretch $stretches {
      lassign $stretch x0 x1
      $encoder newPath $layer ROUTED
      $encoder addPoint [expr {$x0 + $half}] $y
      $encoder addPoint [expr {$x1 - $half}] $y
      incr wires
      incr length [expr {$x1 - $x0}]
    }
    $encoder end
    incr nets
  }
  return [list $nets $whole $wires [microns $length]]
}

if {$step eq "extract"} {
  set case $::env(CROSSTALK_CASE)
  ::check::open_report $::env(CROSSTALK_REPORT) "crosstalk extraction $case"
  read_layout [::check::input def $::env(CROSSTALK_DEF)] \
    [::check::inputs lefs [concat $::env(CROSSTALK_TECH_LEF) $::env(CROSSTALK_LEFS)]]
  set rules [::check::input rules $::env(CROSSTALK_RULES)]

  if {$case eq "tracks"} {
    lassign [blocked_intervals $track_layer $track_offset $track_pitch] count blocked kinds
    ::check::figure reserved_tracks $count
    dict for {kind shapes} $kinds {
      ::check::figure blocking_${kind}_shapes $shapes
    }
    # A slice wire, pin or macro shape on a reserved track would meet
    # the top's bus there, so none may stand on one.
    ::check::limit slice_shapes_on_reserved_tracks \
      [expr {[dict get $kinds signal] + [dict get $kinds pin] + [dict get $kinds macro]}] max 0 shapes
    # Subset of the tracks, for the integration rule. The defaults take
    # every free track.
    set subset_step 1
    set subset_phase 0
    set subset_areas {}
    if {[info exists ::env(CROSSTALK_TRACK_STEP)] && $::env(CROSSTALK_TRACK_STEP) ne ""} {
      set subset_step $::env(CROSSTALK_TRACK_STEP)
    }
    if {[info exists ::env(CROSSTALK_TRACK_PHASE)] && $::env(CROSSTALK_TRACK_PHASE) ne ""} {
      set subset_phase $::env(CROSSTALK_TRACK_PHASE)
    }
    if {[info exists ::env(CROSSTALK_TRACK_AREAS)]} {
      set subset_areas $::env(CROSSTALK_TRACK_AREAS)
    }
    set clock_reach 0
    if {[info exists ::env(CROSSTALK_TRACK_CLOCK_REACH)] && $::env(CROSSTALK_TRACK_CLOCK_REACH) ne ""} {
      set clock_reach $::env(CROSSTALK_TRACK_CLOCK_REACH)
    }
    if {![string is integer -strict $subset_step] || $subset_step < 1
        || ![string is integer -strict $subset_phase] || $subset_phase < 0 || $subset_phase >= $subset_step} {
      error "track step '$subset_step' and phase '$subset_phase' must be integers, 1 <= step, 0 <= phase < step"
    }
    if {![string is integer -strict $clock_reach] || $clock_reach < 0} {
      error "clock reach '$clock_reach' must be an integer of at least 0"
    }
    foreach area $subset_areas {
      set numbers [lmap value $area {string is double -strict $value}]
      if {$numbers ne {1 1 1 1} || [lindex $area 0] >= [lindex $area 2] || [lindex $area 1] >= [lindex $area 3]} {
        error "track area '$area' must be x0 y0 x1 y1 in um, with x0 < x1 and y0 < y1"
      }
    }
    set subset [expr {$subset_step > 1 || [llength $subset_areas] > 0 || $clock_reach > 0}]
    set skipped {}
    if {$clock_reach > 0} {
      set skipped [tracks_beside_clock $track_layer $track_offset $track_pitch $count $clock_reach]
    }

    lassign [add_track_wires $track_layer $track_offset $track_pitch $count $blocked \
      $subset_step $subset_phase $subset_areas $skipped] nets whole wires length
    if {$subset} {
      ::check::figure track_step $subset_step
      ::check::figure track_phase $subset_phase
      ::check::figure track_areas [llength $subset_areas]
      foreach area $subset_areas {
        ::check::row_out row track_area {*}$area
      }
      ::check::figure track_clock_reach $clock_reach
      ::check::figure tracks_near_clock_left_out [dict size $skipped]
    }
    ::check::figure tracks_free_whole $whole
    ::check::figure tracks_free_in_part [expr {$nets - $whole}]
    if {$subset} {
      ::check::figure tracks_left_out_or_blocked [expr {$count - $nets}]
    } else {
      ::check::figure tracks_blocked [expr {$count - $nets}]
    }
    ::check::figure aggressor_nets $nets
    ::check::figure aggressor_wires $wires
    ::check::figure aggressor_length $length um
    if {$nets == 0} {
      error "no reserved track is free for a wire"
    }
  } elseif {$case ne "base"} {
    error "CROSSTALK_CASE must be base or tracks, not '$case'"
  }

  # The flow's extraction, with couplings down to 0.01 fF kept apart so
  # that the Miller factor reaches them. Below that they are grounded.
  extract_parasitics -ext_model_file $rules -coupling_threshold 0.01
  write_spef $::env(CROSSTALK_SPEF)
  ::check::figure nets [llength [[block] getNets]]
  ::check::close_report
  exit 0
}

# ------------------------------------------------------------------
# Top wires over the slices
# ------------------------------------------------------------------

# A top shape that stays within this depth of a slice's edge serves its
# pins or ends at the edge; one that reaches further runs over the slice.
set edge_depth 1.08

proc slice_point {inst x y} {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0   { return [list [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]] }
    MX   { return [list [expr {$x - [$box xMin]}] [expr {[$box yMax] - $y}]] }
    MY   { return [list [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}]] }
    R180 { return [list [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]] }
    default { error "slice [$inst getName] in orientation [$inst getOrient] is not handled" }
  }
}

if {$step eq "top"} {
  ::check::open_report $::env(CROSSTALK_REPORT) "crosstalk top_wires"
  read_layout [::check::input top_def $::env(CROSSTALK_TOP_DEF)] \
    [::check::inputs lefs [concat $::env(CROSSTALK_TECH_LEF) $::env(CROSSTALK_TOP_LEFS)]]
  set slice_cell $::env(CROSSTALK_SLICE_CELL)
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [[[ord::get_db_tech] findLayer $track_layer] getRoutingLevel]} {
      lappend layers [$layer getName]
    }
  }

  set slices {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $slice_cell} {
      lappend slices $inst
    }
  }
  set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
  if {![llength $slices]} {
    error "no $slice_cell instance in the top"
  }
  set edge [dbu $edge_depth]
  set offset [dbu $track_offset]
  set pitch [dbu $track_pitch]

  # Signal shapes on the track layer and above, clipped to each slice
  foreach inst $slices {
    foreach kind {edge reserved off_track upper} {
      set tally([$inst getName],$kind) 0
    }
    set deepest([$inst getName]) 0
  }
  set off_shapes {}
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    foreach box [wire_boxes $net] {
      lassign $box layer x0 y0 x1 y1
      if {$layer ni $layers} {
        continue
      }
      foreach inst $slices {
        set outline [$inst getBBox]
        set cx0 [expr {max($x0, [$outline xMin])}]
        set cy0 [expr {max($y0, [$outline yMin])}]
        set cx1 [expr {min($x1, [$outline xMax])}]
        set cy1 [expr {min($y1, [$outline yMax])}]
        if {$cx0 >= $cx1 || $cy0 >= $cy1} {
          continue
        }
        set name [$inst getName]
        set depth [expr {min($cx1 - [$outline xMin], [$outline xMax] - $cx0,
                             $cy1 - [$outline yMin], [$outline yMax] - $cy0)}]
        set deepest($name) [expr {max($deepest($name), $depth)}]
        if {$depth <= $edge} {
          incr tally($name,edge)
          continue
        }
        if {$layer ne $track_layer} {
          incr tally($name,upper)
          lappend off_shapes [list $name [$net getName] $layer {*}[lmap v [list $cx0 $cy0 $cx1 $cy1] {microns $v}]]
          continue
        }
        # Centre line in slice coordinates, on the track layer's axis
        lassign [slice_point $inst [expr {($cx0 + $cx1) / 2}] [expr {($cy0 + $cy1) / 2}]] sx sy
        if {$cy1 - $cy0 <= $cx1 - $cx0 && ($sy - $offset) % $pitch == 0} {
          incr tally($name,reserved)
        } else {
          incr tally($name,off_track)
          lappend off_shapes [list $name [$net getName] $layer {*}[lmap v [list $cx0 $cy0 $cx1 $cy1] {microns $v}]]
        }
      }
    }
  }

  ::check::row_out row slice orient edge_shapes deepest_um reserved off_track upper_layers
  set total [dict create reserved 0 off_track 0 upper 0]
  foreach inst $slices {
    set name [$inst getName]
    ::check::row_out row $name [$inst getOrient] $tally($name,edge) [format %.3f [microns $deepest($name)]] \
      $tally($name,reserved) $tally($name,off_track) $tally($name,upper)
    foreach kind {reserved off_track upper} {
      dict incr total $kind $tally($name,$kind)
    }
  }
  foreach shape [lrange $off_shapes 0 19] {
    ::check::row_out row {*}$shape
  }
  ::check::figure top_layers_checked [join $layers ,]
  ::check::figure shapes_on_reserved_tracks [dict get $total reserved]
  # The occupied-track case bounds only wires on the reserved tracks.
  ::check::limit shapes_off_reserved_tracks [dict get $total off_track] max 0 shapes
  ::check::limit shapes_above_track_layer [dict get $total upper] max 0 shapes
  ::check::close_report
  exit 0
}

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

set case   $::env(CROSSTALK_CASE)
set mode   $::env(CROSSTALK_MODE)
set corner $::env(CROSSTALK_CORNER)
set path_count 10
::check::open_report $::env(CROSSTALK_REPORT) "crosstalk timing $mode $corner $case"

foreach lib [::check::inputs libraries $::env(CROSSTALK_LIBS)] {
  read_liberty $lib
}
read_layout [::check::input def $::env(CROSSTALK_DEF)] \
  [::check::inputs lefs [concat $::env(CROSSTALK_TECH_LEF) $::env(CROSSTALK_LEFS)]]

# The occupied case reads the late and the early sides apart: late
# paths see the coupling to the aggressors at the late factor, early
# paths at the early one.
if {$case eq "base"} {
  set parasitics [list {} [::check::input spef $::env(CROSSTALK_SPEF)]]
} elseif {$case eq "tracks"} {
  set parasitics [list -max [::check::input spef_late $::env(CROSSTALK_SPEF_LATE)] \
                       -min [::check::input spef_early $::env(CROSSTALK_SPEF_EARLY)]]
} else {
  error "CROSSTALK_CASE must be base or tracks, not '$case'"
}
proc read_parasitics {parasitics} {
  foreach {side file} $parasitics {
    read_spef {*}$side $file
  }
}

# The SDC counts the port budgets from the clock's mean arrival, so the
# parasitics are read before it, and again after its loads.
read_parasitics $parasitics
set ::clock_tree_built 1
read_sdc [::check::input sdc $::env(CROSSTALK_SDC)]
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics $parasitics

with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  error "annotation report unparsed: $text"
}
::check::figure unannotated_drivers $unannotated
::check::limit unannotated_pct [expr {100.0 * $unannotated / [llength [get_nets *]]}] max 0.5 %

# Worst slack of every endpoint, with its startpoint
proc endpoint_slacks {delay} {
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $found $end] || $slack < [lindex [dict get $found $end] 0]} {
      dict set found $end [list $slack [get_full_name [get_property $path_end startpoint]]]
    }
  }
  return $found
}

set slacks [dict create]
foreach {check delay} {setup max hold min} {
  dict set slacks $check [endpoint_slacks $delay]
  if {![dict size [dict get $slacks $check]]} {
    error "no constrained $check path found"
  }
}

set file [open $::env(CROSSTALK_SLACKS) w]
dict for {check ends} $slacks {
  dict for {end value} $ends {
    puts $file [join [list $check $end {*}$value] \t]
  }
}
close $file

set base {}
if {$case eq "tracks"} {
  set base [dict create]
  set file [open [::check::input base_slacks $::env(CROSSTALK_BASE_SLACKS)]]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] check end slack start
    dict set base $check $end $slack
  }
  close $file
}

# Slice limits: setup at the slow corner, hold at the fast one. The
# other check of each corner is recorded too.
set bound [dict create SS setup FF hold]
foreach check {setup hold} {
  set ends [dict get $slacks $check]
  set order [lsort -real -index 1 [lmap {end value} $ends {list $end [lindex $value 0]}]]
  set worst [lindex $order 0 1]
  set negative 0
  set total 0.0
  foreach pair $order {
    if {[lindex $pair 1] >= 0} {
      break
    }
    incr negative
    set total [expr {$total + [lindex $pair 1]}]
  }
  ::check::figure ${check}_endpoints [dict size $ends]
  ::check::figure ${check}_violations $negative
  ::check::figure ${check}_tns_ps $total
  set judged [expr {![info exists ::env(CROSSTALK_JUDGE_TRACKS)] || $::env(CROSSTALK_JUDGE_TRACKS)}]
  if {$case eq "tracks" && [dict exists $bound $corner] && [dict get $bound $corner] eq $check && $judged} {
    ::check::limit ${check}_wns_ps $worst min 0.0 ps
  } elseif {$case eq "tracks" && [dict exists $bound $corner] && [dict get $bound $corner] eq $check} {
    ::check::figure ${check}_wns_ps $worst ps
    ::check::note "not judged: the top routes no signal over a slice, which the section top_wires judges"
  } else {
    ::check::figure ${check}_wns_ps $worst ps
  }

  foreach pair [lrange $order 0 [expr {$path_count - 1}]] {
    lassign $pair end slack
    ::check::row_out path $check [format %.2f $slack] [lindex [dict get $ends $end] 1] $end
  }
  if {$case ne "tracks"} {
    continue
  }

  # Against the tracks left empty, endpoint by endpoint
  if {![dict exists $base $check]} {
    error "base slacks hold no $check endpoints"
  }
  set changes {}
  dict for {end value} $ends {
    if {![dict exists $base $check $end]} {
      error "$check endpoint $end is missing from the base slacks"
    }
    lappend changes [list $end [expr {[lindex $value 0] - [dict get $base $check $end]}]]
  }
  set changes [lsort -real -index 1 $changes]
  set base_worst [lindex [lsort -real [dict values [dict get $base $check]]] 0]
  ::check::figure ${check}_wns_base_ps $base_worst ps
  ::check::figure ${check}_wns_change_ps [expr {$worst - $base_worst}] ps
  ::check::figure ${check}_largest_loss_ps [lindex $changes 0 1] ps
  ::check::row_out row $check endpoint slack_ps base_ps change_ps
  foreach pair [lrange $order 0 [expr {$path_count - 1}]] {
    lassign $pair end slack
    set was [dict get $base $check $end]
    ::check::row_out row $check $end [format %.2f $slack] [format %.2f $was] [format %.2f [expr {$slack - $was}]]
  }
  ::check::row_out row ${check}_loss endpoint slack_ps base_ps change_ps
  foreach pair [lrange $changes 0 [expr {$path_count - 1}]] {
    lassign $pair end change
    set slack [lindex [dict get $ends $end] 0]
    ::check::row_out row ${check}_loss $end [format %.2f $slack] [format %.2f [expr {$slack - $change}]] [format %.2f $change]
  }
}

# The late factor on both sides, for the record: it slows the early
# paths too, so it cannot stand as the hold figure.
if {$case eq "tracks"} {
  read_spef -min $::env(CROSSTALK_SPEF_LATE)
  ::check::figure setup_wns_late_both_ps [sta::worst_slack -max] ps
  ::check::figure hold_wns_late_both_ps [sta::worst_slack -min] ps
}

::check::close_report

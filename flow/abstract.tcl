# ------------------------------------------------------------------
# abstract.tcl : abstract LEF of a partition
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set view_dir $build_dir/views
file mkdir $view_dir

# A level without view settings of its own, the top, is abstracted from
# its routed layout with every layer up to its top routing layer closed:
# it leaves no track free for its parent.
if {![info exists view_stage]} {
  set view_stage route
}

open_stage $view_stage

set tech [[ord::get_db] getTech]
if {![info exists abstract_closed_layers]} {
  set abstract_closed_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend abstract_closed_layers [$layer getName]
      if {[$layer getName] eq [lindex $routing_layers end]} {
        break
      }
    }
  }
}

# Obstructions for the abstract only, never saved in the database. The
# layers below the reserved one are closed over the whole partition. On
# the reserved layer each pair of own tracks is closed with its wire
# width, so the reserved track between them stays open for the top.
set die [[block] getDieArea]
foreach name $abstract_closed_layers {
  odb::dbObstruction_create [block] [$tech findLayer $name] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

if {[info exists reserved_tracks]} {
  lassign $reserved_tracks reserved_layer reserved_offset reserved_pitch
  set layer [$tech findLayer $reserved_layer]
  set half_width [expr {[microns [$layer getWidth]] / 2.0}]
  set track_pitch [microns [$layer getPitch]]
  set die_top [microns [$die yMax]]

  # Pairs as {low high} in database units: the pair below the first
  # reserved track, then the pair above each one
  set bands {}
  set high [expr {$reserved_offset - $track_pitch + $half_width}]
  if {$high > 0} {
    lappend bands [list [$die yMin] [dbu $high]]
  }
  for {set y $reserved_offset} {$y - $reserved_pitch < $die_top} {set y [expr {$y + $reserved_pitch}]} {
    set low [expr {max(0.0, $y + $track_pitch - $half_width)}]
    set high [expr {min($die_top, $y + $reserved_pitch - $track_pitch + $half_width)}]
    if {$high > $low} {
      lappend bands [list [dbu $low] [dbu $high]]
    }
  }

  # ------------------------------------------------------------------
  # Pins on the reserved layer
  # ------------------------------------------------------------------

  # The pair that holds a pin stays open over the pin's length, and the
  # pin's own net is not written as an obstruction over the pin. Either
  # would put an obstruction corner at the pin's end on the edge, inside
  # the end-of-line keep-out of a top wire that ends on the pin (a via pad
  # reaches 11 nm past the edge), which the router cannot clear.
  set windows {}
  set pin_boxes [dict create]
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict lappend pin_boxes [$bterm getNet] $rect
        foreach band $bands {
          lassign $band low high
          if {[$box yMax] > $low && [$box yMin] < $high} {
            lappend windows [list $low [$box xMin] [$box xMax]]
          }
        }
      }
    }
  }
  puts "pins on $reserved_layer: [llength $windows]"

  # Parts of a rectangle outside another, {x0 y0 x1 y1}
  proc rect_less {rect cut} {
    lassign $rect x0 y0 x1 y1
    lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
    if {$cut_x0 >= $x1 || $cut_x1 <= $x0 || $cut_y0 >= $y1 || $cut_y1 <= $y0} {
      return [list $rect]
    }
    set parts {}
    if {$y0 < $cut_y0} {
      lappend parts [list $x0 $y0 $x1 $cut_y0]
    }
    if {$cut_y1 < $y1} {
      lappend parts [list $x0 $cut_y1 $x1 $y1]
    }
    set low [expr {max($y0, $cut_y0)}]
    set high [expr {min($y1, $cut_y1)}]
    if {$x0 < $cut_x0} {
      lappend parts [list $x0 $low $cut_x0 $high]
    }
    if {$cut_x1 < $x1} {
      lappend parts [list $cut_x1 $low $x1 $high]
    }
    return $parts
  }

  # The pin nets' wires are left out, and their metal on the routing
  # layers, wires and via pads, is written as obstructions instead, less
  # the nets' own pins.
  proc routing_layer {layer} {
    return [expr {[$layer getType] eq "ROUTING"}]
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set written 0
  dict for {net rects} $pin_boxes {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set metal {}
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        if {[routing_layer [$shape getTechLayer]]} {
          lappend metal [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] via_x via_y
      foreach box [$via getBoxes] {
        if {[routing_layer [$box getTechLayer]]} {
          lappend metal [list [$box getTechLayer] [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
            [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
        }
      }
    }
    odb::dbWire_destroy $wire

    foreach item $metal {
      set parts [list [lrange $item 1 end]]
      if {[lindex $item 0] eq $layer} {
        foreach cut $rects {
          set parts [concat {*}[lmap rect $parts {rect_less $rect $cut}]]
        }
      }
      foreach rect $parts {
        odb::dbObstruction_create [block] [lindex $item 0] {*}$rect
        incr written
      }
    }
  }
  puts "pin net shapes written as obstructions: $written"

  # ------------------------------------------------------------------
  # Reserved layer
  # ------------------------------------------------------------------

  # Each pair is closed from edge to edge, less its windows.
  foreach band $bands {
    lassign $band low high
    set spans {}
    foreach window $windows {
      if {[lindex $window 0] == $low} {
        lappend spans [lrange $window 1 2]
      }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x_min x_max
      if {$x_min > $x} {
        odb::dbObstruction_create [block] $layer $x $low $x_min $high
      }
      set x [expr {max($x, $x_max)}]
    }
    if {$x < [$die xMax]} {
      odb::dbObstruction_create [block] $layer $x $low [$die xMax] $high
    }
  }
}

write_abstract_lef -bloat_factor 0 $view_dir/$level.lef

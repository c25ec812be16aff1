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
  for {set y $reserved_offset} {$y - $reserved_pitch < $die_top} {set y [expr {$y + $reserved_pitch}]} {
    set low [expr {max(0.0, $y + $track_pitch - $half_width)}]
    set high [expr {min($die_top, $y + $reserved_pitch - $track_pitch + $half_width)}]
    if {$high > $low} {
      odb::dbObstruction_create [block] $layer \
        [$die xMin] [dbu $low] [$die xMax] [dbu $high]
    }
  }
  # the own pair below the first reserved track
  set high [expr {$reserved_offset - $track_pitch + $half_width}]
  if {$high > 0} {
    odb::dbObstruction_create [block] $layer [$die xMin] [$die yMin] [$die xMax] [dbu $high]
  }
}

write_abstract_lef -bloat_factor 0 $view_dir/$level.lef

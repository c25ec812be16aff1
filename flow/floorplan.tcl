# ------------------------------------------------------------------
# floorplan.tcl : die, tracks, macros, taps and pins
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

read_physical
read_timing
read_verilog $::env(FLOW_NETLIST)
link_design $level
read_constraints

# ------------------------------------------------------------------
# Die and core
# ------------------------------------------------------------------

lassign $die_size die_width die_height
initialize_floorplan \
  -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

set core [[block] getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]

# ------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------

foreach {layer x_offset x_pitch y_offsets y_pitch} $track_grid {
  foreach y_offset $y_offsets {
    make_tracks $layer \
      -x_offset $x_offset -x_pitch $x_pitch \
      -y_offset $y_offset -y_pitch $y_pitch
  }
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc place_instance {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "placed %-36s %-4s at %9.3f %9.3f" [$inst getName] $orientation \
    [microns [$box xMin]] [microns [$box yMin]]]
}

# Columns of stores. Members of a column share its inner edge, so the
# channel beside it has one width from end to end.
if {[info exists macro_columns]} {
  set edge_offset [dict create west 0.0 east 0.0]
  foreach column $macro_columns {
    lassign $column edge orientation alignment members

    set insts {}
    set width 0.0
    set height 0.0
    foreach member $members {
      set inst [find_instance {*}$member]
      lappend insts $inst
      set master [$inst getMaster]
      set width [expr {max($width, [microns [$master getWidth]])}]
      set height [expr {$height + [microns [$master getHeight]]}]
    }
    set height [expr {$height + $column_gap * ([llength $insts] - 1)}]

    switch $alignment {
      north  { set top $core_ury }
      centre { set top [expr {($core_lly + $core_ury + $height) / 2.0}] }
    }

    set offset [dict get $edge_offset $edge]
    foreach inst $insts {
      set master [$inst getMaster]
      set macro_width [microns [$master getWidth]]
      set macro_height [microns [$master getHeight]]
      if {$edge eq "west"} {
        set x [expr {$core_llx + $offset}]
      } else {
        set x [expr {$core_urx - $offset - $macro_width}]
      }
      set y [snap_down [expr {$top - $macro_height}] $macro_pitch_y]
      place_instance $inst $x $y $orientation
      set top [expr {$y - $column_gap}]
    }
    dict set edge_offset $edge [expr {$offset + $width + $column_channel}]
  }
}

# Hardened partitions in an array. Each origin is moved down onto the grid
# that keeps the partition's own tracks on the top's in its orientation,
# and the next row or column starts from there, so no channel grows.
if {[info exists partition_array]} {
  lassign $partition_origin origin_x origin_y
  lassign $partition_track track_offset track_pitch
  set master [[ord::get_db] findMaster $partition_cell]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]

  set columns [lsort -unique [lmap {index slot} $partition_array {lindex $slot 0}]]
  set rows [lsort -unique [lmap {index slot} $partition_array {lindex $slot 1}]]
  set column_x {}
  set x $origin_x
  foreach column $columns {
    set x [snap_down $x $partition_pitch_x]
    dict set column_x $column $x
    set x [expr {$x + $width + $partition_channel}]
  }
  set row_y {}
  set y $origin_y
  foreach row $rows {
    if {[dict get $partition_orient $row] eq "MX"} {
      set phase [expr {fmod(2 * $track_offset - $height, $track_pitch)}]
    } else {
      set phase 0.0
    }
    set y [expr {[snap_down [expr {$y - $phase}] $track_pitch] + $phase}]
    dict set row_y $row $y
    set y [expr {$y + $height + $partition_channel}]
  }

  foreach {index slot} $partition_array {
    lassign $slot column row
    set inst [find_instance $partition_cell [format $partition_pattern $index]]
    place_instance $inst [dict get $column_x $column] [dict get $row_y $row] \
      [dict get $partition_orient $row]
  }
}

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

lassign $macro_halo halo_x halo_y
tapcell \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -distance $tap_distance \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y \
  -row_min_width $row_min_width

# Row pieces beside a macro that are too short for the tap pattern get a
# tap at their west end, so that cells placed there are still tied.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tapped [dict create]
foreach inst [instances_of $tap_cell] {
  set box [$inst getBBox]
  dict lappend tapped [$box yMin] [$box xMin]
}
set added 0
foreach row [[block] getRows] {
  set box [$row getBBox]
  set has_tap 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set has_tap 1
        break
      }
    }
  }
  if {!$has_tap} {
    set inst [odb::dbInst_create [block] $tap_master "TAP_SHORT_ROW_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus LOCKED
    incr added
  }
}
puts "taps added in short rows: $added"

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set edge_sides [dict create west left east right south bottom north top]

# Port names for glob patterns and bus slices written name[low:high]
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern - bus low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names [get_full_name [get_ports "$bus\[$bit\]"]]
      }
    } else {
      foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
      }
    }
  }
  return [lsort -unique $names]
}

# Stretches of an edge go first; the rest of a group takes its whole edge.
set assigned {}
if {[info exists pin_stretches]} {
  foreach {edge from to patterns} $pin_stretches {
    set names [port_names $patterns]
    set assigned [concat $assigned $names]
    set_io_pin_constraint -pin_names $names -region [dict get $edge_sides $edge]:$from-$to
  }
}

foreach {edge patterns} $pin_sides {
  set names {}
  foreach name [port_names $patterns] {
    if {$name ni $assigned} {
      lappend names $name
    }
  }
  if {[llength $names] > 0} {
    set assigned [concat $assigned $names]
    set_io_pin_constraint -pin_names $names -region [dict get $edge_sides $edge]:*
  }
}

set unassigned {}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $assigned} {
    lappend unassigned [get_full_name $port]
  }
}
if {[llength $unassigned] > 0} {
  error "ports without an edge: $unassigned"
}

# The clock pin sits at a fixed point of its edge, on a vertical track.
lassign $clock_pin clock_port clock_edge clock_x
lassign $pin_layers hor_layer ver_layer
foreach {layer x_offset x_pitch y_offsets y_pitch} $track_grid {
  if {$layer eq $ver_layer} {
    set clock_x [expr {[snap_down [expr {$clock_x - $x_offset}] $x_pitch] + $x_offset}]
  }
}
set clock_y [expr {$clock_edge eq "south" ? 0.0 : $die_height}]
place_pin -pin_name $clock_port -layer $ver_layer -location [list $clock_x $clock_y] \
  -force_to_die_boundary

if {$pin_min_distance > 0} {
  place_pins -hor_layers $hor_layer -ver_layers $ver_layer -min_distance $pin_min_distance
} else {
  place_pins -hor_layers $hor_layer -ver_layers $ver_layer
}

# ------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------

save_stage floorplan
write_summary floorplan [utilization]

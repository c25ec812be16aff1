# ------------------------------------------------------------------
# pdn.tcl : power grid
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage floorplan

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

if {[llength $pdn_pin_layers] > 0} {
  define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
} else {
  define_pdn_grid -name core -voltage_domains CORE
}

foreach layer $pdn_rails {
  add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}

foreach {layer width spacing pitch offset} $pdn_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}

proc add_connects {grid connects} {
  foreach {layers cut_pitch} $connects {
    if {$cut_pitch > 0} {
      add_pdn_connect -grid $grid -layers $layers -cut_pitch $cut_pitch
    } else {
      add_pdn_connect -grid $grid -layers $layers
    }
  }
}

add_connects core $pdn_connects

# ------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------

lassign $macro_halo halo_x halo_y
foreach grid $pdn_macro_grids {
  lassign $grid name masters connects
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $masters \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
  add_connects $name $connects
}

pdngen

# ------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------

save_stage pdn

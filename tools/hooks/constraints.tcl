# ------------------------------------------------------------------
# constraints.tcl : laypnr aims its timing at sign-off
# ------------------------------------------------------------------

# Sourced after every read of the constraints. Repairs and reports then
# add sign-off's factors on top of the SDC's derates.
set_signoff_aim

# Repairs run at high effort: the layouts are small enough for the time.
set_effort high

# Every port keeps its buffer: sign-off wants one wherever a port meets
# logic, and the aim would otherwise take some out.
set_opt_config -keep_port_buffers 1

# Registers with loads far apart may be copied where the level's settings
# allow it (register_copies).
if {[info exists ::register_copies]} {
  set_opt_config -copy_registers $::register_copies
}

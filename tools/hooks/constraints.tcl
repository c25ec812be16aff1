# ------------------------------------------------------------------
# constraints.tcl : laypnr aims its layout steps at sign-off
# ------------------------------------------------------------------

# Sourced after every read of the constraints. The aim's layout parts
# stay. Its timing terms (a late-data share of 1.04, crosstalk at twice
# the wire's share, stacked inputs) and the growth of port delays with a
# missed clock are left out, because the project's sign-off times by the
# tables on extracted wires with the SDC's derates alone. With them the
# flow read the slice's setup 55 ps and the top's 260 ps worse than
# sign-off on the same layout (run F5).
set_signoff_aim
set_signoff_parts -crosstalk_terms 0 -fitted_terms 0 -port_growth 0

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

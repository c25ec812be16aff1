# ------------------------------------------------------------------
# constraints.tcl : laypnr aims its timing at sign-off
# ------------------------------------------------------------------

# Sourced after every read of the constraints. Repairs and reports then
# add sign-off's factors on top of the SDC's derates.
set_signoff_aim

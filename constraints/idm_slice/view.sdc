# ------------------------------------------------------------------
# view.sdc : slice constraints for writing its timing views
# ------------------------------------------------------------------

set constraint_dir [file dirname [info script]]
set clk_period     714

source $constraint_dir/clocks.sdc

# The views are written from the routed slice only.
set_propagated_clock [all_clocks]

# No input driver is set, because the timing model would count the
# driver of the clock port into every arc. Scan enable is left free so
# that its arcs stay in the view for the top's scan timing. Port delays
# are left out, since the model ignores them.

source $constraint_dir/load.sdc

# The derates reach only the model's setup and hold arcs, which then hold
# the variation of the slice's own data and clock paths. Without them
# the inputs read up to 24 ps more slack than the flat view. The delay
# arcs carry none and take the top's derate.
source $constraint_dir/derates.sdc

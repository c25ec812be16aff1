# ------------------------------------------------------------------
# rerouted.tcl : laypnr clears markers after the last routing
# ------------------------------------------------------------------

finish_route

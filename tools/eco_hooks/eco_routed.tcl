# ------------------------------------------------------------------
# eco_routed.tcl : laypnr clears markers after the ECO's routing
# ------------------------------------------------------------------

finish_route

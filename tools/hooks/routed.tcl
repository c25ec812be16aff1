# ------------------------------------------------------------------
# routed.tcl : laypnr repairs timing on extracted wires
# ------------------------------------------------------------------

# Sourced after detailed routing, before fill. The markers go first, so
# that the layout can be extracted; the port budgets are then taken again
# from the mean clock arrival on extracted wires.
finish_route
extract_or_estimate
read_constraints

repair_routed_timing \
  -rounds 3 \
  -setup_margin 2 \
  -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules]

# Markers that the repair's routing left
finish_route

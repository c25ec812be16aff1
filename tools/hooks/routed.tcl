# ------------------------------------------------------------------
# routed.tcl : laypnr repairs timing on extracted wires
# ------------------------------------------------------------------

# Sourced after detailed routing, before fill
repair_routed_timing \
  -rounds 3 \
  -setup_margin 2 \
  -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules]

# Markers that the router's rounds left, mostly at store pins
finish_route

# ------------------------------------------------------------------
# unextracted.tcl : laypnr times a layout that extraction refused
# ------------------------------------------------------------------

# Sign-off extracts a layout with opens too. The extraction for timing
# hands its wires to the timer and only warns of the faults, where the
# global routes read the top's setup up to 120 ps off (run F5).
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules -for_timing

# ------------------------------------------------------------------
# constraints.tcl : the ECO reads constraints as the flow does
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. hooks constraints.tcl]

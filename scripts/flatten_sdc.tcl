# ------------------------------------------------------------------
# flatten_sdc.tcl : one mode's constraints written flat by sta
# ------------------------------------------------------------------

proc need {file} {
  if {$file eq {} || ![file readable $file]} {
    error "missing input '$file'"
  }
  return $file
}

foreach lib $::env(FLATTEN_LIBS) {
  read_liberty [need $lib]
}
read_verilog [need $::env(FLATTEN_NETLIST)]
link_design $::env(FLATTEN_LEVEL)
read_spef [need $::env(FLATTEN_SPEF)]

# The port budgets count from the routed tree's mean arrival, which the
# sign-off procedures find once the tree is marked as built.
set ::clock_tree_built 1
read_sdc [need $::env(FLATTEN_SDC)]

write_sdc -no_timestamp $::env(FLATTEN_OUT)
if {![file size $::env(FLATTEN_OUT)]} {
  error "write_sdc wrote an empty file"
}
puts "flatten_sdc: $::env(FLATTEN_SDC) written flat to $::env(FLATTEN_OUT)"

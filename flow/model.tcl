# ------------------------------------------------------------------
# model.tcl : timing model of a partition at one corner
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set view_dir $build_dir/views
set corner $::env(FLOW_CORNER)
file mkdir $view_dir

# the top has no view settings: its routed layout
if {![info exists view_stage]} {
  set view_stage route
}
open_stage $view_stage
read_timing

# The view SDC sets no driving cell: one on the clock port would be
# counted into every arc of the model.
read_sdc $::env(FLOW_VIEW_SDC)

# Before the clock tree the clock net is one wire to every register, so
# its propagated latency means nothing: the model takes ideal clocks.
if {$view_stage eq "place"} {
  unset_propagated_clock [all_clocks]
}

source $::env(FLOW_PLATFORM)/setRC.tcl
set_layers
if {$view_stage eq "place"} {
  estimate_parasitics -placement
} else {
  read_spef $build_dir/final.spef
}
write_timing_model -library_name ${level}_$corner -cell_name $level \
  $view_dir/${level}_$corner.lib

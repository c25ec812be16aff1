# ------------------------------------------------------------------
# derates.sdc : top on-chip variation
# ------------------------------------------------------------------

# Cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The staging macros have a typical view only, so they take twice the
# derate of the cells at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# The slices take the derate above and nothing more. Their views exist
# at every corner, so the typical-only 10% does not apply. Each timing
# model is written with the slice's own derates, which reach only its
# setup and hold arcs. Its delay arcs carry none and take the global
# derate here, so the variation counts once on either kind.

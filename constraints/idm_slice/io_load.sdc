# ------------------------------------------------------------------
# io_load.sdc : slice load stream, west edge
# ------------------------------------------------------------------

# Load stream inputs
set_input_delay {*}$clk_arrival -max $boundary_delay [get_ports {ld_valid ld_sof ld_tag* ld_data*}]
set_input_delay {*}$clk_arrival -min 0               [get_ports {ld_valid ld_sof ld_tag* ld_data*}]

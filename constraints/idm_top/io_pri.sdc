# ------------------------------------------------------------------
# io_pri.sdc : prior input interface, east edge
# ------------------------------------------------------------------

# Prior beat inputs
set_input_delay {*}$clk_arrival -max 320 [get_ports {pri_valid pri_sof pri_tag* pri_data*}]
set_input_delay {*}$clk_arrival -min 0   [get_ports {pri_valid pri_sof pri_tag* pri_data*}]

# Ready
set_output_delay {*}$clk_arrival -max 320 [get_ports pri_ready]
set_output_delay {*}$clk_arrival -min 0   [get_ports pri_ready]

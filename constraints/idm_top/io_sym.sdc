# ------------------------------------------------------------------
# io_sym.sdc : symbol input interface, west edge
# ------------------------------------------------------------------

# Symbol beat inputs
set_input_delay {*}$clk_arrival -max 290 [get_ports {sym_valid sym_sof sym_data*}]
set_input_delay {*}$clk_arrival -min 0   [get_ports {sym_valid sym_sof sym_data*}]

# Ready
set_output_delay {*}$clk_arrival -max 290 [get_ports sym_ready]
set_output_delay {*}$clk_arrival -min 0   [get_ports sym_ready]

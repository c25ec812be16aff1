# ------------------------------------------------------------------
# io_control.sdc : slice control edge: reset, commands, status
# ------------------------------------------------------------------

# Reset, commands and configuration
set_input_delay {*}$clk_arrival -max $boundary_delay [get_ports {rst_n cmd_* cfg_*}]
set_input_delay {*}$clk_arrival -min 0               [get_ports {rst_n cmd_* cfg_*}]

# Status
set_output_delay {*}$clk_arrival -max $boundary_delay [get_ports sts_*]
set_output_delay {*}$clk_arrival -min 0               [get_ports sts_*]

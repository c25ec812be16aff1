# ------------------------------------------------------------------
# io_pri.sdc : slice prior stream, east edge
# ------------------------------------------------------------------

# Prior stream inputs
set_input_delay {*}$clk_arrival -max $prior_delay [get_ports pri_*]
set_input_delay {*}$clk_arrival -min 0            [get_ports pri_*]

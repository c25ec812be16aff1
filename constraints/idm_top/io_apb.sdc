# ------------------------------------------------------------------
# io_apb.sdc : APB interface on pclk, south edge
# ------------------------------------------------------------------

# Request inputs
set_input_delay {*}$pclk_arrival -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$pclk_arrival -min 0    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]

# Response outputs
set_output_delay {*}$pclk_arrival -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$pclk_arrival -min 0    [get_ports {apb_prdata* apb_pready apb_pslverr}]

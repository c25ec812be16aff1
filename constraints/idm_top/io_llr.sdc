# ------------------------------------------------------------------
# io_llr.sdc : LLR output interface, east edge
# ------------------------------------------------------------------

# LLR beat outputs
set_output_delay {*}$clk_arrival -max 320 [get_ports {llr_valid llr_sof llr_tag* llr_pass* llr_data*}]
set_output_delay {*}$clk_arrival -min 0   [get_ports {llr_valid llr_sof llr_tag* llr_pass* llr_data*}]

# Ready from the decoder
set_input_delay {*}$clk_arrival -max 320 [get_ports llr_ready]
set_input_delay {*}$clk_arrival -min 0   [get_ports llr_ready]

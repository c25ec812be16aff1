# ------------------------------------------------------------------
# io_llr.sdc : slice LLR stream, east edge
# ------------------------------------------------------------------

# Expected sequence number from the top
set_input_delay {*}$clk_arrival -max $boundary_delay [get_ports llr_next*]
set_input_delay {*}$clk_arrival -min 0               [get_ports llr_next*]

# LLR beat outputs
set_output_delay {*}$clk_arrival -max $boundary_delay [get_ports {llr_valid llr_sof llr_tag* llr_pass* llr_seq* llr_data*}]
set_output_delay {*}$clk_arrival -min 0               [get_ports {llr_valid llr_sof llr_tag* llr_pass* llr_seq* llr_data*}]

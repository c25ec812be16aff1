# ------------------------------------------------------------------
# io_scan.sdc : slice scan enable and chains
# ------------------------------------------------------------------

# Scan enable and chain inputs
set_input_delay {*}$clk_arrival -max $boundary_delay [get_ports {scan_en scan_in*}]
set_input_delay {*}$clk_arrival -min 0               [get_ports {scan_en scan_in*}]

# Chain outputs
set_output_delay {*}$clk_arrival -max $boundary_delay [get_ports scan_out*]
set_output_delay {*}$clk_arrival -min 0               [get_ports scan_out*]

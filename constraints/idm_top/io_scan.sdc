# ------------------------------------------------------------------
# io_scan.sdc : scan enable and chains, south edge
# ------------------------------------------------------------------

# The tester takes 4 ns of the 10 ns shift cycle. In functional mode
# and in the flow the same share of the core period is used, so the
# chain ends are placed and buffered for shift at the faster clock.
set scan_delay [expr {0.4 * $clk_period}]

# Scan enable and chain inputs
set_input_delay {*}$clk_arrival -max $scan_delay [get_ports {scan_en scan_in*}]
set_input_delay {*}$clk_arrival -min 0           [get_ports {scan_en scan_in*}]

# Chain outputs
set_output_delay {*}$clk_arrival -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$clk_arrival -min 0           [get_ports scan_out*]

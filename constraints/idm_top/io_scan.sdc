# ------------------------------------------------------------------
# io_scan.sdc : scan enable and chains, south edge
# ------------------------------------------------------------------

# The tester takes 4 ns of the 10 ns shift cycle (scan_share 0.4). In
# mode func the chain ports carry no data, so they take a token 1% of
# the period (scan_share 0.01), and a slice's chain end has nearly the
# whole core period to reach the south edge.
set scan_delay [expr {$scan_share * $clk_period}]

# Scan enable and chain inputs
set_input_delay {*}$clk_arrival -max $scan_delay [get_ports {scan_en scan_in*}]
set_input_delay {*}$clk_arrival -min 0           [get_ports {scan_en scan_in*}]

# Chain outputs
set_output_delay {*}$clk_arrival -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$clk_arrival -min 0           [get_ports scan_out*]

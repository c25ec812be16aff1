# ------------------------------------------------------------------
# cdc.sdc : clk and pclk crossings, asynchronous resets
# ------------------------------------------------------------------

# One core period, the longest delay allowed on any crossing
set crossing_delay 714

# First stages of the two-flop synchronizers
set first_stages [get_pins *.stage1*/D]

# ------------------------------------------------------------------
# Handshake toggles and levels
# ------------------------------------------------------------------
# Request and status acknowledge from pclk are sampled asynchronously by
# the first stage, so the path is bounded instead of timed to a clk edge.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks pclk] -to $first_stages
# An asynchronous sample has no hold requirement.
set_false_path -hold -from [get_clocks pclk] -to $first_stages

# Acknowledge, configuration valid and status request from clk are
# sampled asynchronously by the first stage in the pclk domain.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk] -to $first_stages
# An asynchronous sample has no hold requirement.
set_false_path -hold -from [get_clocks clk] -to $first_stages

# ------------------------------------------------------------------
# Transfer words
# ------------------------------------------------------------------
# The configuration word and FLUSH are held stable from the request
# toggle until the acknowledge returns, and clk takes them two
# synchronizer stages after the toggle, so one core period is enough.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_cells {*.xfer_cfg* *.xfer_flush*}] -to [get_clocks clk]
# Held data is taken only once it has settled, so hold has no meaning.
set_false_path -hold -from [get_cells {*.xfer_cfg* *.xfer_flush*}] -to [get_clocks clk]

# The status word is held stable in the same way until pclk has
# synchronized the status request and taken it.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_cells *.sts_data*] -to [get_clocks pclk]
# Held data is taken only once it has settled, so hold has no meaning.
set_false_path -hold -from [get_cells *.sts_data*] -to [get_clocks pclk]

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------
# rst_n and presetn are asserted asynchronously and reach only the
# first stage of their own domain's synchronizer, so they are bounded
# like the other crossings.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] -to $first_stages
# The reset is sampled asynchronously, so there is no hold requirement.
set_false_path -hold -from [get_ports {rst_n presetn}] -to $first_stages

# ------------------------------------------------------------------
# rules.sdc : slice design rules beyond the libraries'
# ------------------------------------------------------------------

# Fanout
# The libraries set no fanout limit. The flow's repairs read this one,
# and the clock tree's leaf clusters (up to 51 sinks) stay within it.
set_max_fanout 64 [current_design]

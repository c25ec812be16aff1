kind = "block"
kit = "asap7"
cells = 140000                 # twice the 70,000-cell estimate: a ceiling

# SS is 0.63 V, 100 C; hold is also checked at FF
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[limits]
ir_drop_pct = 0.5              # 3% shared: 2.5% top grid, 0.5% inside a slice

[routing]
top_layer = "M6"               # every third M6 track is left to the top
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_64x256 = 3.0

# outline re-derived at 62% utilization from the routed slice of
# release 1.1.1 (21,034 um2 of cells and macros in a 1.08 um core margin):
# about 186.4 x 186.4 um; release 1.1.1's 188.16 x 188.16 um gave 60.8%
[[goal]]
figure = "die_area_um2"
max = 34900

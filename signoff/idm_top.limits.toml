kind = "block"
kit = "asap7"
cells = 50000                  # twice the 25,000-cell estimate: a ceiling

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
max_delay_ns = 0.714           # crossings and asynchronous inputs: one core period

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

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pri_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan shift at 100 MHz takes the APB budget
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# drive and load of every other port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2.5              # 3% shared: 2.5% top grid, 0.5% inside a slice

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 8.0

# sustained rate, workload run (5.3 line symbols a cycle)
[[goal]]
figure = "bench_line_symbols_per_kcycle"
min = 5300

# last prior to first LLR of the next pass, engine free
[[goal]]
figure = "bench_turnaround_cycles"
max = 38

# outline follows the slices at 62%, with release 1.1.1's columns,
# margins and 10 um channels: about 458.2 x 393.2 um, aspect 1.17:1
[[goal]]
figure = "die_area_um2"
max = 180600

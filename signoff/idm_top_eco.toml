# ------------------------------------------------------------------
# idm_top_eco.toml : sign-off of the block top after ECOs 1 and 2
# ------------------------------------------------------------------
# The bump feed points are generated from the routed top (make
# bump-sources) and checked against it by make check-bump-sources.
include = ["signoff/idm_top.limits.toml", "signoff/idm_top.bumps.toml"]
design  = "designs/idm_top_eco.json"
patience = 3

# The reference is the patched RTL synthesized anew; the layout is the
# frozen one with the ECO's cells and wires, and the ECO'd slices.
[files]
synth = "build/eco/idm_top/synth/idm_top.v"
def   = "build/eco/idm_top/final.def"
gds   = "build/eco/idm_top/final.gds"

# ------------------------------------------------------------------
# Modes and port budgets beyond the specification's
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/idm_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/idm_top/shift.sdc"]

# scan ports carry no function in func and take a token 1% share there
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.00714]
output_ns = [0.0, 0.00714]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# functional ports keep their budgets while the tester shifts at 10 ns
[[timing.port]]
name      = "sym_*"
modes     = ["shift"]
input_ns  = [0.0, 0.29]
output_ns = [0.0, 0.29]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "pri_*"
modes     = ["shift"]
input_ns  = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "llr_*"
modes     = ["shift"]
input_ns  = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------
# Macros and the hardened slice
# ------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name   = "idm_slice"
lef    = "build/eco/idm_slice/views/idm_slice.lef"
gds    = "build/eco/idm_slice/final.gds"
lib    = { slow = "build/eco/idm_slice/views/idm_slice_SS.lib", typical = "build/eco/idm_slice/views/idm_slice_TT.lib", fast = "build/eco/idm_slice/views/idm_slice_FF.lib" }
report = "build/signoff/idm_slice_eco/report.json"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chained in the layout flow"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------
# Where a scan chain changes between clk and pclk, the layout places a
# latch that holds the shifted bit for half a cycle.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches at the chain's two clock changes, placed by the layout flow"

# CFG takes pwdata[11:8], [6:4] and [3:0]; bit 7 and bits 31:12 are
# reserved, ignored on write and read as zero (interface, registers).
[[allow]]
what   = "unread_input"
names  = ["apb_pwdata"]
reason = "reserved bits of the APB write data (bit 7 and 31:12) are ignored on write"

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.cfg_ack", "u_apb_regs.cfg_req", "u_apb_regs.cfg_valid", "u_apb_regs.sts_ack", "u_apb_regs.sts_req"]
reason = "toggle request and acknowledge of the configuration and status transfers, and the core's configuration request level, each through two flops"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_ctrl.u_core_sync.stage1"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and synchronized into clk"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_reset_ctrl.u_apb_active_sync.stage1", "u_reset_ctrl.u_apb_sync.stage1"]
modes  = ["func"]
reason = "APB reset, synchronized into pclk, and into clk, where it resets the clk side of both transfers and gates the core's take of a configuration transfer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.xfer_cfg", "u_apb_regs.xfer_flush"]
to     = ["u_apb_regs.cfg_bm_shift", "u_apb_regs.cfg_llr_shift", "u_apb_regs.cfg_prior_gain", "u_apb_regs.flush"]
reason = "transfer register held stable from the request toggle until the acknowledge returns; taken when the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.sts_data"]
to     = ["u_apb_regs.status"]
reason = "status word held stable until pclk has synchronized the status request and taken it"

# ------------------------------------------------------------------
# ECOs 1 and 2 against the frozen layout
# ------------------------------------------------------------------
# Ports, pins, outline, clock tree and every placed cell stay as release
# 1.2 left them. The ECOs' wires stay below M6, and the straps above.
# ECO 1 adds 7 cells (the ID read) and ECO 2 adds 8 (the transfers
# across a core reset).
[frozen]
start  = "build/idm_top/final.def"
keep   = ["ports", "pins", "outline", "clock_tree", "placement"]
layers = ["M6", "M7", "M8", "M9", "V6", "V7", "V8"]

[[goal]]
figure = "cells_added"
max    = 15

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "nets_rerouted"

# ------------------------------------------------------------------
# idm_top.toml : sign-off configuration of the block top level
# ------------------------------------------------------------------
include = "signoff/idm_top.limits.toml"
design  = "designs/idm_top.json"
patience = 3

[files]
synth = "build/idm_top/synth/idm_top.v"
def   = "build/idm_top/final.def"
gds   = "build/idm_top/final.gds"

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
name = "idm_slice"
lef  = "build/idm_slice/views/idm_slice.lef"
gds  = "build/idm_slice/final.gds"
lib  = { slow = "build/idm_slice/views/idm_slice_SS.lib", typical = "build/idm_slice/views/idm_slice_TT.lib", fast = "build/idm_slice/views/idm_slice_FF.lib" }

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chained in the layout flow"

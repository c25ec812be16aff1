# ------------------------------------------------------------------
# idm_slice_eco.toml : sign-off of the slice after ECO 1
# ------------------------------------------------------------------
include = "signoff/idm_slice.limits.toml"
design  = "designs/idm_slice_eco.json"

# The reference is the patched RTL synthesized anew; the layout is the
# frozen one with the ECO's cells and wires.
[files]
synth = "build/eco/idm_slice/synth/idm_slice.v"
def   = "build/eco/idm_slice/final.def"
gds   = "build/eco/idm_slice/final.gds"

# ------------------------------------------------------------------
# Modes and port budgets
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/idm_slice/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/idm_slice/shift.sdc"]

# every slice port is registered at both ends: half a period each side
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.357]
output_ns = [0.0, 0.357]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# the prior port leaves the top through its stream checks: 70% to the top
[[timing.port]]
name      = "pri_*"
modes     = ["func"]
input_ns  = [0.0, 0.499]
output_ns = [0.0, 0.357]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# the kit ships an empty stub for this one
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# the top's staging store, for the bench, which runs the whole block
[[macro]]
name  = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chained in the layout flow"

# ------------------------------------------------------------------
# Registers that synthesis joined
# ------------------------------------------------------------------
# The branch-metric unit's registers are joined and recoded by
# synthesis where they are equal or complementary from reset on, which
# the register-by-register comparison cannot follow. The whole routed
# netlist is proved equal to the RTL by the equivalence step
# (tools/README.rst, section 5).
[[retimed]]
registers = ["u_bm.*"]
reason    = "synthesis joins equal and complementary branch-metric registers; the equivalence step proves the routed netlist equal to the RTL"

# ------------------------------------------------------------------
# ECO 1 against the frozen layout
# ------------------------------------------------------------------
# Ports, pins, outline, clock tree and every placed cell stay as release
# 1.2 left them. The slice's own layers, M1 to M6, are not held: the
# router takes the ECO's nets up to M6 and moves a few neighbouring wires
# (specification, section 14.3). Nothing may appear above them.
[frozen]
start  = "build/idm_slice/final.def"
keep   = ["ports", "pins", "outline", "clock_tree", "placement"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]

[[goal]]
figure = "cells_added"
max    = 64

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "nets_rerouted"

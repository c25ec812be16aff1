# ------------------------------------------------------------------
# func.sdc : slice functional mode
# ------------------------------------------------------------------

set constraint_dir [file dirname [info script]]
set clk_period     714

source $constraint_dir/clocks.sdc

# Scan enable is held low in functional operation.
set_case_analysis 0 [get_ports scan_en]

source $constraint_dir/drive.sdc
source $constraint_dir/load.sdc
source $constraint_dir/rules.sdc
source $constraint_dir/derates.sdc

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
# Every port but scan is registered next to its pin and again at the
# top, so the cycle is split evenly across the boundary. The scan ports
# pass straight through and take the same split. The prior port is
# driven through the top's stream checks and takes its own split.
source /opt/signoff/sdc.tcl
set clk_arrival    [at_mean_arrival clk]
set boundary_delay [expr {$clk_period / 2.0}]
set prior_delay    [expr {$clk_period * 0.70}]

source $constraint_dir/io_control.sdc
source $constraint_dir/io_load.sdc
source $constraint_dir/io_pri.sdc
source $constraint_dir/io_llr.sdc
source $constraint_dir/io_scan.sdc

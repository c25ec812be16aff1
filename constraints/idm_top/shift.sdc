# ------------------------------------------------------------------
# shift.sdc : top scan shift mode
# ------------------------------------------------------------------

set constraint_dir [file dirname [info script]]
set clk_period     10000
set scan_share     0.4

source $constraint_dir/clocks.sdc

# Scan enable is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

source $constraint_dir/drive.sdc
source $constraint_dir/load.sdc
source $constraint_dir/rules.sdc
source $constraint_dir/derates.sdc

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
# The functional and APB ports keep their budgets while the chains
# shift, so that every port stays constrained in this mode too.
source /opt/signoff/sdc.tcl
set clk_arrival  [at_mean_arrival clk]
set pclk_arrival [at_mean_arrival pclk]

source $constraint_dir/io_sym.sdc
source $constraint_dir/io_pri.sdc
source $constraint_dir/io_llr.sdc
source $constraint_dir/io_apb.sdc
source $constraint_dir/io_scan.sdc

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------
source $constraint_dir/cdc.sdc

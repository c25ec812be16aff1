# ------------------------------------------------------------------
# gatesim.mk : gate-level scan shift and reset simulations
# ------------------------------------------------------------------

BUILD ?= build

# Routed netlists
GATESIM_SLICE_NETLIST ?= $(BUILD)/idm_slice/final.v
GATESIM_TOP_NETLIST   ?= $(BUILD)/idm_top/final.v

# Stitch reports of the same flow run; a missing one fails the scan run.
GATESIM_SLICE_STITCH   ?= $(BUILD)/idm_slice/reports/scan_chains.rpt
GATESIM_TOP_STITCH     ?= $(BUILD)/idm_top/reports/scan_chains.rpt
GATESIM_REQUIRE_STITCH ?= 1

GATESIM_OUT        ?= $(BUILD)/gatesim
GATESIM_THREADS    ?= 4
GATESIM_SEED       ?= 1
GATESIM_MAX_LENGTH ?= 512
GATESIM_TIME_LIMIT ?= 1800
GATESIM_PLUSARGS   ?=

GATESIM_SIM        ?= $(or $(SIM),poppy)

gatesim_env = GATESIM_SIM=$(GATESIM_SIM) GATESIM_OUT=$(GATESIM_OUT) \
  GATESIM_THREADS=$(GATESIM_THREADS) GATESIM_SEED=$(GATESIM_SEED) \
  GATESIM_SLICE_NETLIST=$(GATESIM_SLICE_NETLIST) GATESIM_TOP_NETLIST=$(GATESIM_TOP_NETLIST) \
  GATESIM_SLICE_STITCH=$(GATESIM_SLICE_STITCH) GATESIM_TOP_STITCH=$(GATESIM_TOP_STITCH) \
  GATESIM_REQUIRE_STITCH=$(GATESIM_REQUIRE_STITCH) GATESIM_MAX_LENGTH=$(GATESIM_MAX_LENGTH) \
  GATESIM_TIME_LIMIT=$(GATESIM_TIME_LIMIT) GATESIM_PLUSARGS="$(GATESIM_PLUSARGS)"

.PHONY: gatesim gatesim-scan gatesim-reset

# Every chain of the top shifted end to end
gatesim-scan: $(GATESIM_SLICE_NETLIST) $(GATESIM_TOP_NETLIST)
	$(gatesim_env) tools/run_gatesim.sh scan

# No control output unknown after both resets
gatesim-reset: $(GATESIM_SLICE_NETLIST) $(GATESIM_TOP_NETLIST)
	$(gatesim_env) tools/run_gatesim.sh reset

gatesim: gatesim-scan gatesim-reset

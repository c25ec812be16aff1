# ------------------------------------------------------------------
# ci.mk : checks run on every landing
# ------------------------------------------------------------------

SIGNOFF ?= signoff
CI_CORES ?= 8

cell_report = python3 scripts/cell_report.py $(2) --level $(1) $(4) \
  --approved $(LIB_DIR)/approved_cells.txt --out $(BUILD)/$(1)/reports/cells_$(3).txt

.PHONY: check-placed check-slack check-routed cell-reports signoff-function signoff-early eco-start-ci

# Placed setup WNS at SS within 5% of the period at each level
PLACED_WNS_LIMIT_PS ?= -36
check-slack: $(BUILD)/$(SLICE)/place.odb $(BUILD)/$(TOP)/place.odb
	@status=0; \
	 for level in $(SLICE) $(TOP); do \
	   python3 scripts/check_slack.py $(BUILD)/$$level/reports/place.summary --level $$level \
	     --limit-ps $(PLACED_WNS_LIMIT_PS) || status=1; \
	 done; \
	 exit $$status

# Routed slack at both corners and the router's rule check, misses
# passing only where signoff/pending lists them
check-routed: $(call result_dir,$(SLICE))/route.odb $(call result_dir,$(TOP))/route.odb
	@status=0; \
	 for level in $(SLICE) $(TOP); do \
	   python3 scripts/check_routed.py $(call result_summary,$$level) --level $$level || status=1; \
	 done; \
	 exit $$status

# Legal macros and cells, and every supply pin connected
check_placed = CHECK_LEVEL=$(1) CHECK_DEF=$(BUILD)/$(1)/$(2).def \
  CHECK_TECH_LEF=$(TECH_LEF) CHECK_LEFS="$(call lefs,$(1))" \
  $(CHECK_PNR) scripts/check_placed.tcl
check-placed: $(BUILD)/$(SLICE)/place.def $(BUILD)/$(TOP)/place.def $(BUILD)/$(SLICE)/final.def $(BUILD)/$(TOP)/final.def
	@status=0; \
	 $(call check_placed,$(SLICE),place) || status=1; \
	 $(call check_placed,$(TOP),place) || status=1; \
	 $(call check_placed,$(SLICE),final) || status=1; \
	 $(call check_placed,$(TOP),final) || status=1; \
	 exit $$status

# Cell-list compliance and Vt mix of every netlist and database, the
# ECO's too
ECO_CELL_REPORTS := $(if $(filter 1,$(ECO)),$(foreach level,$(SLICE) $(TOP),\
  $(ECO_BUILD)/$(level)/synth/$(level).v $(ECO_BUILD)/$(level)/final.v $(ECO_BUILD)/$(level)/final.def))
eco_cell_report = $(call cell_report,$(1),$(ECO_BUILD)/$(1)/$(2),$(3)) --out $(ECO_BUILD)/$(1)/reports/cells_$(3).txt

cell-reports: $(NETLIST_$(SLICE)) $(NETLIST_$(TOP)) $(BUILD)/$(SLICE)/place.def $(BUILD)/$(TOP)/place.def \
		$(BUILD)/$(SLICE)/final.def $(BUILD)/$(TOP)/final.def $(BUILD)/$(SLICE)/final.v $(BUILD)/$(TOP)/final.v \
		$(ECO_CELL_REPORTS)
	@status=0; \
	 $(call cell_report,$(SLICE),$(NETLIST_$(SLICE)),synth) || status=1; \
	 $(call cell_report,$(TOP),$(NETLIST_$(TOP)),synth) || status=1; \
	 $(call cell_report,$(SLICE),$(BUILD)/$(SLICE)/place.def,place,--checkpoint) || status=1; \
	 $(call cell_report,$(TOP),$(BUILD)/$(TOP)/place.def,place,--checkpoint) || status=1; \
	 $(call cell_report,$(SLICE),$(BUILD)/$(SLICE)/final.v,final_netlist) || status=1; \
	 $(call cell_report,$(TOP),$(BUILD)/$(TOP)/final.v,final_netlist) || status=1; \
	 $(call cell_report,$(SLICE),$(BUILD)/$(SLICE)/final.def,final) || status=1; \
	 $(call cell_report,$(TOP),$(BUILD)/$(TOP)/final.def,final) || status=1; \
	 $(if $(ECO_CELL_REPORTS),$(foreach level,$(SLICE) $(TOP),\
	   $(call eco_cell_report,$(level),synth/$(level).v,eco_synth) || status=1; \
	   $(call eco_cell_report,$(level),final.v,eco_final_netlist) || status=1; \
	   $(call eco_cell_report,$(level),final.def,eco_final) || status=1;)) \
	 exit $$status

# Bench and mutants at the top on the judged RTL (the ECO's patched copy
# by default), design rules at both levels of it and of the frozen RTL
signoff-function: $(if $(filter 1,$(ECO)),$(ECO_SRC)/patched)
	$(SIGNOFF) run $(call signoff_config,$(TOP)) --only lock,design,bench,coverage,mutants -j $(CI_CORES) \
	  --out $(BUILD)/signoff/$(TOP)_function
	$(SIGNOFF) run $(call signoff_config,$(SLICE)) --only lock,design -j $(CI_CORES) --out $(BUILD)/signoff/$(SLICE)_function
	if test "$(ECO)" = 1; then \
	  $(SIGNOFF) run signoff/$(TOP).toml --only lock,design -j $(CI_CORES) --out $(BUILD)/signoff/$(TOP)_frozen_function && \
	  $(SIGNOFF) run signoff/$(SLICE).toml --only lock,design -j $(CI_CORES) --out $(BUILD)/signoff/$(SLICE)_frozen_function; \
	fi

# Constraints and taps on each placed level
signoff-early: $(BUILD)/$(SLICE)/place.def $(BUILD)/$(TOP)/place.def $(SLICE_VIEWS)
	$(SIGNOFF) run signoff/$(SLICE).toml --early $(BUILD)/$(SLICE)/place.def -j $(CI_CORES)
	$(SIGNOFF) run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/place.def -j $(CI_CORES)

# The ECO's start parasitics of both levels are taken side by side.
eco-start-ci:
	$(MAKE) --no-print-directory -j 2 eco-start

ci:: signoff-function check-model route gds $(if $(filter 1,$(ECO)),eco-start-ci eco eco-synth check-floorplan-eco) \
  check-bump-sources check-floorplan check-placed check-routed cell-reports signoff-early equiv gatesim

# ------------------------------------------------------------------
# Pictures of both routed levels for the README
# ------------------------------------------------------------------
layout_image = IMAGE_TECH_LEF=$(TECH_LEF) IMAGE_LEFS="$(call lefs,$(1))" IMAGE_DEF=$(call result_dir,$(1))/final.def \
  IMAGE_PNG=runs/$(1)_route.png klayout -zz -r scripts/layout_image.py

.PHONY: image images
images: $(call result_dir,$(SLICE))/final.def $(call result_dir,$(TOP))/final.def $(SLICE_LEF)
	$(call layout_image,$(SLICE))
	$(call layout_image,$(TOP))
image: images

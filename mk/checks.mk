# ------------------------------------------------------------------
# checks.mk : flat timing, boundary clock and shift IR drop
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

CHECK_DIR     ?= $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_STA     ?= sta -no_splash -exit -threads $(CHECK_THREADS)
CHECK_OPENROAD ?= openroad -no_splash -exit -threads $(CHECK_THREADS)
CHECK_TCLSH   ?= tclsh

# Routed views of both levels. Each can be pointed at another file,
# for example a placed DEF with its estimated parasitics. They are no
# prerequisites, so a check never starts the flow: every session runs
# again and fails on a file that is missing.
CHECK_SLICE_NETLIST ?= $(BUILD)/$(SLICE)/final.v
CHECK_SLICE_SPEF    ?= $(BUILD)/$(SLICE)/final.spef
CHECK_SLICE_DEF     ?= $(BUILD)/$(SLICE)/final.def
CHECK_TOP_NETLIST   ?= $(BUILD)/$(TOP)/final.v
CHECK_TOP_SPEF      ?= $(BUILD)/$(TOP)/final.spef
CHECK_TOP_DEF       ?= $(BUILD)/$(TOP)/final.def
CHECK_SLICE_MODEL   ?= $(call slice_model,$(1))

# Setup and hold at the slow and fast corners, one corner a session as
# sign-off does. The boundary clock is measured at every corner.
TIMING_CORNERS ?= SS FF
TIMING_MODES   ?= func shift
CLOCK_CORNERS  ?= SS TT FF
IR_CORNER      ?= SS

# Feed points of the top's bumps, included by its sign-off configuration
BUMP_SOURCES  := signoff/$(TOP).bumps.toml

PARTS := $(CHECK_DIR)/parts
MACRO_LIBS := $(foreach m,$(sort $(MACROS_$(SLICE)) $(MACROS_$(TOP))),$(LIB_DIR)/$(m).lib)
CHECK_COMMON := scripts/check_report.tcl

# $(call check_run,NAME,COMMAND,OUTPUTS): a session with its log, the
# log's tail on a failure, and no output left from a failed session
define check_run
	@mkdir -p $(PARTS) $(CHECK_DIR)/logs
	@start=$$(date +%s); \
	 if $(2) > $(CHECK_DIR)/logs/$(1).log 2>&1; then \
	   echo "check $(1) done in $$(( $$(date +%s) - start )) s"; \
	 else \
	   tail -n 20 $(CHECK_DIR)/logs/$(1).log; \
	   echo "check $(1) failed, log in $(CHECK_DIR)/logs/$(1).log"; \
	   rm -f $(3); exit 1; \
	 fi
endef

# ------------------------------------------------------------------
# Flat timing and boundary clock
# ------------------------------------------------------------------

# $(call timing_env,MODE,CORNER,VIEW)
timing_env = CHECK_VIEW=$(3) CHECK_MODE=$(1) CHECK_CORNER=$(2) \
  CHECK_LIBS="$(LIB_$(2)) $(MACRO_LIBS)" \
  CHECK_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) CHECK_SLICE_SPEF=$(CHECK_SLICE_SPEF) \
  CHECK_SLICE_MODEL=$(call CHECK_SLICE_MODEL,$(2)) \
  CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_TOP_SPEF=$(CHECK_TOP_SPEF) \
  CHECK_SDC=constraints/$(TOP)/$(1).sdc \
  CHECK_REPORT=$(PARTS)/timing_$(1)_$(2)_$(3).txt \
  CHECK_MODEL_REPORT=$(PARTS)/timing_$(1)_$(2)_model.txt \
  $(if $(filter func,$(1)),CHECK_CLOCK_REPORT=$(PARTS)/clock_$(2)_$(3).txt \
    CHECK_CLOCK_MODEL_REPORT=$(PARTS)/clock_$(2)_model.txt \
    CHECK_CLOCK_SLICE_REPORT=$(PARTS)/clock_$(2)_slice.txt)

timing_inputs = scripts/flat_timing.tcl scripts/boundary_clock.tcl $(CHECK_COMMON) \
  $(call sdc_files,constraints/$(TOP)/$(1).sdc) FORCE

# A func session also writes the boundary clock part of its corner.
# The model session runs first: the flat one sets its figures beside
# its own.
#   $(call timing_rules,MODE,CORNER)
define timing_rules
timing_outputs_$(1)_$(2)_model := $(PARTS)/timing_$(1)_$(2)_model.txt \
  $(if $(filter func,$(1)),$(PARTS)/clock_$(2)_model.txt)
timing_outputs_$(1)_$(2)_flat  := $(PARTS)/timing_$(1)_$(2)_flat.txt \
  $(if $(filter func,$(1)),$(PARTS)/clock_$(2)_flat.txt)

$$(timing_outputs_$(1)_$(2)_model) &: $(call timing_inputs,$(1))
	$$(call check_run,timing_$(1)_$(2)_model,$(call timing_env,$(1),$(2),model) \
	  $(CHECK_STA) scripts/flat_timing.tcl,$$(timing_outputs_$(1)_$(2)_model))

$$(timing_outputs_$(1)_$(2)_flat) &: $(call timing_inputs,$(1)) $$(timing_outputs_$(1)_$(2)_model) $(if $(filter func,$(1)),$(PARTS)/clock_$(2)_slice.txt)
	$$(call check_run,timing_$(1)_$(2)_flat,$(call timing_env,$(1),$(2),flat) \
	  $(CHECK_STA) scripts/flat_timing.tcl,$$(timing_outputs_$(1)_$(2)_flat))
endef

$(foreach mode,$(sort $(TIMING_MODES) func),$(foreach corner,$(sort $(TIMING_CORNERS) $(CLOCK_CORNERS)),\
  $(eval $(call timing_rules,$(mode),$(corner)))))

# The slice alone, for its own insertion from the clk pin
#   $(call clock_env,CORNER)
clock_env = CHECK_VIEW=slice CHECK_CORNER=$(1) CHECK_LIBS="$(LIB_$(1)) $(MACRO_LIBS)" \
  CHECK_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) CHECK_SLICE_SPEF=$(CHECK_SLICE_SPEF) \
  CHECK_SDC=constraints/$(SLICE)/func.sdc CHECK_REPORT=$(PARTS)/clock_$(1)_slice.txt

$(PARTS)/clock_%_slice.txt: scripts/boundary_clock.tcl $(CHECK_COMMON) \
		$(call sdc_files,constraints/$(SLICE)/func.sdc) FORCE
	$(call check_run,clock_$*_slice,$(call clock_env,$*) $(CHECK_STA) scripts/boundary_clock.tcl,$@)

timing_parts = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),\
  $(PARTS)/timing_$(mode)_$(corner)_model.txt $(PARTS)/timing_$(mode)_$(corner)_flat.txt))
timing_sections = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),\
  "flat_timing $(mode) $(corner) model" "flat_timing $(mode) $(corner) flat"))
clock_parts = $(foreach corner,$(CLOCK_CORNERS),\
  $(PARTS)/clock_$(corner)_slice.txt $(PARTS)/clock_$(corner)_model.txt $(PARTS)/clock_$(corner)_flat.txt)
clock_sections = $(foreach corner,$(CLOCK_CORNERS),\
  "boundary_clock $(corner) slice" "boundary_clock $(corner) model" "boundary_clock $(corner) flat")

.PHONY: check-flat-timing check-boundary-clock check-ir-shift checks

check-flat-timing: $(timing_parts)
	@cat $^ > $(CHECK_DIR)/flat_timing.rpt
	@$(CHECK_TCLSH) $(CHECK_COMMON) $(CHECK_DIR)/flat_timing.rpt $(timing_sections)

check-boundary-clock: $(clock_parts)
	@cat $^ > $(CHECK_DIR)/boundary_clock.rpt
	@$(CHECK_TCLSH) $(CHECK_COMMON) $(CHECK_DIR)/boundary_clock.rpt $(clock_sections)

# ------------------------------------------------------------------
# IR drop in scan shift
# ------------------------------------------------------------------

# The top is fed at the bump feed points of its sign-off configuration,
# the slice at its M6 pins.
#   $(call ir_env,LEVEL,DEF,SPEF)
ir_sources_$(SLICE) :=
ir_sources_$(TOP)   := $(BUMP_SOURCES)
ir_env = CHECK_LEVEL=$(1) CHECK_WORK=$(CHECK_DIR)/ir_$(1) CHECK_SOURCES=$(ir_sources_$(1)) \
  CHECK_DEF=$(2) CHECK_SPEF=$(3) CHECK_TECH_LEF=$(TECH_LEF) CHECK_LEFS="$(call result_lefs,$(1))" \
  CHECK_LIBS="$(call result_libs,$(1),$(IR_CORNER))" CHECK_SDC=constraints/$(1)/shift.sdc \
  CHECK_PLATFORM=$(PLATFORM_DIR) CHECK_REPORT=$(PARTS)/ir_$(1).txt \
  CHECK_SLICE_REPORT=$(PARTS)/ir_$(SLICE).txt

$(PARTS)/ir_$(SLICE).txt: scripts/ir_drop.tcl $(CHECK_COMMON) \
		$(call sdc_files,constraints/$(SLICE)/shift.sdc) FORCE
	$(call check_run,ir_$(SLICE),$(call ir_env,$(SLICE),$(CHECK_SLICE_DEF),$(CHECK_SLICE_SPEF)) \
	  $(CHECK_OPENROAD) scripts/ir_drop.tcl,$@)

# The slice's shift power, from its own part, is a macro power here.
$(PARTS)/ir_$(TOP).txt: scripts/ir_drop.tcl $(CHECK_COMMON) $(BUMP_SOURCES) \
		$(call sdc_files,constraints/$(TOP)/shift.sdc) $(PARTS)/ir_$(SLICE).txt FORCE
	$(call check_run,ir_$(TOP),$(call ir_env,$(TOP),$(CHECK_TOP_DEF),$(CHECK_TOP_SPEF)) \
	  $(CHECK_OPENROAD) scripts/ir_drop.tcl,$@)

check-ir-shift: $(PARTS)/ir_$(SLICE).txt $(PARTS)/ir_$(TOP).txt
	@cat $^ > $(CHECK_DIR)/ir_shift.rpt
	@$(CHECK_TCLSH) $(CHECK_COMMON) $(CHECK_DIR)/ir_shift.rpt "ir_drop $(SLICE) shift" "ir_drop $(TOP) shift"

checks: check-flat-timing check-boundary-clock check-ir-shift

# ------------------------------------------------------------------
# Bump feed points of the top
# ------------------------------------------------------------------

# The top's sign-off configuration includes the feed points of one bump
# per rail every 40 um, so every run judges the drop at the bumps. The
# file is committed: bump-sources writes it again from the routed top,
# and check-bump-sources fails where it differs from the generator's.
BUMP_PITCH   ?= 40
bump_command  = python3 scripts/bump_sources.py --def $(1) --pitch $(BUMP_PITCH) --out $(2)

.PHONY: bump-sources check-bump-sources
bump-sources: $(BUILD)/$(TOP)/final.def
	$(call bump_command,$<,$(BUMP_SOURCES))

check-bump-sources: scripts/bump_sources.py
	@mkdir -p $(CHECK_DIR)
	@$(call bump_command,$(CHECK_TOP_DEF),$(CHECK_DIR)/$(notdir $(BUMP_SOURCES)))
	@if cmp -s $(BUMP_SOURCES) $(CHECK_DIR)/$(notdir $(BUMP_SOURCES)); then \
	   echo "check-bump-sources: $(BUMP_SOURCES) matches $(CHECK_TOP_DEF)"; \
	 else \
	   diff $(BUMP_SOURCES) $(CHECK_DIR)/$(notdir $(BUMP_SOURCES)) | cut -c1-120 | head -n 8; \
	   echo "check-bump-sources: $(BUMP_SOURCES) is stale against $(CHECK_TOP_DEF); run make bump-sources"; \
	   exit 1; \
	 fi

# Feed points of other pitches, for trials on a copy of the configuration
$(BUILD)/$(TOP)/bump_sources_%.toml: scripts/bump_sources.py $(BUILD)/$(TOP)/final.def
	python3 scripts/bump_sources.py --def $(BUILD)/$(TOP)/final.def --pitch $* --out $@

# ------------------------------------------------------------------
# Drop maps
# ------------------------------------------------------------------

# Pictures of the top's drop and grid currents from an analysis folder
# with NET.voltage.csv and NET.current.csv: a sign-off run's ir folder,
# or $(CHECK_DIR)/ir_$(TOP) with IR_MAP_SUPPLY=0.63 for shift.
IR_MAP_DIR    ?= $(BUILD)/signoff/$(TOP)/ir
IR_MAP_SUPPLY ?= 0.7
IR_MAP_MAX_MV ?= 20
ir_map = python3 scripts/ir_map.py --voltage $(IR_MAP_DIR)/$(1).voltage.csv \
  --current $(IR_MAP_DIR)/$(1).current.csv --supply $(2) --net $(1) --def $(CHECK_TOP_DEF) \
  --lef $(SLICE_LEF) $(foreach m,$(MACROS_$(TOP)),--lef $(LIB_DIR)/$(m).lef) \
  --sources $(BUMP_SOURCES) --max-mv $(IR_MAP_MAX_MV) --out $(IR_MAP_DIR)/$(1).png

.PHONY: ir-map
ir-map:
	$(call ir_map,VDD,$(IR_MAP_SUPPLY))
	$(call ir_map,VSS,0)


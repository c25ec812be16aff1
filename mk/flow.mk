# ------------------------------------------------------------------
# flow.mk : layout stages of both levels, up to placement
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

BUILD        ?= build
THREADS      ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR          ?= openroad
PNR_FLAGS    ?= -exit -no_splash -threads $(THREADS)
CHECK_PNR    ?= openroad -exit -no_splash -threads 1

SLICE := idm_slice
TOP   := idm_top

# Restricted libraries, every approved threshold flavour. The library
# makefile names them; these stand in where it is missing. The flow
# itself runs at SS.
FLOW_CORNER  ?= SS
VIEW_CORNERS ?= SS TT FF
LIB_DIR      ?= build/lib
LIB_TECH_LEF ?= $(LIB_DIR)/asap7_tech.lef
LIB_CELL_LEF ?= $(LIB_DIR)/asap7_cells.lef
LIB_SS       ?= $(wildcard $(LIB_DIR)/asap7_*_SS.lib.gz)
LIB_TT       ?= $(wildcard $(LIB_DIR)/asap7_*_TT.lib.gz)
LIB_FF       ?= $(wildcard $(LIB_DIR)/asap7_*_FF.lib.gz)
TECH_LEF     := $(LIB_TECH_LEF)
CELL_LEF     := $(LIB_CELL_LEF)

MACROS_$(SLICE) := fakeram_256x128 fakeram7_64x256
MACROS_$(TOP)   := fakeram7_256x256

NETLIST_$(SLICE)  ?= $(BUILD)/$(SLICE)/synth/$(SLICE).v
NETLIST_$(TOP)    ?= $(BUILD)/$(TOP)/synth/$(TOP).v
SDC_$(SLICE)      ?= constraints/$(SLICE)/flow.sdc
SDC_$(TOP)        ?= constraints/$(TOP)/flow.sdc
SHIFT_SDC_$(SLICE) ?= constraints/$(SLICE)/shift.sdc
SHIFT_SDC_$(TOP)   ?= constraints/$(TOP)/shift.sdc
VIEW_SDC_$(SLICE) ?= constraints/$(SLICE)/view.sdc

# The slice is a hardened block at the top: its abstract, and a timing
# model at each corner. The top's flow reads the SS model.
SLICE_VIEW_DIR := $(BUILD)/$(SLICE)/views
SLICE_LEF      := $(SLICE_VIEW_DIR)/$(SLICE).lef
slice_model     = $(SLICE_VIEW_DIR)/$(SLICE)_$(1).lib
SLICE_VIEWS    := $(SLICE_LEF) $(foreach corner,$(VIEW_CORNERS),$(call slice_model,$(corner)))

# $(call libs,LEVEL,CORNER): cells at a corner and the level's blocks
libs = $(LIB_$(2)) $(foreach m,$(MACROS_$(1)),$(LIB_DIR)/$(m).lib) \
       $(if $(filter $(TOP),$(1)),$(call slice_model,$(2)))
lefs = $(CELL_LEF) $(foreach m,$(MACROS_$(1)),$(LIB_DIR)/$(m).lef) \
       $(if $(filter $(TOP),$(1)),$(SLICE_LEF))

# ------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------

# Tool-specific hook scripts, sourced by the stages where present
FLOW_HOOKS ?=
hook_files  = $(if $(FLOW_HOOKS),$(wildcard $(FLOW_HOOKS)/*.tcl))

# Constraints a stage reads: the flow SDC, and for the clock tree and
# route stages also the shift SDC of their hold repair on the chains.
# The view SDC is read by the model stages only, so a change to it
# reruns no synthesis or layout stage.
flow_sdc_files  = $(call sdc_files,$(SDC_$(1)))
shift_sdc_files = $(call sdc_files,$(SHIFT_SDC_$(1)))
view_sdc_files  = $(call sdc_files,$(VIEW_SDC_$(1)))

# $(inputs_STAGE) with $(1) the level
inputs_floorplan = $(TECH_LEF) $(call lefs,$(1)) $(call libs,$(1),$(FLOW_CORNER)) \
                   $(NETLIST_$(1)) $(call flow_sdc_files,$(1)) $(hook_files)
inputs_pdn       = $(BUILD)/$(1)/floorplan.odb
inputs_scan      = $(BUILD)/$(1)/pdn.odb
inputs_place     = $(BUILD)/$(1)/scan.odb $(call libs,$(1),$(FLOW_CORNER)) \
                   $(call flow_sdc_files,$(1)) flow/stitch.tcl $(hook_files)
inputs_cts       = $(BUILD)/$(1)/place.odb $(call libs,$(1),$(FLOW_CORNER)) $(call libs,$(1),FF) \
                   $(call flow_sdc_files,$(1)) $(call shift_sdc_files,$(1)) $(hook_files)
inputs_route     = $(BUILD)/$(1)/cts.odb $(call libs,$(1),$(FLOW_CORNER)) $(call libs,$(1),FF) \
                   $(call flow_sdc_files,$(1)) $(call shift_sdc_files,$(1)) $(hook_files)
inputs_abstract  = $(BUILD)/$(1)/route.odb
$(foreach corner,$(VIEW_CORNERS),$(eval inputs_model_$(corner) = \
  $$(BUILD)/$$(1)/route.odb $$(BUILD)/$$(1)/final.spef $$(call libs,$$(1),$(corner)) $$(call view_sdc_files,$$(1))))

# $(call flow_env,LEVEL,CORNER)
flow_env = FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) \
  FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_TECH_LEF=$(TECH_LEF) \
  FLOW_LEFS="$(call lefs,$(1))" FLOW_LIBS="$(call libs,$(1),$(2))" FLOW_CORNER=$(2) \
  FLOW_FAST_LIBS="$(call libs,$(1),FF)" FLOW_HOOKS=$(FLOW_HOOKS) \
  FLOW_NETLIST=$(NETLIST_$(1)) FLOW_SDC=$(SDC_$(1)) FLOW_SHIFT_SDC=$(SHIFT_SDC_$(1)) \
  FLOW_VIEW_SDC=$(VIEW_SDC_$(1))

# ------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates.
# Each stage keeps a stamp with its command and the sums of its inputs,
# rewritten only when that text differs, and the stage's outputs depend
# on the stamp alone. STAMPS names every stamp, and stamp_file_NAME,
# stamp_header_NAME (shell lines that print the command), stamp_inputs_NAME
# and stamp_outputs_NAME describe it for make stale.
# Under make -n the stamp recipes are only printed, so a dry run changes
# no file but lists every stage from the first stamp on, and make -q
# finds every stage out of date. make stale lists the stages that would
# run.

#   $(call stamp_update,NAME)
define stamp_update
@mkdir -p $(@D)
@{ $(stamp_header_$(1)) sha256sum $(filter-out FORCE,$^); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ------------------------------------------------------------------
# Stage rules
# ------------------------------------------------------------------

# The command in a stage's stamp leaves out the thread count, which does
# not change the results.
#   $(call stage,LEVEL,STAGE,OUTPUTS,SCRIPT,CORNER)
define stage
STAMPS += $(1).$(2)
stamp_file_$(1).$(2)     := $(BUILD)/$(1)/stamps/$(2).sha256
stamp_header_$(1).$(2)   := echo "$(PNR) flow/$(4).tcl"; echo '$(call flow_env,$(1),$(5))';
stamp_inputs_$(1).$(2)   := flow/common.tcl flow/$(1).tcl flow/$(4).tcl $(call inputs_$(2),$(1))
stamp_outputs_$(1).$(2)  := $(3)
stamp_optional_$(1).$(2) := $(optional_$(1)_$(2))

$(BUILD)/$(1)/stamps/$(2).sha256: $$(stamp_inputs_$(1).$(2)) FORCE
	$$(call stamp_update,$(1).$(2))

$(3) &: $(BUILD)/$(1)/stamps/$(2).sha256
	@mkdir -p $(BUILD)/$(1)/logs
	@rm -f $(optional_$(1)_$(2))
	@echo "$(1) $(2)"
	@start=$$$$(date +%s); \
	 if $(call flow_env,$(1),$(5)) FLOW_THREADS=$(THREADS) $(PNR) $(PNR_FLAGS) flow/$(4).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1; then \
	   echo "$(1) $(2) done in $$$$(( $$$$(date +%s) - start )) s"; \
	 else \
	   tail -n 30 $(BUILD)/$(1)/logs/$(2).log; \
	   echo "$(1) $(2) failed, log in $(BUILD)/$(1)/logs/$(2).log"; \
	   exit 1; \
	 fi
	@for file in $(3); do test -s $$$$file || { echo "$(1) $(2) wrote no $$$$file"; exit 1; }; done
	@touch $(3)
	@for file in $(optional_$(1)_$(2)); do if test -f $$$$file; then touch $$$$file; fi; done
endef

# The slice's views need its SPEF, so a slice that cannot be extracted
# stops the flow. The top is written and judged even then.
route_spef_$(SLICE) := $(BUILD)/$(SLICE)/final.spef
route_spef_$(TOP)   :=

# A stage's optional outputs are removed before it runs, so that none is
# left from an earlier run, and given the date of its declared outputs
# when it writes them, so that no view counts as older than the database
# that the same run wrote. The top's SPEF is one.
optional_$(TOP)_route := $(BUILD)/$(TOP)/final.spef

$(foreach level,$(SLICE) $(TOP),\
  $(eval $(call stage,$(level),floorplan,$(BUILD)/$(level)/floorplan.odb,floorplan,$(FLOW_CORNER)))\
  $(eval $(call stage,$(level),pdn,$(BUILD)/$(level)/pdn.odb,pdn,$(FLOW_CORNER)))\
  $(eval $(call stage,$(level),scan,$(BUILD)/$(level)/scan.odb,scan,$(FLOW_CORNER)))\
  $(eval $(call stage,$(level),place,$(BUILD)/$(level)/place.odb $(BUILD)/$(level)/place.def,place,$(FLOW_CORNER)))\
  $(eval $(call stage,$(level),cts,$(BUILD)/$(level)/cts.odb,cts,$(FLOW_CORNER)))\
  $(eval $(call stage,$(level),route,$(BUILD)/$(level)/route.odb $(BUILD)/$(level)/final.def \
    $(BUILD)/$(level)/final.v $(route_spef_$(level)),route,$(FLOW_CORNER))))

# Each timing model is written in a session of its own corner: with
# several corners loaded, every model would take the slow clock-to-output.
$(eval $(call stage,$(SLICE),abstract,$(SLICE_LEF),abstract,$(FLOW_CORNER)))
$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call stage,$(SLICE),model_$(corner),$(call slice_model,$(corner)),model,$(corner))))

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

.PHONY: slice-floorplan slice-pdn slice-scan slice-place slice-cts slice-route slice-gds slice-views
.PHONY: top-floorplan top-pdn top-scan top-place top-cts top-route top-gds
.PHONY: floorplan place route gds check-floorplan FORCE

slice-floorplan: $(BUILD)/$(SLICE)/floorplan.odb
slice-pdn:       $(BUILD)/$(SLICE)/pdn.odb
slice-scan:      $(BUILD)/$(SLICE)/scan.odb
slice-place:     $(BUILD)/$(SLICE)/place.odb
slice-cts:       $(BUILD)/$(SLICE)/cts.odb
slice-route:     $(BUILD)/$(SLICE)/route.odb
slice-gds:       $(BUILD)/$(SLICE)/final.gds
slice-views:     $(SLICE_VIEWS)
top-floorplan:   $(BUILD)/$(TOP)/floorplan.odb
top-pdn:         $(BUILD)/$(TOP)/pdn.odb
top-scan:        $(BUILD)/$(TOP)/scan.odb
top-place:       $(BUILD)/$(TOP)/place.odb
top-cts:         $(BUILD)/$(TOP)/cts.odb
top-route:       $(BUILD)/$(TOP)/route.odb
top-gds:         $(BUILD)/$(TOP)/final.gds

floorplan: slice-floorplan top-floorplan
place: slice-place top-place
route: slice-route slice-views top-route
gds: slice-gds top-gds

FORCE:

# ------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------

# Utilization and channels are judged on the routed layout, which holds
# the tree, the hold buffers and the repairs.

# $(call check_floorplan,LEVEL)
check_floorplan = CHECK_LEVEL=$(1) CHECK_DEF=$(BUILD)/$(1)/final.def \
  CHECK_TECH_LEF=$(TECH_LEF) CHECK_LEFS="$(call lefs,$(1))" CHECK_ABSTRACT=$(SLICE_LEF) \
  $(CHECK_PNR) scripts/check_floorplan.tcl

# Both levels are checked before the verdict.
check-floorplan: $(BUILD)/$(SLICE)/final.def $(BUILD)/$(TOP)/final.def $(SLICE_LEF)
	@status=0; \
	 $(call check_floorplan,$(SLICE)) || status=1; \
	 $(call check_floorplan,$(TOP)) || status=1; \
	 exit $$status

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

# The cells' layouts are merged into the routed DEF. The stores have no
# layout; the slice's own GDS goes into the top's.
CELL_GDS := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
gds_cells = $(CELL_GDS) $(if $(filter $(TOP),$(1)),$(BUILD)/$(SLICE)/final.gds)

define gds_rule
STAMPS += $(1).gds
stamp_file_$(1).gds    := $(BUILD)/$(1)/stamps/gds.sha256
stamp_inputs_$(1).gds  := $(BUILD)/$(1)/final.def $(TECH_LEF) $(call lefs,$(1)) $(call gds_cells,$(1)) scripts/def2gds.py
stamp_outputs_$(1).gds := $(BUILD)/$(1)/final.gds

$(BUILD)/$(1)/stamps/gds.sha256: $$(stamp_inputs_$(1).gds) FORCE
	$$(call stamp_update,$(1).gds)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/stamps/gds.sha256
	@echo "$(1) gds"
	$(PYTHON_GDS) scripts/def2gds.py --def $(BUILD)/$(1)/final.def --tech-lef $(TECH_LEF) \
	  $$(foreach lef,$(call lefs,$(1)),--lef $$(lef)) $$(foreach gds,$(call gds_cells,$(1)),--gds $$(gds)) \
	  --layer-map $(LAYER_MAP) --allow-empty 'fakeram.*' --out $$@ > $(BUILD)/$(1)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
endef
PYTHON_GDS ?= $(or $(PYTHON_EXE),python3)
$(foreach level,$(SLICE) $(TOP),$(eval $(call gds_rule,$(level))))

# ------------------------------------------------------------------
# Stale stages
# ------------------------------------------------------------------

# Every stamp's text is computed again and compared with the stamp, and
# the outputs' dates with the stamp's, without writing a file. The
# stamps are handed over as one line a field.
.PHONY: stale stale-manifest

stale:
	@set -o pipefail; $(MAKE) -s --no-print-directory stale-manifest | python3 scripts/stale_stages.py

stale-manifest:
	$(info build $(BUILD))$(foreach name,$(STAMPS),$(info stamp $(name) $(stamp_file_$(name)))$(info header $(stamp_header_$(name)))\
	  $(foreach file,$(stamp_inputs_$(name)),$(info input $(file)))\
	  $(foreach file,$(stamp_outputs_$(name)),$(info output $(file)))\
	  $(foreach file,$(stamp_optional_$(name)),$(info optional $(file))))$(info end)

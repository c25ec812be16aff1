# ------------------------------------------------------------------
# eco.mk : ECOs 1 and 2 on the frozen routed layout of both levels
# ------------------------------------------------------------------
# Include after mk/flow.mk, whose levels, libraries and stages it uses.

# ------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------

# The frozen RTL, model, bench and constraints are copied under the
# build and the patches of eco/ applied to the copy. The copy is made
# again when the content of any of them changes.
ECO_TREES   := rtl model tb sim tests constraints
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS  := $(sort $(foreach tree,$(ECO_TREES),$(shell find $(tree) -type f)))
ECO_RTL      = $(addprefix $(ECO_SRC)/,$(SYNTH_RTL))

# Hooks of the ECO stages, where the tools need their own steps
ECO_HOOKS   ?= $(dir $(FLOW_HOOKS:%/=%))eco_hooks

$(ECO_SRC).sha256: $(ECO_INPUTS) $(ECO_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/patched: $(ECO_SRC).sha256
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_TREES) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	   echo "eco: applying $$patch"; \
	   patch -d $(ECO_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch \
	     || { echo "eco: $$patch does not apply"; rm -rf $(ECO_SRC); exit 1; }; \
	 done
	@if find $(ECO_SRC) -name '*.rej' | grep -q .; then echo "eco: rejected hunks"; exit 1; fi
	@touch $@

$(ECO_SRC)/%: $(ECO_SRC)/patched
	@test -f $@ || { echo "eco: the patched copy has no $*"; exit 1; }

.PHONY: eco-src
eco-src: $(ECO_SRC)/patched

# ------------------------------------------------------------------
# Sign-off parasitics of the start
# ------------------------------------------------------------------

# The ECO times its paths on the parasitics that sign-off extracts from
# the frozen layout, in a run of that check alone.
eco_start_dir = $(ECO_BUILD)/start/$(1)
eco_start_spef = $(call eco_start_dir,$(1))/parasitics/$(2).spef

define eco_start_rule
$(ECO_BUILD)/$(1)/stamps/start.sha256: signoff/$(1).toml $(BUILD)/$(1)/final.def \
		$(if $(filter $(TOP),$(1)),$(SLICE_VIEWS)) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(SIGNOFF) run signoff/$(1).toml --only parasitics'; sha256sum $$(filter-out FORCE,$$^); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call eco_start_spef,$(1),SS) $(call eco_start_spef,$(1),FF) &: $(ECO_BUILD)/$(1)/stamps/start.sha256
	@mkdir -p $(ECO_BUILD)/$(1)/logs
	@echo "$(1) sign-off parasitics of the start"
	@$(SIGNOFF) run signoff/$(1).toml --only parasitics -j $(THREADS) --out $(call eco_start_dir,$(1)) \
	   > $(ECO_BUILD)/$(1)/logs/start.log 2>&1 \
	   || { tail -n 20 $(ECO_BUILD)/$(1)/logs/start.log; exit 1; }
	@for file in $$@; do test -s $$$$file || { echo "$(1): sign-off wrote no $$$$file"; exit 1; }; done
	@touch $$@
endef
$(foreach level,$(SLICE) $(TOP),$(eval $(call eco_start_rule,$(level))))

# ------------------------------------------------------------------
# ECO stages
# ------------------------------------------------------------------

# The top takes the ECO'd slice's abstract and timing models.
VIEW_SDC_$(TOP) ?= constraints/$(TOP)/view.sdc
ECO_SLICE_VIEW_DIR := $(ECO_BUILD)/$(SLICE)/views
ECO_SLICE_LEF      := $(ECO_SLICE_VIEW_DIR)/$(SLICE).lef
eco_slice_model     = $(ECO_SLICE_VIEW_DIR)/$(SLICE)_$(1).lib
ECO_SLICE_VIEWS    := $(ECO_SLICE_LEF) $(foreach corner,$(VIEW_CORNERS),$(call eco_slice_model,$(corner)))

eco_libs = $(LIB_$(2)) $(foreach m,$(MACROS_$(1)),$(LIB_DIR)/$(m).lib) \
           $(if $(filter $(TOP),$(1)),$(call eco_slice_model,$(2)))
eco_lefs = $(CELL_LEF) $(foreach m,$(MACROS_$(1)),$(LIB_DIR)/$(m).lef) \
           $(if $(filter $(TOP),$(1)),$(ECO_SLICE_LEF))

# Libraries and abstracts that the judged layout of a level is read with
ifeq ($(ECO),1)
result_libs = $(call eco_libs,$(1),$(2))
result_lefs = $(call eco_lefs,$(1))
else
result_libs = $(call libs,$(1),$(2))
result_lefs = $(call lefs,$(1))
endif

# $(call eco_env,LEVEL,CORNER): the level's settings, with the ECO's
# folder, views and start
eco_env = $(call flow_env,$(1),$(2)) FLOW_BUILD=$(ECO_BUILD)/$(1) \
  FLOW_LEFS="$(call eco_lefs,$(1))" FLOW_LIBS="$(call eco_libs,$(1),$(2))" \
  FLOW_FAST_LIBS="$(call eco_libs,$(1),FF)" FLOW_HOOKS=$(ECO_HOOKS) \
  ECO_START_DB=$(BUILD)/$(1)/route.odb \
  ECO_START_SPEF_SS=$(call eco_start_spef,$(1),SS) ECO_START_SPEF_FF=$(call eco_start_spef,$(1),FF)

eco_inputs_eco = flow/eco_common.tcl flow/common.tcl flow/$(1).tcl $(BUILD)/$(1)/route.odb \
  $(call eco_start_spef,$(1),SS) $(call eco_start_spef,$(1),FF) \
  $(TECH_LEF) $(call eco_lefs,$(1)) $(call eco_libs,$(1),$(FLOW_CORNER)) $(call eco_libs,$(1),FF) \
  $(call flow_sdc_files,$(1)) $(wildcard $(ECO_HOOKS)/*.tcl)
eco_inputs_abstract = flow/common.tcl flow/$(1).tcl $(ECO_BUILD)/$(1)/route.odb
eco_inputs_model = flow/common.tcl flow/$(1).tcl $(ECO_BUILD)/$(1)/route.odb $(ECO_BUILD)/$(1)/final.spef \
  $(call eco_libs,$(1),$(2)) $(call view_sdc_files,$(1))

# A stage reruns when the content of its inputs or its command changes.
#   $(call eco_stage,LEVEL,STAGE,OUTPUTS,SCRIPT,INPUTS,CORNER)
define eco_stage
$(ECO_BUILD)/$(1)/stamps/$(2).sha256: $(4) $(5) FORCE
	@mkdir -p $$(@D)
	@{ echo "$(PNR) $(4)"; echo '$(call eco_env,$(1),$(6))'; sha256sum $$(filter-out FORCE,$$^); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(3) &: $(ECO_BUILD)/$(1)/stamps/$(2).sha256
	@mkdir -p $(ECO_BUILD)/$(1)/logs
	@echo "$(1) $(2)"
	@start=$$$$(date +%s); \
	 if $(call eco_env,$(1),$(6)) FLOW_THREADS=$(THREADS) $(PNR) $(PNR_FLAGS) $(4) > $(ECO_BUILD)/$(1)/logs/$(2).log 2>&1; then \
	   echo "$(1) $(2) done in $$$$(( $$$$(date +%s) - start )) s"; \
	 else \
	   tail -n 30 $(ECO_BUILD)/$(1)/logs/$(2).log; \
	   echo "$(1) $(2) failed, log in $(ECO_BUILD)/$(1)/logs/$(2).log"; \
	   exit 1; \
	 fi
	@for file in $(3); do test -s $$$$file || { echo "$(1) $(2) wrote no $$$$file"; exit 1; }; done
	@touch $(3)
endef

eco_outputs = $(foreach file,route.odb final.def final.v final.spef,$(ECO_BUILD)/$(1)/$(file))

$(eval $(call eco_stage,$(SLICE),eco,$(call eco_outputs,$(SLICE)),flow/eco_slice.tcl,\
  $(call eco_inputs_eco,$(SLICE)),$(FLOW_CORNER)))
$(eval $(call eco_stage,$(SLICE),abstract,$(ECO_SLICE_LEF),flow/abstract.tcl,\
  $(call eco_inputs_abstract,$(SLICE)),$(FLOW_CORNER)))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_stage,$(SLICE),model_$(corner),$(call eco_slice_model,$(corner)),\
  flow/model.tcl,$(call eco_inputs_model,$(SLICE),$(corner)),$(corner))))
$(eval $(call eco_stage,$(TOP),eco,$(call eco_outputs,$(TOP)),flow/eco_top.tcl,\
  $(call eco_inputs_eco,$(TOP)),$(FLOW_CORNER)))

# Views of the top, for the hand-off
ECO_TOP_VIEW_DIR := $(ECO_BUILD)/$(TOP)/views
eco_top_model     = $(ECO_TOP_VIEW_DIR)/$(TOP)_$(1).lib
ECO_TOP_VIEWS    := $(ECO_TOP_VIEW_DIR)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(call eco_top_model,$(corner)))
$(eval $(call eco_stage,$(TOP),abstract,$(ECO_TOP_VIEW_DIR)/$(TOP).lef,flow/abstract.tcl,\
  $(call eco_inputs_abstract,$(TOP)),$(FLOW_CORNER)))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_stage,$(TOP),model_$(corner),$(call eco_top_model,$(corner)),\
  flow/model.tcl,$(call eco_inputs_model,$(TOP),$(corner)),$(corner))))

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

eco_gds_cells = $(CELL_GDS) $(if $(filter $(TOP),$(1)),$(ECO_BUILD)/$(SLICE)/final.gds)

define eco_gds_rule
$(ECO_BUILD)/$(1)/stamps/gds.sha256: $(ECO_BUILD)/$(1)/final.def $(TECH_LEF) $(call eco_lefs,$(1)) \
		$(call eco_gds_cells,$(1)) scripts/def2gds.py FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_BUILD)/$(1)/final.gds: $(ECO_BUILD)/$(1)/stamps/gds.sha256
	@echo "$(1) eco gds"
	@mkdir -p $(ECO_BUILD)/$(1)/logs
	$(PYTHON_GDS) scripts/def2gds.py --def $(ECO_BUILD)/$(1)/final.def --tech-lef $(TECH_LEF) \
	  $$(foreach lef,$(call eco_lefs,$(1)),--lef $$(lef)) $$(foreach gds,$(call eco_gds_cells,$(1)),--gds $$(gds)) \
	  --layer-map $(LAYER_MAP) --allow-empty 'fakeram.*' --out $$@ > $(ECO_BUILD)/$(1)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/$(1)/logs/gds.log; exit 1; }
endef
$(foreach level,$(SLICE) $(TOP),$(eval $(call eco_gds_rule,$(level))))

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

ECO_LAYOUT_FILES := $(foreach level,$(SLICE) $(TOP),$(call eco_outputs,$(level)) $(ECO_BUILD)/$(level)/final.gds) \
  $(ECO_SLICE_VIEWS)

.PHONY: eco eco-slice eco-top eco-views eco-gds eco-start check-floorplan-eco
eco-start:  $(foreach level,$(SLICE) $(TOP),$(call eco_start_spef,$(level),SS))
eco-slice:  $(call eco_outputs,$(SLICE)) $(ECO_SLICE_VIEWS)
eco-top:    $(call eco_outputs,$(TOP))
eco-views:  $(ECO_SLICE_VIEWS) $(ECO_TOP_VIEWS)
eco-gds:    $(ECO_BUILD)/$(SLICE)/final.gds $(ECO_BUILD)/$(TOP)/final.gds
eco: eco-slice eco-top eco-gds

# Utilization and channels of the ECO'd layout, with the ECO'd abstract
check_floorplan_eco = CHECK_LEVEL=$(1) CHECK_DEF=$(ECO_BUILD)/$(1)/final.def \
  CHECK_TECH_LEF=$(TECH_LEF) CHECK_LEFS="$(call eco_lefs,$(1))" CHECK_ABSTRACT=$(ECO_SLICE_LEF) \
  $(CHECK_PNR) scripts/check_floorplan.tcl

# The abstracts of both levels keep the frozen size and pins.
check-floorplan-eco: $(ECO_BUILD)/$(SLICE)/final.def $(ECO_BUILD)/$(TOP)/final.def $(ECO_SLICE_LEF) \
		$(ECO_TOP_VIEW_DIR)/$(TOP).lef $(SLICE_LEF) $(BUILD)/$(TOP)/views/$(TOP).lef
	@status=0; \
	 $(call check_floorplan_eco,$(SLICE)) || status=1; \
	 $(call check_floorplan_eco,$(TOP)) || status=1; \
	 python3 scripts/compare_abstract.py --macro $(SLICE) $(SLICE_LEF) $(ECO_SLICE_LEF) || status=1; \
	 python3 scripts/compare_abstract.py --macro $(TOP) $(BUILD)/$(TOP)/views/$(TOP).lef \
	   $(ECO_TOP_VIEW_DIR)/$(TOP).lef || status=1; \
	 exit $$status

# ------------------------------------------------------------------
# Reference model self-test
# ------------------------------------------------------------------

# Hand-computed values of the reference model, on the judged sources:
# the ECO's patched copy, or with ECO=0 the frozen ones.
MODEL_TEST_SRC := $(if $(filter 1,$(ECO)),$(ECO_SRC),.)
MODEL_TEST_DIR := $(BUILD)/model_test$(if $(filter 1,$(ECO)),_eco)

.PHONY: check-model
check-model: $(if $(filter 1,$(ECO)),$(ECO_SRC)/patched)
	@rm -rf $(MODEL_TEST_DIR)
	@mkdir -p $(MODEL_TEST_DIR)
	@verilator --binary -Wno-fatal -j $(THREADS) --top-module idm_ref_selftest --Mdir $(MODEL_TEST_DIR)/obj \
	  $(MODEL_TEST_SRC)/rtl/idm_pkg.sv $(MODEL_TEST_SRC)/model/idm_ref_pkg.sv \
	  $(MODEL_TEST_SRC)/tests/model/idm_ref_selftest.sv -o selftest > $(MODEL_TEST_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(MODEL_TEST_DIR)/build.log; exit 1; }
	@$(MODEL_TEST_DIR)/obj/selftest > $(MODEL_TEST_DIR)/run.log 2>&1; status=$$?; \
	 grep -v '^- ' $(MODEL_TEST_DIR)/run.log | tail -n 3; \
	 grep -q '^BENCH PASS' $(MODEL_TEST_DIR)/run.log && test $$status -eq 0

# ------------------------------------------------------------------
# Touched paths on sign-off's parasitics
# ------------------------------------------------------------------

# Before: the frozen layout with the start's parasitics. After: the
# ECO'd layout with those of its sign-off run, which must have run.
ECO_PATHS_DIR := $(ECO_BUILD)/paths
eco_after_spef = $(BUILD)/signoff/$(1)_eco/parasitics/$(2).spef
eco_paths_run = PATHS_LEVEL=$(1) PATHS_CORNER=$(2) PATHS_SDC=constraints/$(1)/func.sdc \
  PATHS_REPORT=$(ECO_PATHS_DIR)/$(3)_$(1)_$(2).rpt sta -no_splash -exit -threads 2 scripts/eco_paths.tcl \
  > $(ECO_PATHS_DIR)/$(3)_$(1)_$(2).log 2>&1 || { tail -n 5 $(ECO_PATHS_DIR)/$(3)_$(1)_$(2).log; exit 1; }

.PHONY: eco-paths
eco-paths:
	@mkdir -p $(ECO_PATHS_DIR)
	@$(foreach level,$(SLICE) $(TOP),$(foreach corner,SS FF,\
	  PATHS_LIBS="$(call libs,$(level),$(corner))" PATHS_NETLIST=$(BUILD)/$(level)/final.v \
	  PATHS_SPEF=$(call eco_start_spef,$(level),$(corner)) $(call eco_paths_run,$(level),$(corner),before); \
	  PATHS_LIBS="$(call eco_libs,$(level),$(corner))" PATHS_NETLIST=$(ECO_BUILD)/$(level)/final.v \
	  PATHS_SPEF=$(call eco_after_spef,$(level),$(corner)) $(call eco_paths_run,$(level),$(corner),after);))
	@grep -h '^eco_paths' $(ECO_PATHS_DIR)/before_*.rpt | sed 's/^/before /'
	@grep -h '^eco_paths' $(ECO_PATHS_DIR)/after_*.rpt | sed 's/^/after  /'

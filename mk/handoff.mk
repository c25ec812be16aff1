# ------------------------------------------------------------------
# handoff.mk : views of both levels for integration
# ------------------------------------------------------------------

HANDOFF_DIR  ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_STA  ?= sta
RUN          ?=

# ------------------------------------------------------------------
# Views of the top
# ------------------------------------------------------------------

# Written as the slice's are: an abstract, and a timing model in a
# session of its own corner
TOP_VIEW_DIR    := $(BUILD)/$(TOP)/views
TOP_LEF         := $(TOP_VIEW_DIR)/$(TOP).lef
top_model        = $(TOP_VIEW_DIR)/$(TOP)_$(1).lib
VIEW_SDC_$(TOP) ?= constraints/$(TOP)/view.sdc
TOP_VIEWS       := $(TOP_LEF) $(foreach corner,$(VIEW_CORNERS),$(call top_model,$(corner)))

$(eval $(call stage,$(TOP),abstract,$(TOP_LEF),abstract,$(FLOW_CORNER)))
$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call stage,$(TOP),model_$(corner),$(call top_model,$(corner)),model,$(corner))))

.PHONY: top-views handoff handoff-files
top-views: $(TOP_VIEWS)

# The views and files of the judged layout: the ECO's, or with ECO=0
# the frozen one
HANDOFF_TOP_DIR      := $(call result_dir,$(TOP))
HANDOFF_TOP_VIEW_DIR := $(HANDOFF_TOP_DIR)/views

# The route stage writes the top's SPEF only where extraction takes the
# layout, so it is no declared output of that stage.
$(BUILD)/$(TOP)/final.spef: $(BUILD)/$(TOP)/route.odb
	@test -s $@ || { echo "$(TOP): no $@, the route stage could not extract the layout"; exit 1; }

# Each mode's SDC flattened by sta on the routed top, with the port
# budgets taken from its mean clock arrival, so integration needs none
# of the files that it sources. Each is written again when the content
# of its inputs changes, not their dates, through a stamp as the layout
# stages keep.
HANDOFF_MODES := func shift
flatten_env = FLATTEN_LIBS="$(call result_libs,$(TOP),$(FLOW_CORNER))" FLATTEN_NETLIST=$(HANDOFF_TOP_DIR)/final.v \
  FLATTEN_SPEF=$(HANDOFF_TOP_DIR)/final.spef FLATTEN_LEVEL=$(TOP) FLATTEN_SDC=constraints/$(TOP)/$(1).sdc

define flat_sdc_rule
STAMPS += $(TOP).flat_sdc_$(1)
stamp_file_$(TOP).flat_sdc_$(1)    := $(HANDOFF_TOP_DIR)/stamps/flat_sdc_$(1).sha256
stamp_header_$(TOP).flat_sdc_$(1)  := echo '$(HANDOFF_STA) scripts/flatten_sdc.tcl'; echo '$(call flatten_env,$(1))';
stamp_inputs_$(TOP).flat_sdc_$(1)  := scripts/flatten_sdc.tcl $(call sdc_files,constraints/$(TOP)/$(1).sdc) \
  $(HANDOFF_TOP_DIR)/final.v $(HANDOFF_TOP_DIR)/final.spef $(call result_libs,$(TOP),$(FLOW_CORNER))
stamp_outputs_$(TOP).flat_sdc_$(1) := $(HANDOFF_TOP_VIEW_DIR)/$(TOP)_$(1).sdc

$(HANDOFF_TOP_DIR)/stamps/flat_sdc_$(1).sha256: $$(stamp_inputs_$(TOP).flat_sdc_$(1)) FORCE
	$$(call stamp_update,$(TOP).flat_sdc_$(1))

$(HANDOFF_TOP_VIEW_DIR)/$(TOP)_$(1).sdc: $(HANDOFF_TOP_DIR)/stamps/flat_sdc_$(1).sha256
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	$(call flatten_env,$(1)) \
	  FLATTEN_OUT=$$@ $(HANDOFF_STA) -no_splash -exit -threads $(THREADS) scripts/flatten_sdc.tcl \
	  > $(HANDOFF_WORK)/flatten_$(1).log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/flatten_$(1).log; rm -f $$@; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call flat_sdc_rule,$(mode))))

# ------------------------------------------------------------------
# Model against layout
# ------------------------------------------------------------------

# $(call compare_run,LEVEL,CORNER): one pair, its part written even
# when it cannot be compared, with the reason
compare_run = python3 scripts/model_compare.py --level $(1) --corner $(2) --libs $(call result_libs,$(1),$(2)) \
  --netlist $(call result_dir,$(1))/final.v --spef $(call result_dir,$(1))/final.spef \
  --model $(call result_dir,$(1))/views/$(1)_$(2).lib --sdc $(VIEW_SDC_$(1)) \
  --work $(HANDOFF_WORK)/compare --threads $(THREADS) --sta $(HANDOFF_STA) \
  --out $(HANDOFF_WORK)/compare_$(1)_$(2).txt > $(HANDOFF_WORK)/compare_$(1)_$(2).log 2>&1

HANDOFF_PAIRS := $(foreach level,$(SLICE) $(TOP),$(foreach corner,$(VIEW_CORNERS),$(level):$(corner)))

# Every pair is tried; the report closes with the count of those that
# could not be compared, which the manifest reads.
$(HANDOFF_DIR)/model_compare.txt: scripts/model_compare.py scripts/model_compare.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@rm -f $(HANDOFF_WORK)/compare_*.txt
	@failed=0; \
	 $(foreach pair,$(HANDOFF_PAIRS),echo "model compare $(subst :, ,$(pair))"; \
	   $(call compare_run,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))) || failed=$$((failed + 1));) \
	 { echo "Timing models against the routed levels, run $(RUN)"; echo; \
	   cat $(foreach pair,$(HANDOFF_PAIRS),$(HANDOFF_WORK)/compare_$(subst :,_,$(pair)).txt); \
	   if test $$failed -eq 0; then echo "model compare: PASS, $(words $(HANDOFF_PAIRS)) pairs compared"; \
	   else echo "model compare: FAIL, $$failed of $(words $(HANDOFF_PAIRS)) pairs not compared"; fi; } > $@; \
	 tail -n 1 $@; test $$failed -eq 0

# ------------------------------------------------------------------
# Hand-off files
# ------------------------------------------------------------------

# One row a file: level, name in the hand-off, source, use; the database
# that a view must not be older than is the level's routed one.
handoff_level_rows = \
  $(1) $(1).v $(call result_dir,$(1))/final.v routed_netlist \
  $(1) $(1).spef $(call result_dir,$(1))/final.spef parasitics_all_corners \
  $(1) $(1).lef $(call result_dir,$(1))/views/$(1).lef abstract \
  $(foreach corner,$(VIEW_CORNERS),$(1) $(1)_$(corner).lib $(call result_dir,$(1))/views/$(1)_$(corner).lib timing_model_$(corner))
HANDOFF_ROWS := \
  $(call handoff_level_rows,$(SLICE)) \
  $(SLICE) $(SLICE).gds $(call result_dir,$(SLICE))/final.gds layout \
  $(call handoff_level_rows,$(TOP)) \
  $(TOP) $(TOP).gds $(call result_dir,$(TOP))/final.gds layout_with_slices_merged \
  $(foreach mode,$(HANDOFF_MODES),$(TOP) $(TOP)_$(mode).sdc $(HANDOFF_TOP_VIEW_DIR)/$(TOP)_$(mode).sdc constraints_$(mode)_flattened) \
  library cell_list.py scripts/cell_list.py cell_list_script \
  $(foreach file,$(LIB_OUTPUTS),library $(notdir $(file)) $(file) restricted_library)

handoff_files := $(foreach index,$(shell seq 1 4 $(words $(HANDOFF_ROWS))),\
  $(HANDOFF_DIR)/$(word $(shell expr $(index) + 1),$(HANDOFF_ROWS)))

# Copies keep their dates, so that the manifest can judge their age.
define handoff_copy
$(HANDOFF_DIR)/$(2): $(3)
	@mkdir -p $$(@D)
	cp -p $$< $$@
endef
$(foreach index,$(shell seq 1 4 $(words $(HANDOFF_ROWS))),$(eval $(call handoff_copy,\
  $(word $(index),$(HANDOFF_ROWS)),$(word $(shell expr $(index) + 1),$(HANDOFF_ROWS)),\
  $(word $(shell expr $(index) + 2),$(HANDOFF_ROWS)))))

handoff-files: $(handoff_files)

# The folder is emptied first, so that no file of an earlier run can
# stand in for one that is missing now. Every file is tried, then the
# models are compared, and the manifest is written and judged last.
handoff:
	$(if $(RUN),,$(error make handoff needs a run name, as in RUN=F5))
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	@status=0; \
	 $(MAKE) --no-print-directory -k THREADS=$(THREADS) RUN=$(RUN) handoff-files || status=1; \
	 $(MAKE) --no-print-directory THREADS=$(THREADS) RUN=$(RUN) $(HANDOFF_DIR)/model_compare.txt || status=1; \
	 python3 scripts/handoff_manifest.py --run '$(RUN)' --dir $(HANDOFF_DIR) \
	   --database $(SLICE)=$(call result_dir,$(SLICE))/route.odb --database $(TOP)=$(call result_dir,$(TOP))/route.odb \
	   --database library=scripts/cell_list.py \
	   $(foreach index,$(shell seq 1 4 $(words $(HANDOFF_ROWS))),--file $(word $(index),$(HANDOFF_ROWS)) \
	     $(word $(shell expr $(index) + 1),$(HANDOFF_ROWS)) $(word $(shell expr $(index) + 3),$(HANDOFF_ROWS))) \
	   --file both model_compare.txt model_against_layout || status=1; \
	 exit $$status

# ------------------------------------------------------------------
# Vt mix and cell-list pages
# ------------------------------------------------------------------

# One page a level, from the routed netlist and database of the run
# named, checked to render without a warning.

.PHONY: compliance
compliance:
	$(if $(RUN),,$(error make compliance needs a run name, as in RUN=F5))
	@status=0; \
	 for level in $(SLICE) $(TOP); do \
	   python3 scripts/compliance_report.py --level $$level --run '$(RUN)' \
	     --netlist $(call result_dir,$$level)/final.v --database $(call result_dir,$$level)/final.def \
	     --approved $(LIB_APPROVED) --removed $(LIB_REMOVED) \
	     $(foreach lef,$(CELL_LEF) $(LIB_MACRO_LEF) $(call result_views,$(SLICE))/$(SLICE).lef,--lef $(lef)) \
	     --out runs/compliance_$$level.rst || status=1; \
	   if test -f runs/compliance_$$level.rst; then \
	     python3 -m docutils --halt=warning runs/compliance_$$level.rst /dev/null || status=1; \
	   fi; \
	 done; \
	 exit $$status

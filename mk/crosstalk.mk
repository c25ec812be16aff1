# ------------------------------------------------------------------
# crosstalk.mk : slice timing with the reserved tracks occupied
# ------------------------------------------------------------------
# Include after mk/flow.mk, whose levels, views and libraries it uses.

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

XTALK_DIR      ?= $(BUILD)/checks/crosstalk
XTALK_REPORT   ?= $(BUILD)/checks/crosstalk_slice.txt
XTALK_THREADS  ?= 2
XTALK_OPENROAD ?= openroad -no_splash -exit -threads $(XTALK_THREADS)
XTALK_PYTHON   ?= python3
XTALK_TCLSH    ?= tclsh

# The slice's routed layout and the top's, read in place. They are no
# prerequisites, so the check never starts the flow.
XTALK_DEF     ?= $(BUILD)/$(SLICE)/final.def
XTALK_TOP_DEF ?= $(BUILD)/$(TOP)/final.def
XTALK_RULES   ?= $(PLATFORM_DIR)/rcx_patterns.rules

# Opposite switching doubles the coupling for late paths; switching
# alike removes it for early ones.
XTALK_MILLER_LATE  ?= 2
XTALK_MILLER_EARLY ?= 0

# The top keeps its signals off the slices (partition_route_blockages in
# flow/idm_top.tcl), because the slice misses setup with the tracks
# occupied. The occupied case is then timed and reported, and the top's
# wires over the slices are judged instead. Set 1 for a top that routes
# on the reserved tracks.
XTALK_JUDGE_TRACKS ?= 0

# A subset of the reserved tracks, for the rule of the integration notes:
# every step-th track from the phase on (track index from the die's
# bottom edge), inside the listed areas ({x0 y0 x1 y1} in um, slice
# coordinates) where any are given, and none with a slice clock wire on
# one of the CLOCK_REACH nearest tracks on either side (0 takes them
# all). The check's own runs take the whole set.
XTALK_TRACK_STEP        ?= 1
XTALK_TRACK_PHASE       ?= 0
XTALK_TRACK_AREAS       ?=
XTALK_TRACK_CLOCK_REACH ?= 0

XTALK_MODES   ?= func shift
XTALK_CORNERS ?= SS FF
XTALK_CASES   := base tracks

XTALK_PARTS := $(XTALK_DIR)/parts
XTALK_SCRIPT := scripts/crosstalk_slice.tcl
XTALK_COMMON := $(XTALK_SCRIPT) scripts/check_report.tcl flow/$(SLICE).tcl

xtalk_env = CROSSTALK_SETTINGS=flow/$(SLICE).tcl CROSSTALK_TECH_LEF=$(TECH_LEF) \
  CROSSTALK_LEFS="$(call lefs,$(SLICE))" CROSSTALK_DEF=$(XTALK_DEF)

# $(call xtalk_run,NAME,COMMAND,OUTPUTS): a session with its log, the
# log's tail on a failure, and no output left from a failed session
define xtalk_run
	@mkdir -p $(XTALK_PARTS) $(XTALK_DIR)/logs
	@start=$$(date +%s); \
	 if $(2) > $(XTALK_DIR)/logs/$(1).log 2>&1; then \
	   echo "crosstalk $(1) done in $$(( $$(date +%s) - start )) s"; \
	 else \
	   tail -n 20 $(XTALK_DIR)/logs/$(1).log; \
	   echo "crosstalk $(1) failed, log in $(XTALK_DIR)/logs/$(1).log"; \
	   rm -f $(3); exit 1; \
	 fi
endef

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

#   $(call xtalk_extract_rule,CASE)
define xtalk_extract_rule
$(XTALK_DIR)/$(1).spef $(XTALK_PARTS)/extract_$(1).txt &: $(XTALK_COMMON) FORCE
	$$(call xtalk_run,extract_$(1),$(xtalk_env) CROSSTALK_STEP=extract CROSSTALK_CASE=$(1) \
	  CROSSTALK_RULES=$(XTALK_RULES) CROSSTALK_SPEF=$(XTALK_DIR)/$(1).spef \
	  CROSSTALK_TRACK_STEP=$(XTALK_TRACK_STEP) CROSSTALK_TRACK_PHASE=$(XTALK_TRACK_PHASE) \
	  CROSSTALK_TRACK_AREAS="$(XTALK_TRACK_AREAS)" CROSSTALK_TRACK_CLOCK_REACH=$(XTALK_TRACK_CLOCK_REACH) \
	  CROSSTALK_REPORT=$(XTALK_PARTS)/extract_$(1).txt $(XTALK_OPENROAD) $(XTALK_SCRIPT),\
	  $(XTALK_DIR)/$(1).spef $(XTALK_PARTS)/extract_$(1).txt)
endef

$(foreach case,$(XTALK_CASES),$(eval $(call xtalk_extract_rule,$(case))))

$(XTALK_DIR)/tracks_late.spef $(XTALK_DIR)/tracks_early.spef $(XTALK_PARTS)/coupling.txt &: \
		$(XTALK_DIR)/tracks.spef scripts/crosstalk_spef.py
	$(call xtalk_run,coupling,$(XTALK_PYTHON) scripts/crosstalk_spef.py $(XTALK_DIR)/tracks.spef \
	  --prefix xtalk_ --late $(XTALK_DIR)/tracks_late.spef --late-factor $(XTALK_MILLER_LATE) \
	  --early $(XTALK_DIR)/tracks_early.spef --early-factor $(XTALK_MILLER_EARLY) \
	  --report $(XTALK_PARTS)/coupling.txt,\
	  $(XTALK_DIR)/tracks_late.spef $(XTALK_DIR)/tracks_early.spef $(XTALK_PARTS)/coupling.txt)

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

# $(call xtalk_timing_env,CASE,MODE,CORNER)
xtalk_timing_env = $(xtalk_env) CROSSTALK_STEP=timing CROSSTALK_CASE=$(1) CROSSTALK_JUDGE_TRACKS=$(XTALK_JUDGE_TRACKS) \
  CROSSTALK_MODE=$(2) CROSSTALK_CORNER=$(3) CROSSTALK_LIBS="$(call libs,$(SLICE),$(3))" \
  CROSSTALK_SDC=constraints/$(SLICE)/$(2).sdc \
  CROSSTALK_SPEF=$(XTALK_DIR)/base.spef \
  CROSSTALK_SPEF_LATE=$(XTALK_DIR)/tracks_late.spef CROSSTALK_SPEF_EARLY=$(XTALK_DIR)/tracks_early.spef \
  CROSSTALK_SLACKS=$(XTALK_DIR)/slacks_$(1)_$(2)_$(3).tsv \
  CROSSTALK_BASE_SLACKS=$(XTALK_DIR)/slacks_base_$(2)_$(3).tsv \
  CROSSTALK_REPORT=$(XTALK_PARTS)/timing_$(1)_$(2)_$(3).txt

xtalk_timing_inputs_base   = $(XTALK_DIR)/base.spef
xtalk_timing_inputs_tracks = $(XTALK_DIR)/tracks_late.spef $(XTALK_DIR)/tracks_early.spef \
  $(XTALK_PARTS)/timing_base_$(1)_$(2).txt

#   $(call xtalk_timing_rule,CASE,MODE,CORNER)
define xtalk_timing_rule
$(XTALK_PARTS)/timing_$(1)_$(2)_$(3).txt: $(XTALK_COMMON) $(call xtalk_timing_inputs_$(1),$(2),$(3)) \
		$(call sdc_files,constraints/$(SLICE)/$(2).sdc)
	$$(call xtalk_run,timing_$(1)_$(2)_$(3),$(call xtalk_timing_env,$(1),$(2),$(3)) \
	  $(XTALK_OPENROAD) $(XTALK_SCRIPT),$$@)
endef

$(foreach case,$(XTALK_CASES),$(foreach mode,$(XTALK_MODES),$(foreach corner,$(XTALK_CORNERS),\
  $(eval $(call xtalk_timing_rule,$(case),$(mode),$(corner))))))

# ------------------------------------------------------------------
# Top wires over the slices
# ------------------------------------------------------------------

$(XTALK_PARTS)/top_wires.txt: $(XTALK_COMMON) FORCE
	$(call xtalk_run,top_wires,CROSSTALK_STEP=top CROSSTALK_SETTINGS=flow/$(SLICE).tcl \
	  CROSSTALK_TECH_LEF=$(TECH_LEF) CROSSTALK_TOP_LEFS="$(call result_lefs,$(TOP))" \
	  CROSSTALK_TOP_DEF=$(XTALK_TOP_DEF) CROSSTALK_SLICE_CELL=$(SLICE) \
	  CROSSTALK_REPORT=$@ $(XTALK_OPENROAD) $(XTALK_SCRIPT),$@)

# ------------------------------------------------------------------
# Report and verdict
# ------------------------------------------------------------------

xtalk_parts = $(XTALK_PARTS)/extract_base.txt $(XTALK_PARTS)/extract_tracks.txt $(XTALK_PARTS)/coupling.txt \
  $(foreach case,$(XTALK_CASES),$(foreach mode,$(XTALK_MODES),$(foreach corner,$(XTALK_CORNERS),\
    $(XTALK_PARTS)/timing_$(case)_$(mode)_$(corner).txt))) \
  $(XTALK_PARTS)/top_wires.txt
xtalk_sections = "crosstalk extraction base" "crosstalk extraction tracks" "crosstalk coupling" \
  $(foreach case,$(XTALK_CASES),$(foreach mode,$(XTALK_MODES),$(foreach corner,$(XTALK_CORNERS),\
    "crosstalk timing $(mode) $(corner) $(case)"))) \
  "crosstalk top_wires"

.PHONY: check-crosstalk

check-crosstalk: $(xtalk_parts)
	@cat $^ > $(XTALK_REPORT)
	@$(XTALK_TCLSH) scripts/check_report.tcl $(XTALK_REPORT) $(xtalk_sections)

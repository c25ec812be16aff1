# ------------------------------------------------------------------
# signoff.mk : layout, sign-off of both levels, project checks
# ------------------------------------------------------------------

SIGNOFF       ?= signoff
SIGNOFF_CORES ?= 8
SIGNOFF_DIR   ?= $(BUILD)/signoff
SIGNOFF_STEPS := $(SIGNOFF_DIR)/steps

# A whole run needs up to 36 GB, so runs from every checkout on the
# machine wait for each other on this lock.
SIGNOFF_LOCK  ?= /tmp/idm_signoff.lock

# Crosstalk check, where present
ifeq ($(filter mk/crosstalk.mk,$(MAKEFILE_LIST)),)
-include mk/crosstalk.mk
endif

# The project's checks, in the order they run
SIGNOFF_CHECKS := check-bump-sources gatesim-scan gatesim-reset check-flat-timing check-boundary-clock check-ir-shift \
  check-crosstalk check-floorplan check-scan-chains check-routed cell-reports equiv check-model
SIGNOFF_RESULTS := layout signoff-$(SLICE) signoff-$(TOP) $(SIGNOFF_CHECKS)

# Every session of a check takes the build's thread count.
signoff_threads = THREADS=$(THREADS) CHECK_THREADS=$(THREADS) GATESIM_THREADS=$(THREADS) EQUIV_THREADS=$(THREADS) \
  XTALK_THREADS=$(THREADS)

SIGNOFF_LAYOUT_FILES = $(foreach level,$(SLICE) $(TOP),$(foreach file,route.odb final.def final.v final.gds,\
  $(BUILD)/$(level)/$(file))) $(BUILD)/$(SLICE)/final.spef $(SLICE_VIEWS) \
  $(if $(filter 1,$(ECO)),$(ECO_LAYOUT_FILES) $(ECO_SYNTH_NETLISTS))

# ------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------

# $(call signoff_step,NAME,COMMAND): the command's exit status and run
# time go to NAME.status, its output to NAME.log; the recipe goes on
# whatever the status.
define signoff_step
	@echo "signoff step $(1)"
	@start=$$(date +%s); \
	 ( $(2) ) > $(SIGNOFF_STEPS)/$(1).log 2>&1; \
	 status=$$?; seconds=$$(( $$(date +%s) - start )); \
	 echo "$$status $$seconds" > $(SIGNOFF_STEPS)/$(1).status; \
	 echo "signoff step $(1): exit $$status in $$seconds s"
endef

signoff_make = $(MAKE) --no-print-directory -k $(signoff_threads)

# The frozen layout first, then the ECO on it
signoff_layout = $(signoff_make) route gds $(if $(filter 1,$(ECO)),eco eco-synth) && \
  for file in $(SIGNOFF_LAYOUT_FILES); do \
    test -s $$file || { echo "layout: no $$file"; exit 1; }; \
  done && echo "layout: every file written"

# $(call signoff_run,LEVEL)
# SIGNOFF_FLAGS=--release applies the release bars to both runs. The
# sign-off command refuses --record beside --release, since a release
# run compares its figures with the record, so a release run records
# nothing and must follow a recorded one (run REL13 stopped there).
SIGNOFF_FLAGS ?=
signoff_record = $(if $(filter --release,$(SIGNOFF_FLAGS)),,--record)
signoff_run = flock $(SIGNOFF_LOCK) $(SIGNOFF) run $(call signoff_config,$(1)) -j $(SIGNOFF_CORES) $(signoff_record) $(SIGNOFF_FLAGS)

.PHONY: signoff check-scan-chains

# Chain lengths of the stitch reports, at both levels
check-scan-chains:
	python3 scripts/check_scan_chains.py --top-stitch $(BUILD)/$(TOP)/reports/scan_chains.rpt \
	  --slice-stitch $(BUILD)/$(SLICE)/reports/scan_chains.rpt

# The slice runs first: the top's levels check reads the slice's own
# run on the same GDS.
signoff:
	@rm -rf $(SIGNOFF_STEPS) $(SIGNOFF_DIR)/summary.txt
	@mkdir -p $(SIGNOFF_STEPS)
	$(call signoff_step,layout,$(signoff_layout))
	$(call signoff_step,check-bump-sources,$(signoff_make) check-bump-sources)
	$(call signoff_step,signoff-$(SLICE),$(call signoff_run,$(SLICE)))
	$(call signoff_step,signoff-$(TOP),$(call signoff_run,$(TOP)))
	$(call signoff_step,gatesim-scan,$(signoff_make) gatesim-scan)
	$(call signoff_step,gatesim-reset,$(signoff_make) gatesim-reset)
	$(call signoff_step,check-flat-timing,$(signoff_make) check-flat-timing)
	$(call signoff_step,check-boundary-clock,$(signoff_make) check-boundary-clock)
	$(call signoff_step,check-ir-shift,$(signoff_make) check-ir-shift)
	$(call signoff_step,check-crosstalk,$(signoff_make) check-crosstalk)
	$(call signoff_step,check-floorplan,$(signoff_make) $(if $(filter 1,$(ECO)),check-floorplan-eco,check-floorplan))
	$(call signoff_step,check-scan-chains,$(signoff_make) check-scan-chains)
	$(call signoff_step,check-routed,$(signoff_make) check-routed)
	$(call signoff_step,cell-reports,$(signoff_make) cell-reports)
	$(call signoff_step,equiv,$(signoff_make) equiv)
	$(call signoff_step,check-model,$(signoff_make) check-model)
	@python3 scripts/signoff_summary.py --dir $(SIGNOFF_STEPS) --out $(SIGNOFF_DIR)/summary.txt $(SIGNOFF_RESULTS)

# ------------------------------------------------------------------
# eco.mk : synthesis of the ECO's patched RTL
# ------------------------------------------------------------------
# Include after tools/tools.mk and mk/eco.mk. The netlist is the
# reference of the ECO's sign-off (files.synth) and its stages the
# hints of its equivalence runs; the layout keeps the frozen netlist
# with the patch.

ECO_SYNTH_NETLISTS := $(foreach level,$(SYNTH_LEVELS),$(ECO_BUILD)/$(level)/synth/$(level).v)

# gatesyn reads rtl/ from its working folder, so it runs in the copy.
define eco_synth_rule
$(ECO_BUILD)/$(1)/stamps/synth.sha256: $$(ECO_RTL) $$(foreach file,$$(call sdc_files,$$(call synth_sdc,$(1))),$$(if $$(filter /%,$$(file)),$$(file),$(ECO_SRC)/$$(file))) \
		tools/synth.tcl tools/eco.mk $$(LIB_SS) $$(LIB_MACRO_LIB) $$(LIB_TECH_LEF) $$(LIB_CELL_LEF) $$(LIB_MACRO_LEF) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_BUILD)/$(1)/synth/$(1).v: $(ECO_BUILD)/$(1)/stamps/synth.sha256
	@mkdir -p $$(@D)
	@echo "$(1) eco synthesis"
	cd $(ECO_SRC) && SYNTH_OUT=$$(abspath $$(@D)) SYNTH_SDC=$$(call synth_sdc,$(1)) SYNTH_THREADS=$$(SYNTH_THREADS) \
	  SYNTH_LIBERTY="$$(abspath $$(LIB_SS))" SYNTH_MACRO_LIBERTY="$$(abspath $$(LIB_MACRO_LIB))" \
	  SYNTH_LEF="$$(abspath $$(LIB_TECH_LEF) $$(LIB_CELL_LEF) $$(LIB_MACRO_LEF))" \
	  $$(SYNTH) $$(abspath tools/synth.tcl) $(1) flat > $$(abspath $$(@D))/synth.log 2>&1 \
	  || { tail -n 30 $$(abspath $$(@D))/synth.log; exit 1; }
	@test -s $$@ && test -f $$(@D)/stages/ladder.txt
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call eco_synth_rule,$(level))))

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLISTS)

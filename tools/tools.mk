# ------------------------------------------------------------------
# tools.mk : tool commands and the synthesis rules
# ------------------------------------------------------------------
# Include after mk/lib.mk and mk/sdc.mk: the rules below expand their
# variables when read.

# Tool commands
SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQUIV   := eqcheck

# Tool-specific steps sourced by the layout stages
FLOW_HOOKS := tools/hooks

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
SYNTH_LEVELS   := idm_slice idm_top
SYNTH_THREADS  := 4
SYNTH_RTL      := rtl/idm_pkg.sv $(filter-out rtl/idm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_NETLISTS := $(foreach level,$(SYNTH_LEVELS),build/$(level)/synth/$(level).v)

# Constraints
# Synthesis reads the level's flow.sdc. A level without constraints yet
# is synthesized against a stand-in clock of 714 ps on clk, written
# under build/.
synth_sdc = $(or $(wildcard constraints/$(1)/flow.sdc),build/$(1)/synth/clock.sdc)

build/%/synth/clock.sdc:
	mkdir -p $(@D)
	echo 'create_clock -name clk -period 714 [get_ports clk]' > $@

# Synthesis reruns when the content of its inputs changes, not their
# dates: the stamp holds their sums and is rewritten only when it differs,
# as the layout stages' (mk/flow.mk). Its constraints are the flow SDC
# and the files that it sources.
define synth_rule
STAMPS += $(1).synth
stamp_file_$(1).synth    := build/$(1)/stamps/synth.sha256
stamp_inputs_$(1).synth  := $$(SYNTH_RTL) $$(call sdc_files,$$(call synth_sdc,$(1))) tools/synth.tcl tools/tools.mk \
  $$(LIB_SS) $$(LIB_MACRO_LIB) $$(LIB_TECH_LEF) $$(LIB_CELL_LEF) $$(LIB_MACRO_LEF)
stamp_outputs_$(1).synth := build/$(1)/synth/$(1).v

build/$(1)/stamps/synth.sha256: $$(stamp_inputs_$(1).synth) FORCE
	$$(call stamp_update,$(1).synth)

build/$(1)/synth/$(1).v: build/$(1)/stamps/synth.sha256
	mkdir -p $$(@D)
	for style in units flat; do \
	  SYNTH_OUT=$$(@D) SYNTH_SDC=$$(call synth_sdc,$(1)) SYNTH_THREADS=$$(SYNTH_THREADS) \
	  SYNTH_LIBERTY="$$(LIB_SS)" SYNTH_MACRO_LIBERTY="$$(LIB_MACRO_LIB)" \
	  SYNTH_LEF="$$(LIB_TECH_LEF) $$(LIB_CELL_LEF) $$(LIB_MACRO_LEF)" \
	  /usr/bin/time -f 'wall %e s, cpu %U s, peak %M kB' -o $$(@D)/$$$$style.time \
	    $$(SYNTH) tools/synth.tcl $(1) $$$$style > $$(@D)/$$$$style.log 2>&1 \
	    || { tail -n 30 $$(@D)/$$$$style.log; exit 1; }; \
	  cat $$(@D)/$$$$style.time >> $$(@D)/$$$$style.log; \
	done
	mv $$(@D)/flat.log $$(@D)/synth.log
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_rule,$(level))))

# ------------------------------------------------------------------
# equiv.mk : equivalence of the layout netlists to the RTL
# ------------------------------------------------------------------
# Include after mk/lib.mk and tools.mk: the rules below expand their
# variables when read.

BUILD ?= build

# Netlists and hints
# The routed netlists by default. The stages come from the flat
# synthesis run of the same level.
EQUIV_SLICE_NETLIST ?= $(BUILD)/idm_slice/final.v
EQUIV_TOP_NETLIST   ?= $(BUILD)/idm_top/final.v
EQUIV_SLICE_HINTS   ?= $(BUILD)/idm_slice/synth/stages
EQUIV_TOP_HINTS     ?= $(BUILD)/idm_top/synth/stages

EQUIV_OUT     ?= $(BUILD)/eq
EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 3600

EQUIV_RTL  ?= $(SYNTH_RTL)
EQUIV_LIBS := $(LIB_SS) $(LIB_MACRO_LIB)

# Settings by level
equiv_netlist_idm_slice := $(EQUIV_SLICE_NETLIST)
equiv_netlist_idm_top   := $(EQUIV_TOP_NETLIST)
equiv_hints_idm_slice   := $(EQUIV_SLICE_HINTS)
equiv_hints_idm_top     := $(EQUIV_TOP_HINTS)
equiv_clocks_idm_slice  := 'clk'
equiv_clocks_idm_top    := 'clk', 'pclk'
equiv_boxes_idm_slice   :=
equiv_boxes_idm_top     := idm_slice

# The top has two asynchronous clocks, which the control rule refuses.
# It is turned off there, so glitches and crossings are left to the
# timing constraints of the top.
equiv_extra_idm_slice   :=
equiv_extra_idm_top     := control_rule: off

# Scan outputs carry no function in the RTL, so both sides drop them.
EQUIV_SCAN_PORTS := scan_out

# Quoted, resolved paths for the job file: eqcheck refuses a path that
# passes through a symbolic link, and build/ is one.
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
equiv_quote = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(foreach path,$(1),'$(realpath $(path))'))

# ------------------------------------------------------------------
# Reference, netlist copy and job file
# ------------------------------------------------------------------
define equiv_rule
$(EQUIV_OUT)/$(1)/in/ref.v: $(EQUIV_RTL) $(EQUIV_LIBS) tools/equiv.mk
	mkdir -p $$(@D)
	$(SYNTH) ref --top $(1) $$(foreach lib,$(EQUIV_LIBS),--lib $$(lib)) \
	  $$(foreach box,$(equiv_boxes_$(1)),--blackbox $$(box)) \
	  $$(foreach port,$(EQUIV_SCAN_PORTS),--remove-port $$(port)) \
	  --findings $$(@D)/ref.findings -o $$@ $(EQUIV_RTL) > $$(@D)/ref.log 2>&1 \
	  || { tail -n 20 $$(@D)/ref.log; rm -f $$@; exit 1; }
	@awk '$$$$1 !~ /^(wire|memory|module|file|box|x)$$$$/ && $$$$0 !~ /^warning the output ($(subst $(equiv_space),|,$(EQUIV_SCAN_PORTS))) is left out$$$$/' \
	    $$(@D)/ref.findings > $$(@D)/ref.unreviewed
	@if test -s $$(@D)/ref.unreviewed; then \
	  echo "$(1) equivalence: reference findings of a kind not reviewed:"; cat $$(@D)/ref.unreviewed; \
	  rm -f $$@; exit 1; \
	fi

# The netlist is not a prerequisite, so that a check never starts the
# layout flow; a missing one fails here. It is copied every time, so
# that a change of the variable never leaves an older copy in place.
$(EQUIV_OUT)/$(1)/in/net.v: scripts/drop_ports.py FORCE
	@test -s $(equiv_netlist_$(1)) || { echo "$(1) equivalence: no netlist $(equiv_netlist_$(1))"; exit 1; }
	mkdir -p $$(@D)
	python3 scripts/drop_ports.py $(equiv_netlist_$(1)) --top $(1) \
	  $$(foreach port,$(EQUIV_SCAN_PORTS),--port $$(port)) --out $$@

$(EQUIV_OUT)/$(1)/job.yaml: tools/equiv.mk FORCE
	@mkdir -p $$(@D)
	@test -f $(equiv_hints_$(1))/ladder.txt \
	  || { echo "$(1) equivalence: no synthesis stages in $(equiv_hints_$(1))"; exit 1; }
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: [$$(call equiv_quote,$(EQUIV_LIBS))]"; \
	   echo "coarse_cells: true"; \
	   echo "golden_x: free"; \
	   echo "mode: replace"; \
	   echo "clock: [$(equiv_clocks_$(1))]"; \
	   echo "constants: {scan_en: 0}"; \
	   $(if $(equiv_extra_$(1)),echo "$(equiv_extra_$(1))";) \
	   echo "hints: [$$(call equiv_quote,$(equiv_hints_$(1)))]"; \
	   echo "threads: $(EQUIV_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'equiv.log'"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach level,idm_slice idm_top,$(eval $(call equiv_rule,$(level))))

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------
# Only exit 0 is a pass. Exit 2 means the search gave no answer, which
# a real difference can also end in.
define equiv_run
	@work=$$(readlink -f $(EQUIV_OUT)/$(1)); \
	 echo "$(1) equivalence: $(equiv_netlist_$(1)) in $$work"; \
	 rm -f $$work/report.json $$work/equiv.log; \
	 ( cd $$work && /usr/bin/time -f 'wall %e s, cpu %U s, peak %M kB' -o run.time \
	     $(EQUIV) --config job.yaml > run.out 2>&1 ); \
	 status=$$?; \
	 case $$status in \
	   0) reason="equivalent";; \
	   1) reason="not equivalent: the netlist differs from the RTL";; \
	   2) reason="no answer: the search ended undecided or out of budget";; \
	   3) reason="the netlist was refused";; \
	   4) reason="the job, a library or the reference was refused";; \
	   5) reason="the checker could not run";; \
	   *) reason="unexpected exit code";; \
	 esac; \
	 grep -h 'Verdict:\|diagnosis:' $$work/run.out | sed 's/^.*\] //' | head -n 12; \
	 echo "$(1) equivalence: exit $$status, $$reason ($$(cat $$work/run.time 2>/dev/null | tail -n 1))"; \
	 test $$status -eq 0
endef

.PHONY: equiv equiv-slice equiv-top FORCE

equiv-slice: $(EQUIV_OUT)/idm_slice/in/ref.v $(EQUIV_OUT)/idm_slice/in/net.v $(EQUIV_OUT)/idm_slice/job.yaml
	$(call equiv_run,idm_slice)

equiv-top: $(EQUIV_OUT)/idm_top/in/ref.v $(EQUIV_OUT)/idm_top/in/net.v $(EQUIV_OUT)/idm_top/job.yaml
	$(call equiv_run,idm_top)

# One level after the other, so that a parallel make stays within the
# thread count of one run.
equiv:
	@status=0; \
	 $(MAKE) --no-print-directory equiv-slice || status=1; \
	 $(MAKE) --no-print-directory equiv-top || status=1; \
	 exit $$status

FORCE:

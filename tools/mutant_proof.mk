# ------------------------------------------------------------------
# mutant_proof.mk : equivalence of surviving mutants to the RTL
# ------------------------------------------------------------------
# Read after the Makefile, whose includes it uses:
#   make -f Makefile -f tools/mutant_proof.mk mutant-proofs

MUTANT_OUT     ?= $(BUILD)/mutant_proof
MUTANT_THREADS ?= 3
MUTANT_WALL_S  ?= 900

# Proofs, each a survivor of tb/mutants.py and the module it is proved
# on: the one that holds the mutated line, and for the correlation's lost
# reset also the slice, whose ports bound that survivor's argument.
MUTANT_PROOFS := slice6-idm_corr slice6-idm_slice top14-idm_stage top103-idm_trellis_bwd top105-idm_trellis_fwd

mutant_name   = $(word 1,$(subst -, ,$(1)))
mutant_module = $(word 2,$(subst -, ,$(1)))

# tb/mutants.py writes the mutated copy from rtl/ whenever either changes.
mutant_rtl = rtl/idm_pkg.sv $(filter-out rtl/idm_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# ------------------------------------------------------------------
# Reference, mutated netlist and job file
# ------------------------------------------------------------------
# The golden is the original RTL as a reference; the candidate is the
# mutated copy, synthesized with the flow's flop choice and polarity. The
# comparison starts once rst_n has been held for the specification's
# minimum of 8 cycles, and rst_n is a free input after that, so later
# resets are compared as well.
define mutant_rule
$(MUTANT_OUT)/$(1)/in/ref.v: $(mutant_rtl) $(EQUIV_LIBS) tools/mutant_proof.mk
	mkdir -p $$(@D)
	$(SYNTH) ref --top $(call mutant_module,$(1)) $$(foreach lib,$(EQUIV_LIBS),--lib $$(lib)) \
	  --findings $$(@D)/ref.findings -o $$@ $(mutant_rtl) > $$(@D)/ref.log 2>&1 \
	  || { tail -n 20 $$(@D)/ref.log; rm -f $$@; exit 1; }

$(MUTANT_OUT)/$(1)/in/net.v: $(mutant_rtl) tb/mutants.py $(EQUIV_LIBS) tools/mutant_proof.mk
	mkdir -p $$(@D)
	python3 tb/mutants.py $(call mutant_name,$(1)) $(MUTANT_OUT)/$(1)/mutant > $(MUTANT_OUT)/$(1)/mutant.log
	cd $(MUTANT_OUT)/$(1)/mutant && \
	$(SYNTH) --top $(call mutant_module,$(1)) $$(foreach lib,$(EQUIV_LIBS),--lib $$(abspath $$(lib))) \
	  --threads $(MUTANT_THREADS) --same-polarity \
	  --dont-use 'DFFHQx4_*' --dont-use 'DFFLQx4_*' --dont-use 'DFFASRHQN*' --dont-use 'SDFH*' --dont-use 'SDFL*' \
	  -o $$(abspath $$@) $(mutant_rtl) \
	  > $$(abspath $$(@D))/net.log 2>&1 \
	  || { tail -n 20 $$(abspath $$(@D))/net.log; rm -f $$(abspath $$@); exit 1; }

$(MUTANT_OUT)/$(1)/job.yaml: tools/mutant_proof.mk
	@mkdir -p $$(@D)
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(call mutant_module,$(1))'"; \
	   echo "verilog_design2_top: '$(call mutant_module,$(1))'"; \
	   echo "liberty_files: [$$(call equiv_quote,$(EQUIV_LIBS))]"; \
	   echo "coarse_cells: true"; \
	   echo "golden_x: free"; \
	   echo "mode: reset"; \
	   echo "reset: {rst_n: 0}"; \
	   echo "reset_cycles: 8"; \
	   echo "clock: ['clk']"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "threads: $(MUTANT_THREADS)"; \
	   echo "budget_wall_s: $(MUTANT_WALL_S)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'equiv.log'"; \
	   echo "trace_vcd: 'difference.vcd'"; } > $$@
endef
$(foreach name,$(MUTANT_PROOFS),$(eval $(call mutant_rule,$(name))))

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------
# Only exit 0 proves a survivor equivalent. Every run ends with one
# result line, which result.txt keeps.
define mutant_run
	work=$$(readlink -f $(MUTANT_OUT)/$(1)); \
	 rm -f $$work/report.json $$work/equiv.log $$work/difference.vcd; \
	 ( cd $$work && /usr/bin/time -f 'wall %e s, peak %M kB' -o run.time \
	     $(EQUIV) --config job.yaml > run.out 2>&1 ); \
	 status=$$?; \
	 case $$status in \
	   0) reason="equivalent";; \
	   1) reason="not equivalent";; \
	   2) reason="no answer, undecided or out of budget";; \
	   3) reason="the mutated netlist was refused";; \
	   4) reason="the job, a library or the reference was refused";; \
	   5) reason="the checker could not run";; \
	   *) reason="unexpected exit code";; \
	 esac; \
	 grep -h 'Verdict:\|diagnosis:' $$work/run.out | sed 's/^.*\] //' | head -n 12; \
	 echo "mutant $(call mutant_name,$(1)) on $(call mutant_module,$(1)): exit $$status, $$reason ($$(tail -n 1 $$work/run.time))" \
	   | tee $$work/result.txt; \
	 test $$status -eq 0
endef
mutant_inputs = $(MUTANT_OUT)/$(1)/in/ref.v $(MUTANT_OUT)/$(1)/in/net.v $(MUTANT_OUT)/$(1)/job.yaml

.PHONY: mutant-proofs $(MUTANT_PROOFS:%=mutant-proof-%)

$(foreach name,$(MUTANT_PROOFS),$(eval mutant-proof-$(name): $(call mutant_inputs,$(name)) ; @$$(call mutant_run,$(name))))

# One after the other, within the thread count of one run; every
# result is printed, and any that is not exit 0 fails the target.
mutant-proofs: $(foreach name,$(MUTANT_PROOFS),$(call mutant_inputs,$(name)))
	@status=0; \
	 $(foreach name,$(MUTANT_PROOFS),( $(call mutant_run,$(name)) ) || status=1;) \
	 exit $$status

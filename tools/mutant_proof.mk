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
MUTANT_PROOFS := slice6-idm_corr slice6-idm_slice top14-idm_stage top103-idm_trellis_bwd top106-idm_trellis_fwd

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

# ------------------------------------------------------------------
# Proofs with idle store pins masked
# ------------------------------------------------------------------
# A store ignores its address and write data while disabled and its
# write data while reading. In these proofs both designs reach each
# store through a shim that clears those pins, and the checker compares
# the box behind it, so that a change on an idle pin alone is no
# difference. The proof is run on the slice's own files.
MUTANT_PIN_PROOFS := slice6-idm_slice-pins
MUTANT_PIN_WALL_S ?= 2400

mutant_slice_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/idm_slice.json"))["files"]))')
mutant_pin_boxes = idm_pins_256x128 idm_pins_64x256

# shim name, box name, address bits, data bits
define mutant_pin_shim
module $(1) (
  output logic [$(4)-1:0] rd_out,
  input  logic [$(3)-1:0] addr_in,
  input  logic           we_in,
  input  logic [$(4)-1:0] wd_in,
  input  logic           clk,
  input  logic           ce_in
);
  $(2) u_pins (
    .rd_out  (rd_out),
    .addr_in (ce_in ? addr_in : $(3)'d0),
    .we_in   (ce_in & we_in),
    .wd_in   (ce_in & we_in ? wd_in : $(4)'d0),
    .clk     (clk),
    .ce_in   (ce_in)
  );
endmodule

module $(2) (
  output logic [$(4)-1:0] rd_out,
  input  logic [$(3)-1:0] addr_in,
  input  logic           we_in,
  input  logic [$(4)-1:0] wd_in,
  input  logic           clk,
  input  logic           ce_in
);
endmodule

endef

# The folder comes first, since make expands the whole recipe before it
# runs the first line.
$(MUTANT_OUT)/folder.stamp:
	mkdir -p $(@D) && touch $@

$(MUTANT_OUT)/pin_shims.sv: tools/mutant_proof.mk | $(MUTANT_OUT)/folder.stamp
	$(file >$@,// pin_shims.sv : idle store pins masked for a proof, written by tools/mutant_proof.mk)
	$(file >>$@,$(call mutant_pin_shim,fakeram_256x128,idm_pins_256x128,8,128))
	$(file >>$@,$(call mutant_pin_shim,fakeram7_64x256,idm_pins_64x256,6,256))

define mutant_pin_rule
$(MUTANT_OUT)/$(1)/in/ref.v: $(mutant_rtl) $(MUTANT_OUT)/pin_shims.sv $(LIB_SS) designs/idm_slice.json tools/mutant_proof.mk
	mkdir -p $$(@D)
	$(SYNTH) ref --top $(call mutant_module,$(1)) $$(foreach lib,$(LIB_SS),--lib $$(lib)) \
	  $$(foreach box,$(mutant_pin_boxes),--blackbox $$(box)) \
	  --findings $$(@D)/ref.findings -o $$@ $(mutant_slice_rtl) $(MUTANT_OUT)/pin_shims.sv > $$(@D)/ref.log 2>&1 \
	  || { tail -n 20 $$(@D)/ref.log; rm -f $$@; exit 1; }

$(MUTANT_OUT)/$(1)/in/net.v: $(mutant_rtl) $(MUTANT_OUT)/pin_shims.sv tb/mutants.py $(LIB_SS) designs/idm_slice.json tools/mutant_proof.mk
	mkdir -p $$(@D)
	python3 tb/mutants.py $(call mutant_name,$(1)) $(MUTANT_OUT)/$(1)/mutant > $(MUTANT_OUT)/$(1)/mutant.log
	cd $(MUTANT_OUT)/$(1)/mutant && \
	$(SYNTH) --top $(call mutant_module,$(1)) $$(foreach lib,$(LIB_SS),--lib $$(abspath $$(lib))) \
	  $$(foreach box,$(mutant_pin_boxes),--blackbox $$(box)) \
	  --threads $(MUTANT_THREADS) --same-polarity \
	  --dont-use 'DFFHQx4_*' --dont-use 'DFFLQx4_*' --dont-use 'DFFASRHQN*' --dont-use 'SDFH*' --dont-use 'SDFL*' \
	  -o $$(abspath $$@) $(mutant_slice_rtl) $$(abspath $(MUTANT_OUT)/pin_shims.sv) \
	  > $$(abspath $$(@D))/net.log 2>&1 \
	  || { tail -n 20 $$(abspath $$(@D))/net.log; rm -f $$(abspath $$@); exit 1; }

$(MUTANT_OUT)/$(1)/job.yaml: tools/mutant_proof.mk
	@mkdir -p $$(@D)
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(call mutant_module,$(1))'"; \
	   echo "verilog_design2_top: '$(call mutant_module,$(1))'"; \
	   echo "liberty_files: [$$(call equiv_quote,$(LIB_SS))]"; \
	   echo "coarse_cells: true"; \
	   echo "golden_x: free"; \
	   echo "mode: reset"; \
	   echo "reset: {rst_n: 0}"; \
	   echo "reset_cycles: 8"; \
	   echo "clock: ['clk']"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "threads: $(MUTANT_THREADS)"; \
	   echo "budget_wall_s: $(MUTANT_PIN_WALL_S)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'equiv.log'"; \
	   echo "trace_vcd: 'difference.vcd'"; } > $$@
endef
$(foreach name,$(MUTANT_PIN_PROOFS),$(eval $(call mutant_pin_rule,$(name))))

.PHONY: mutant-proofs $(MUTANT_PROOFS:%=mutant-proof-%) $(MUTANT_PIN_PROOFS:%=mutant-proof-%)

$(foreach name,$(MUTANT_PROOFS) $(MUTANT_PIN_PROOFS),$(eval mutant-proof-$(name): $(call mutant_inputs,$(name)) ; @$$(call mutant_run,$(name))))

# One after the other, within the thread count of one run; every
# result is printed, and any that is not exit 0 fails the target.
mutant-proofs: $(foreach name,$(MUTANT_PROOFS) $(MUTANT_PIN_PROOFS),$(call mutant_inputs,$(name)))
	@status=0; \
	 $(foreach name,$(MUTANT_PROOFS) $(MUTANT_PIN_PROOFS),( $(call mutant_run,$(name)) ) || status=1;) \
	 exit $$status

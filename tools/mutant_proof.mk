# ==============================================================================
# mutant_proof.mk             Equivalence jobs of surviving mutants
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# A mutant is the patch NUMBER_*.patch in MUTANT_PATCHES, applied to a copy of
# rtl/. The copy is synthesized and its netlist checked against the reference
# of the frozen RTL, both taken from the two resets. eqcheck refuses a path
# through a symbolic link, so the folder is resolved.
EQCHECK          ?= /usr/local/bin/eqcheck
MUTANT_PROOFS    ?= 024 105
MUTANT_PATCHES   ?= tests/mutants
MUTANT_PROOF_DIR ?= $(realpath build)/mutants/proof
MUTANT_BUDGET_S  ?= 1500

.PHONY: mutant-proof

mutant-proof: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

# ------------------------------------------------------------------------------
# One mutant
# ------------------------------------------------------------------------------
# Only exit 0 passes: a difference (1) and no answer (2) both fail.
mutant-proof-%:
	@test -n "$(RTL_FILES)" || { echo "No RTL files: $(DESIGN_FILE) is missing or empty"; exit 1; }
	@test -f "$(wildcard $(MUTANT_PATCHES)/$*_*.patch)" || { echo "no single patch $(MUTANT_PATCHES)/$*_*.patch"; exit 1; }
	rm -rf $(MUTANT_PROOF_DIR)/$* && mkdir -p $(MUTANT_PROOF_DIR)/$*/equiv/in
	cp -r rtl $(MUTANT_PROOF_DIR)/$*/rtl
	patch -s -p1 -d $(MUTANT_PROOF_DIR)/$* < $(wildcard $(MUTANT_PATCHES)/$*_*.patch)

	env DESIGN_NAME=$(DESIGN_NAME) SYNTH_DIR=$(MUTANT_PROOF_DIR)/$*/synth PLATFORM_DIR=$(PLATFORM_DIR) \
	    NUM_CORES=$(NUM_CORES) SYNTH_PARAMETERS="INTERP_WIDTH=$(INTERP_WIDTH)" SYNTH_DEFINES="$(RTL_DEFINES)" \
	    SYNTH_MACROS="$(MACRO_NAMES)" VERILOG_FILES="$(addprefix $(MUTANT_PROOF_DIR)/$*/,$(RTL_FILES))" \
	    SYNTH_SDC=constraints/$(DESIGN_NAME)_func.sdc \
	    $(GATESYN) tools/synth.tcl > $(MUTANT_PROOF_DIR)/$*/synth.log 2>&1 \
	    || { tail -20 $(MUTANT_PROOF_DIR)/$*/synth.log; exit 1; }

	cp $(MUTANT_PROOF_DIR)/$*/synth/$(DESIGN_NAME).v $(MUTANT_PROOF_DIR)/$*/equiv/in/net.v
	cp -r $(MUTANT_PROOF_DIR)/$*/synth/stages $(MUTANT_PROOF_DIR)/$*/equiv/stages
	python3 tools/equiv_job.py --out $(MUTANT_PROOF_DIR)/$*/equiv --libs $(PLATFORM_DIR)/lib/NLDM --files $(RTL_FILES) \
	    --macros $(MACRO_NAMES)
	sed -i -e 's/^mode: replace$$/mode: reset/' -e 's/^budget_wall_s: .*/budget_wall_s: $(MUTANT_BUDGET_S)/' \
	    $(MUTANT_PROOF_DIR)/$*/equiv/job.yaml
	printf '%s\n' 'reset: {rst_n: 0, presetn: 0}' 'reset_cycles: 4' 'threads: $(NUM_CORES)' \
	    >> $(MUTANT_PROOF_DIR)/$*/equiv/job.yaml
	cd $(MUTANT_PROOF_DIR)/$*/equiv && $(GATESYN) ref --top $(DESIGN_NAME) $$(sed 's/^/--lib /' libs.txt) \
	    --remove-port scan_out -o in/ref.v --findings in/findings.txt $(RTL_DEFINE_FLAGS) \
	    $(addprefix $(CURDIR)/,$(RTL_FILES)) \
	    > ref.log 2>&1 || { tail -5 ref.log; exit 1; }

	cd $(MUTANT_PROOF_DIR)/$*/equiv && timeout $$(( $(MUTANT_BUDGET_S) + 300 )) $(EQCHECK) --config job.yaml \
	    > equiv.log 2>&1 || { grep -v 'at work' equiv.log | tail -3; echo "mutant $*: not proved"; exit 1; }
	@grep -o 'Verdict: [A-Z]* (exit 0)' $(MUTANT_PROOF_DIR)/$*/equiv/equiv.log
	@echo "mutant $*: proved equivalent"

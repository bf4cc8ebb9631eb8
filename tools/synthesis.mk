# Synthesis with gatesyn

SYNTH_TOOL ?= gatesyn
SYNTH_SDC ?= constraints/clid_func.sdc constraints/clid_common.sdc
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)

CHECK_TARGETS += synth

synth: $(SYNTH_DIR)/clid.v

# Sum the sources, constraints, script and settings
$(SYNTH_DIR)/inputs.sum: force
	@$(call content_sum,$(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl,$(SYNTH_VERSION) $(TOP_PARAMETERS))

# Map to ASAP7 cells; the script fails on the Vt and gating limits
$(SYNTH_DIR)/clid.v: $(SYNTH_DIR)/inputs.sum
	@echo "synth: $(SYNTH_TOOL) into $(SYNTH_DIR) $(TOP_PARAMETERS)"
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	SYNTH_SDC_FILE=$(firstword $(SYNTH_SDC)) $(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) $(TOP_PARAMETERS) 2>&1 | tee $(SYNTH_DIR)/synth.log \
		| grep -E '^(synth:|ERROR|Warning|Note: \[(FLOW-04[0-6]|SEQ-011|PROOF-001)\])'

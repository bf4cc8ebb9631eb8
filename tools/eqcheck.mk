# Equivalence with eqcheck

EQCHECK_DIR ?= $(DESIGN_DIR)/eqcheck
PLACED_NETLIST ?= $(DESIGN_DIR)/layout/5_placed.v
EQCHECK_VERSION := $(shell eqcheck --version 2>/dev/null)
EQCHECK_OPTIONS = $(addprefix --parameter ,$(TOP_PARAMETERS))

CHECK_TARGETS += equivalence

equivalence: $(EQCHECK_DIR)/synth/passed
equivalence-placed: $(EQCHECK_DIR)/placed/passed

# Prove the synthesized netlist against the RTL
$(EQCHECK_DIR)/synth/inputs.sum: $(SYNTH_DIR)/clid.v force
	@$(call content_sum,$(RTL_FILES) $(SYNTH_DIR)/clid.v $(SYNTH_DIR)/hints/hints.lec tools/eqcheck.sh,$(EQCHECK_VERSION) $(SYNTH_VERSION) $(TOP_PARAMETERS))
$(EQCHECK_DIR)/synth/passed: $(EQCHECK_DIR)/synth/inputs.sum
	tools/eqcheck.sh --netlist $(SYNTH_DIR)/clid.v --hints $(SYNTH_DIR)/hints --work $(@D) $(EQCHECK_OPTIONS) $(RTL_FILES)
	touch $@

# Prove the placed netlist, scan held off and its outputs left out
$(EQCHECK_DIR)/placed/inputs.sum: $(PLACED_NETLIST) force
	@$(call content_sum,$(RTL_FILES) $(PLACED_NETLIST) $(SYNTH_DIR)/hints/hints.lec tools/eqcheck.sh,$(EQCHECK_VERSION) $(SYNTH_VERSION) $(TOP_PARAMETERS))
$(EQCHECK_DIR)/placed/passed: $(EQCHECK_DIR)/placed/inputs.sum
	tools/eqcheck.sh --scan --netlist $(PLACED_NETLIST) --hints $(SYNTH_DIR)/hints --work $(@D) $(EQCHECK_OPTIONS) $(RTL_FILES)
	touch $@

# Hand-off views of clid from the routed layout

# This file is read before the layout include, whose defaults it repeats for its prerequisites
LAYOUT_DIR ?= $(DESIGN_DIR)/layout
LAYOUT_SDC ?= constraints/clid_func.sdc
LAYOUT_SHIFT_SDC ?= $(dir $(LAYOUT_SDC))clid_shift.sdc

# Release 1.2's views come from the ECO layout; HANDOFF_LAYOUT=$(LAYOUT_DIR) gives release 1.1's
HANDOFF_LAYOUT ?= $(ECO_LAYOUT_DIR)
HANDOFF_DIR ?= $(patsubst %/layout,%,$(HANDOFF_LAYOUT))/handoff
HANDOFF_WORK ?= $(patsubst %/layout,%,$(HANDOFF_LAYOUT))/handoff_work
export HANDOFF_DIR HANDOFF_WORK

# Views that chip integration receives
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,clid.gds clid.lef clid.v clid_physical.v clid_ss.lib clid_ff.lib \
	clid_max.spef clid_min.spef clid_func.sdc clid_shift.sdc)

# Four threads a run; make -j2 runs two side by side
HANDOFF_LAYOUT_TOOL = $(LAYOUT_TOOL) -threads 4 -no_splash -exit
HANDOFF_OPENROAD = $(OPENROAD_EXE) -threads 4 -no_splash -exit
HANDOFF_STA = sta -threads 4 -no_splash -exit
HANDOFF_PHYSICAL_CELLS = $(TAP_CELL_NAME) $(FILL_CELLS)
HANDOFF_MODES = $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) $(dir $(LAYOUT_SDC))clid_common.sdc

# Run a step into its log (1: log name, 2: command), show the check's own lines and the time,
# and show the log's end on a failure
handoff_run = export LAYOUT_DIR=$(HANDOFF_LAYOUT); mkdir -p $(HANDOFF_WORK)/logs && start=$$(date +%s); status=0; \
	{ $(2); } >$(HANDOFF_WORK)/logs/$(1).log 2>&1 || status=$$?; \
	grep -E '^(design|lef|liberty|netlist|sdc|timing)[^:]*: |^Error|^\[ERROR' $(HANDOFF_WORK)/logs/$(1).log || true; \
	echo "handoff: $(1) took $$(($$(date +%s) - start)) s"; \
	if [ $$status -ne 0 ]; then tail -5 $(HANDOFF_WORK)/logs/$(1).log; echo "handoff: FAIL $(1) ended with $$status"; exit 1; fi

.PHONY: handoff handoff-views handoff-checks handoff-bad-cases

handoff: handoff-views handoff-checks handoff-bad-cases
	@cat $(HANDOFF_WORK)/*.pass
	@echo "handoff: PASS views in $(HANDOFF_DIR)"

handoff-views: $(HANDOFF_VIEWS)

# GDS that sign-off read
$(HANDOFF_DIR)/clid.gds: $(HANDOFF_LAYOUT)/final.gds
	mkdir -p $(@D)
	cp $< $@
	cmp $< $@

# Parasitics at max and min RC, extracted as sign-off extracts them
$(HANDOFF_DIR)/clid_max.spef $(HANDOFF_DIR)/clid_min.spef &: $(HANDOFF_LAYOUT)/final.def flow/handoff_parasitics.tcl
	mkdir -p $(HANDOFF_DIR)
	@$(call handoff_run,parasitics,$(HANDOFF_OPENROAD) flow/handoff_parasitics.tcl)

# Abstract, and the netlist with and without the physical-only cells
$(HANDOFF_DIR)/clid.lef $(HANDOFF_DIR)/clid.v $(HANDOFF_DIR)/clid_physical.v &: $(HANDOFF_LAYOUT)/final.odb \
		flow/handoff_abstract.tcl
	mkdir -p $(HANDOFF_DIR)
	@$(call handoff_run,abstract,$(HANDOFF_LAYOUT_TOOL) flow/handoff_abstract.tcl)

# Timing model of mode func at one corner, and the constraints that it was written from
$(HANDOFF_DIR)/clid_%.lib $(HANDOFF_WORK)/model_%.sdc: $(HANDOFF_LAYOUT)/final.odb $(HANDOFF_DIR)/clid_max.spef \
		$(HANDOFF_MODES) flow/handoff_timing.tcl
	mkdir -p $(HANDOFF_WORK)
	@$(call handoff_run,timing_$*,HANDOFF_CORNER=$* $(HANDOFF_LAYOUT_TOOL) flow/handoff_timing.tcl)

# Constraints of one mode, written out so that they read alone
$(HANDOFF_DIR)/clid_%.sdc: $(HANDOFF_LAYOUT)/final.odb $(HANDOFF_DIR)/clid_max.spef $(HANDOFF_MODES) \
		flow/handoff_constraints.tcl
	@$(call handoff_run,constraints_$*,HANDOFF_MODE=$* $(HANDOFF_LAYOUT_TOOL) flow/handoff_constraints.tcl)

# Keep the model's constraints and the flat timing, which the bad cases read again
.SECONDARY: $(foreach corner,ss ff,$(HANDOFF_WORK)/model_$(corner).sdc $(HANDOFF_WORK)/flat_$(corner).tsv)

# Read-back checks, each leaving its PASS line
HANDOFF_CHECKS = $(addprefix $(HANDOFF_WORK)/,lef.pass liberty_ss.pass liberty_ff.pass netlist.pass \
	netlist_physical.pass sdc_func.pass sdc_shift.pass timing_ss.pass timing_ff.pass)
HANDOFF_DESIGN = $(HANDOFF_WORK)/design.tsv
HANDOFF_CHECK_SCRIPTS = scripts/check_handoff_load.tcl
export HANDOFF_DESIGN HANDOFF_PHYSICAL_CELLS

# Spares plan, whose flip-flops alone may have their clock pins tied
# Point it at the original layout's plan when the views come from a metal-only ECO, which keeps that plan.
HANDOFF_SPARES_PLAN ?= $(HANDOFF_LAYOUT)/spares.tsv
export HANDOFF_SPARES_PLAN

handoff-checks: $(HANDOFF_CHECKS)

# Ports, outline and cells of the routed layout
$(HANDOFF_DESIGN): $(HANDOFF_LAYOUT)/final.def scripts/check_handoff_design.tcl $(HANDOFF_CHECK_SCRIPTS)
	@$(call handoff_run,design,HANDOFF_DEF=$< $(HANDOFF_OPENROAD) scripts/check_handoff_design.tcl)

$(HANDOFF_WORK)/lef.pass: $(HANDOFF_DIR)/clid.lef $(HANDOFF_DESIGN) scripts/check_handoff_lef.tcl $(HANDOFF_CHECK_SCRIPTS)
	@$(call handoff_run,lef,HANDOFF_VIEW=$< $(HANDOFF_OPENROAD) scripts/check_handoff_lef.tcl)
	@grep '^lef: PASS' $(HANDOFF_WORK)/logs/lef.log >$@

$(HANDOFF_WORK)/liberty_%.pass: $(HANDOFF_DIR)/clid_%.lib $(HANDOFF_DESIGN) $(HANDOFF_LAYOUT)/final.v $(HANDOFF_MODES) \
		scripts/check_handoff_liberty.tcl $(HANDOFF_CHECK_SCRIPTS)
	@$(call handoff_run,liberty_$*,HANDOFF_CORNER=$* HANDOFF_VIEW=$< HANDOFF_NETLIST=$(HANDOFF_LAYOUT)/final.v \
		$(HANDOFF_STA) scripts/check_handoff_liberty.tcl)
	@grep '^liberty $*: PASS' $(HANDOFF_WORK)/logs/liberty_$*.log >$@

$(HANDOFF_WORK)/netlist.pass: $(HANDOFF_DIR)/clid.v $(HANDOFF_DESIGN) scripts/check_handoff_netlist.tcl \
		$(HANDOFF_CHECK_SCRIPTS)
	@$(call handoff_run,netlist,HANDOFF_WHOLE=0 HANDOFF_VIEW=$< $(HANDOFF_STA) scripts/check_handoff_netlist.tcl)
	@grep '^netlist.*: PASS' $(HANDOFF_WORK)/logs/netlist.log >$@

$(HANDOFF_WORK)/netlist_physical.pass: $(HANDOFF_DIR)/clid_physical.v $(HANDOFF_DESIGN) scripts/check_handoff_netlist.tcl \
		$(HANDOFF_CHECK_SCRIPTS)
	@$(call handoff_run,netlist_physical,HANDOFF_WHOLE=1 HANDOFF_VIEW=$< $(HANDOFF_STA) scripts/check_handoff_netlist.tcl)
	@grep '^netlist.*: PASS' $(HANDOFF_WORK)/logs/netlist_physical.log >$@

$(HANDOFF_WORK)/sdc_%.pass: $(HANDOFF_DIR)/clid_%.sdc $(HANDOFF_DIR)/clid.v $(HANDOFF_DESIGN) $(HANDOFF_SPARES_PLAN) \
		scripts/check_handoff_sdc.tcl $(HANDOFF_CHECK_SCRIPTS)
	@$(call handoff_run,sdc_$*,HANDOFF_VIEW=$< HANDOFF_NETLIST=$(HANDOFF_DIR)/clid.v $(HANDOFF_STA) scripts/check_handoff_sdc.tcl)
	@grep '^sdc.*: PASS' $(HANDOFF_WORK)/logs/sdc_$*.log >$@

# Flat timing of the routed netlist, then the model against it, at one corner
handoff_spef = $(HANDOFF_DIR)/clid_$(if $(filter ss,$(1)),max,min).spef
$(HANDOFF_WORK)/flat_%.tsv: $(HANDOFF_DIR)/clid.v $(HANDOFF_DIR)/clid_max.spef $(HANDOFF_WORK)/model_%.sdc \
		scripts/check_handoff_timing.tcl $(HANDOFF_CHECK_SCRIPTS)
	@$(call handoff_run,flat_$*,HANDOFF_CORNER=$* HANDOFF_SIDE=flat HANDOFF_NETLIST=$(HANDOFF_DIR)/clid.v \
		HANDOFF_SPEF=$(call handoff_spef,$*) HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/model_$*.sdc HANDOFF_FLAT=$@ \
		$(HANDOFF_STA) scripts/check_handoff_timing.tcl)

$(HANDOFF_WORK)/timing_%.pass: $(HANDOFF_DIR)/clid_%.lib $(HANDOFF_WORK)/flat_%.tsv
	@$(call handoff_run,timing_model_$*,HANDOFF_CORNER=$* HANDOFF_SIDE=model HANDOFF_VIEW=$< \
		HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/model_$*.sdc HANDOFF_FLAT=$(HANDOFF_WORK)/flat_$*.tsv \
		HANDOFF_WRAPPER=$(HANDOFF_WORK)/model_$*.v $(HANDOFF_STA) scripts/check_handoff_timing.tcl)
	@grep -E '^timing $* model: (setup|hold|latest|earliest|PASS)' $(HANDOFF_WORK)/logs/timing_model_$*.log >$@

# Show that each check fails on a bad view, with the line that the case expects
HANDOFF_CASES = tests/cases/handoff
HANDOFF_BAD = $(HANDOFF_WORK)/bad
handoff_expect_failure = status=0; { $(2); } >$(HANDOFF_BAD)/$(1).log 2>&1 || status=$$?; \
	pattern=$$(sed -n 's/^$(1)\t//p' $(HANDOFF_CASES)/expected); \
	if [ $$status -eq 0 ]; then echo "handoff: FAIL the bad case $(1) passed"; exit 1; fi; \
	if [ -z "$$pattern" ] || ! grep -qE -- "$$pattern" $(HANDOFF_BAD)/$(1).log; then \
		echo "handoff: FAIL the bad case $(1) never printed '$$pattern'"; exit 1; fi; \
	echo "handoff: bad case $(1) fails as it should: $$(grep -E -m1 -- "$$pattern" $(HANDOFF_BAD)/$(1).log)"

handoff-bad-cases: $(HANDOFF_WORK)/bad_cases.pass

$(HANDOFF_WORK)/bad_cases.pass: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/flat_ss.tsv $(HANDOFF_SPARES_PLAN) \
		$(HANDOFF_CASES)/bad_views.py $(HANDOFF_CASES)/expected $(wildcard scripts/check_handoff_*.tcl)
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@python3 $(HANDOFF_CASES)/bad_views.py --views $(HANDOFF_DIR) --out $(HANDOFF_BAD) >$(HANDOFF_BAD)/bad_views.log
	@$(call handoff_expect_failure,lef_pin_removed,HANDOFF_VIEW=$(HANDOFF_BAD)/lef_pin_removed/clid.lef \
		$(HANDOFF_OPENROAD) scripts/check_handoff_lef.tcl)
	@$(call handoff_expect_failure,liberty_port_removed,HANDOFF_CORNER=ss \
		HANDOFF_VIEW=$(HANDOFF_BAD)/liberty_port_removed/clid_ss.lib HANDOFF_NETLIST=$(HANDOFF_LAYOUT)/final.v \
		$(HANDOFF_STA) scripts/check_handoff_liberty.tcl)
	@$(call handoff_expect_failure,netlist_port_removed,HANDOFF_WHOLE=0 \
		HANDOFF_VIEW=$(HANDOFF_BAD)/netlist_port_removed/clid.v $(HANDOFF_STA) scripts/check_handoff_netlist.tcl)
	@$(call handoff_expect_failure,sdc_sourcing,HANDOFF_VIEW=$(HANDOFF_BAD)/sdc_sourcing/clid_func.sdc \
		HANDOFF_NETLIST=$(HANDOFF_DIR)/clid.v $(HANDOFF_STA) scripts/check_handoff_sdc.tcl)
	@$(call handoff_expect_failure,sdc_output_unconstrained,\
		HANDOFF_VIEW=$(HANDOFF_BAD)/sdc_output_unconstrained/clid_func.sdc HANDOFF_NETLIST=$(HANDOFF_DIR)/clid.v \
		$(HANDOFF_STA) scripts/check_handoff_sdc.tcl)
	@$(call handoff_expect_failure,sdc_clock_tied,HANDOFF_VIEW=$(HANDOFF_DIR)/clid_func.sdc \
		HANDOFF_NETLIST=$(HANDOFF_BAD)/sdc_clock_tied/clid.v $(HANDOFF_STA) scripts/check_handoff_sdc.tcl)
	@$(call handoff_expect_failure,spef_net_removed,HANDOFF_CORNER=ss HANDOFF_SIDE=flat \
		HANDOFF_NETLIST=$(HANDOFF_DIR)/clid.v HANDOFF_SPEF=$(HANDOFF_BAD)/spef_net_removed/clid_max.spef \
		HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/model_ss.sdc HANDOFF_FLAT=$(HANDOFF_BAD)/flat_ss.tsv \
		$(HANDOFF_STA) scripts/check_handoff_timing.tcl)
	@$(call handoff_expect_failure,timing_optimistic,HANDOFF_CORNER=ss HANDOFF_SIDE=model \
		HANDOFF_VIEW=$(HANDOFF_BAD)/timing_optimistic/clid_ss.lib HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/model_ss.sdc \
		HANDOFF_FLAT=$(HANDOFF_WORK)/flat_ss.tsv HANDOFF_WRAPPER=$(HANDOFF_BAD)/timing_optimistic/model.v \
		$(HANDOFF_STA) scripts/check_handoff_timing.tcl)
	@echo "handoff: every check fails on its bad view" >$@

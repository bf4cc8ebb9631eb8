# Release 1.2: functional ECO of the release 1.1 layout on its spare cells

ECO_SOURCE = $(ECO_DIR)/src
ECO_PATCH = eco/quiet_groups.patch
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))

.PHONY: eco-source eco-synth eco-rewire eco-route eco-layout eco-gds eco-bench

eco-source: $(ECO_SOURCE)/applied
eco-synth: $(ECO_SYNTH_DIR)/clid.v
eco-rewire: $(ECO_LAYOUT_DIR)/1_rewire.odb
eco-route: $(ECO_LAYOUT_DIR)/final.odb
eco-gds: $(ECO_LAYOUT_DIR)/final.gds

# Copy the sources and apply the patch, which must apply exactly; then write the vectors from the
# patched model and point the copy's design and testbench at the copy
ECO_SOURCES = $(RTL_FILES) $(wildcard model/*.py tb/*.sv tb/*.f) tests/gen_vectors.py design.json
$(ECO_SOURCE)/applied: $(ECO_PATCH) $(ECO_SOURCES) scripts/eco_source.py
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl model tb design.json $(ECO_SOURCE)/
	cp tests/gen_vectors.py $(ECO_SOURCE)/tests/
	patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) -i $(abspath $(ECO_PATCH)) \
		|| { echo "eco: $(ECO_PATCH) does not apply to this checkout"; exit 1; }
	python3 $(ECO_SOURCE)/model/test_clid_model.py
	cd $(ECO_SOURCE) && python3 tests/gen_vectors.py
	python3 scripts/eco_source.py --source $(ECO_SOURCE)
	touch $@

# Synthesis of the patched RTL, for equivalence only
$(ECO_SYNTH_DIR)/clid.v: $(ECO_SOURCE)/applied
	$(MAKE) synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# Bench of the patched RTL, with coverage and mutants
CHECK_TARGETS += eco-bench
eco-bench: $(ECO_SOURCE)/applied
	signoff run signoff/$(ECO_NAME).toml -D build=$(BUILD) --only lock,design,bench,coverage,mutants \
		--out $(BUILD)/signoff/eco-bench

# Start from the release 1.1 database that make rebuilds
ECO_RUN = mkdir -p $(ECO_LAYOUT_DIR)/logs && LAYOUT_DIR=$(ECO_LAYOUT_DIR) SPARES_PLAN=$(ECO_LAYOUT_DIR)/spares.tsv \
	$(LAYOUT_TOOL) -threads $(ROUTE_CORES) -no_splash -exit -log $(ECO_LAYOUT_DIR)/logs/$(basename $(@F)).log
# The release layout is named apart from LAYOUT_DIR, which the checks of the ECO layout set to its folder.
ECO_START_DIR = $(BUILD)/clid/layout
# The copied DEF is named as a target too, since the rerouted-net list reads it.
$(ECO_LAYOUT_DIR)/0_start.odb $(ECO_LAYOUT_DIR)/0_start.def &: $(ECO_START_DIR)/final.odb $(ECO_START_DIR)/final.def
	mkdir -p $(@D)
	cp $(ECO_START_DIR)/final.odb $@
	cp $(ECO_START_DIR)/final.def $(ECO_LAYOUT_DIR)/0_start.def
	cp $(foreach file,columns.tsv spares.tsv chains.tsv 1_floorplan.def 6_cts.def 7_groute.def 11_eco.def,\
		$(ECO_START_DIR)/$(file)) $(ECO_LAYOUT_DIR)/

# Rewire the spares and route the changed nets globally
$(ECO_LAYOUT_DIR)/1_rewire.sum: $(ECO_LAYOUT_DIR)/0_start.odb force
	@$(call content_sum,$(ECO_LAYOUT_DIR)/0_start.def $(ECO_LAYOUT_DIR)/spares.tsv $(ROUTE_COMMON) flow/spare_ties.tcl flow/eco_rewire.tcl,\
		$(ROUTE_SETTINGS))
$(ECO_LAYOUT_DIR)/1_rewire.odb $(ECO_LAYOUT_DIR)/1_rewire.def $(ECO_LAYOUT_DIR)/spares_used.tsv &: \
		$(ECO_LAYOUT_DIR)/1_rewire.sum
	$(ECO_RUN) flow/eco_rewire.tcl

# Route in detail, check and write the final database, DEF, netlist and parasitics
$(ECO_LAYOUT_DIR)/final.sum: $(ECO_LAYOUT_DIR)/1_rewire.odb force
	@$(call content_sum,$(ECO_LAYOUT_DIR)/1_rewire.def $(ROUTE_COMMON) flow/eco_route.tcl,$(ROUTE_SETTINGS))
$(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.v $(ECO_LAYOUT_DIR)/final.spef &: \
		$(ECO_LAYOUT_DIR)/final.sum
	$(ECO_RUN) flow/eco_route.tcl

# GDS of the ECO layout
$(ECO_LAYOUT_DIR)/final.gds: $(ECO_LAYOUT_DIR)/final.def flow/merge_gds.py
	TOP=clid DEF=$< GDS=$@ python3 flow/merge_gds.py >$(ECO_LAYOUT_DIR)/logs/final_gds.log 2>&1 \
		|| { tail -20 $(ECO_LAYOUT_DIR)/logs/final_gds.log; exit 1; }
	@tail -1 $(ECO_LAYOUT_DIR)/logs/final_gds.log

# Spare cells of the ECO layout: those in its list used, every other still tied
ECO_SPARES_REPORT = $(ECO_LAYOUT_DIR)/reports/spares.tsv
.PHONY: eco-spares
eco-spares: $(ECO_SPARES_REPORT) $(ECO_LAYOUT_DIR)/spares_bad/failed
$(ECO_SPARES_REPORT): $(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/spares_used.tsv flow/spares_report.tcl \
		flow/spare_ties.tcl
	SPARES_DB=$(ECO_LAYOUT_DIR)/final.odb SPARES_OUT=$@ SPARES_PLAN=$(ECO_LAYOUT_DIR)/spares.tsv \
		SPARES_USED=$(ECO_LAYOUT_DIR)/spares_used.tsv $(LAYOUT_TOOL) -threads 1 -no_splash -exit \
		-log $(ECO_LAYOUT_DIR)/logs/spares.log flow/spares_report.tcl | grep '^spares: ' \
		|| { tail -5 $(ECO_LAYOUT_DIR)/logs/spares.log; exit 1; }

# A used list that leaves out the first spare used and names a free one must fail on both
$(ECO_LAYOUT_DIR)/spares_bad/failed: $(ECO_SPARES_REPORT)
	rm -rf $(@D) && mkdir -p $(@D)
	first=$$(sed -n 2p $(ECO_LAYOUT_DIR)/spares_used.tsv | cut -f1); \
	{ sed -n 1p $(ECO_LAYOUT_DIR)/spares_used.tsv; sed -n '3,$$p' $(ECO_LAYOUT_DIR)/spares_used.tsv; \
		printf 'spare_00_nand2x1_1\tNAND2x1_ASAP7_75t_L\n'; } >$(@D)/spares_used.tsv; \
	status=0; SPARES_DB=$(ECO_LAYOUT_DIR)/final.odb SPARES_OUT=$(@D)/spares.tsv SPARES_PLAN=$(ECO_LAYOUT_DIR)/spares.tsv \
		SPARES_USED=$(@D)/spares_used.tsv $(LAYOUT_TOOL) -threads 1 -no_splash -exit flow/spares_report.tcl \
		>$(@D)/check.log 2>&1 || status=$$?; \
	grep '^spares: spare_' $(@D)/check.log || true; \
	if [ $$status -eq 0 ]; then echo "eco-spares: FAIL the broken list passed"; exit 1; fi; \
	grep -qE "^spares: $$first/[A-Z0-9]+ has lost its tie" $(@D)/check.log \
		|| { echo "eco-spares: FAIL the broken list never named $$first"; exit 1; }; \
	grep -qE "^spares: spare_00_nand2x1_1/[A-Z0-9]+ is still tied, though the ECO uses it" $(@D)/check.log \
		|| { echo "eco-spares: FAIL the broken list never named spare_00_nand2x1_1"; exit 1; }
	echo "eco-spares: the broken list fails as it should" | tee $@

# Nets whose wires differ from the release layout, the router's detours included
$(ECO_LAYOUT_DIR)/nets_rerouted.txt: $(ECO_LAYOUT_DIR)/0_start.def $(ECO_LAYOUT_DIR)/final.def scripts/eco_nets.py
	python3 scripts/eco_nets.py --start $(ECO_LAYOUT_DIR)/0_start.def --final $(ECO_LAYOUT_DIR)/final.def \
		--changed $(ECO_LAYOUT_DIR)/nets_changed.txt --out $@

# Hold buffers, shift timing and worst paths of the ECO layout, as for the release layout
ECO_REPORT_RUN = LAYOUT_DIR=$(ECO_LAYOUT_DIR) $(LAYOUT_TOOL) -threads $(ROUTE_CORES) -no_splash -exit
.PHONY: eco-reports
eco-reports: $(ECO_LAYOUT_DIR)/final.odb
	mkdir -p $(ECO_LAYOUT_DIR)/reports
	HOLD_REPORT_STAGE=final $(ECO_REPORT_RUN) -log $(ECO_LAYOUT_DIR)/logs/final_hold_buffers.log flow/hold_report.tcl \
		>/dev/null || { tail -5 $(ECO_LAYOUT_DIR)/logs/final_hold_buffers.log; exit 1; }
	python3 scripts/hold_breakdown.py $(ECO_LAYOUT_DIR)/reports/final_hold_buffers.tsv \
		$(foreach stage,6_cts 7_groute 11_eco,$(ECO_LAYOUT_DIR)/$(stage).def) | tee $(ECO_LAYOUT_DIR)/reports/final_hold_buffers.txt
	SHIFT_REPORT_STAGE=final $(ECO_REPORT_RUN) -log $(ECO_LAYOUT_DIR)/logs/final_shift.log flow/shift_report.tcl \
		| grep -E '^shift' || { tail -5 $(ECO_LAYOUT_DIR)/logs/final_shift.log; exit 1; }
	WORST_PATHS_STAGE=final $(ECO_REPORT_RUN) -log $(ECO_LAYOUT_DIR)/logs/final_worst_paths.log flow/worst_paths.tcl \
		>/dev/null || { tail -5 $(ECO_LAYOUT_DIR)/logs/final_worst_paths.log; exit 1; }
	grep -A8 '^scene ' $(ECO_LAYOUT_DIR)/logs/final_worst_paths.log | tee $(ECO_LAYOUT_DIR)/reports/final_worst_paths.txt

# Sign-off of the ECO layout, then every own check on it
.PHONY: signoff-eco eco-layouts eco-signoff-run eco-own-checks
eco-layouts: eco-gds eco-spares eco-synth eco-reports eco-paths eco-quiet-runs eco-picture
signoff-eco: eco-layouts
	rm -f $(BUILD)/signoff/$(ECO_NAME).failed
	$(MAKE) eco-signoff-run eco-own-checks ECO_FAILED=$(BUILD)/signoff/$(ECO_NAME).failed
	test ! -e $(BUILD)/signoff/$(ECO_NAME).failed

ECO_FAILED ?= $(BUILD)/signoff/eco.failed
eco-signoff-run:
	mkdir -p $(BUILD)/signoff
	$(call signoff_config,$(ECO_NAME),$(ECO_FAILED))

eco-own-checks:
	mkdir -p $(BUILD)/signoff
	+$(call own_checks_config,own-checks BUILD=$(BUILD) LAYOUT_DIR=$(ECO_LAYOUT_DIR) DESIGN_DIR=$(ECO_DIR) \
		SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" OWN_TB=$(ECO_SOURCE)/tb/clid_tb.sv \
		OWN_WORK=$(BUILD)/own/$(ECO_NAME) OWN_FLOORPLAN=$(ECO_LAYOUT_DIR)/1_floorplan.def,$(ECO_FAILED))

# Setup and hold of the paths through the changed nets, with their routed lengths
# ECO_PATHS_SPEF may name sign-off's parasitics of a run.
ECO_PATHS_SPEF ?=
.PHONY: eco-paths
eco-paths: $(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/nets_rerouted.txt
	LAYOUT_DIR=$(ECO_LAYOUT_DIR) ECO_PATHS_SPEF=$(ECO_PATHS_SPEF) $(LAYOUT_TOOL) -threads $(ROUTE_CORES) -no_splash -exit \
		-log $(ECO_LAYOUT_DIR)/logs/eco_paths.log flow/eco_paths.tcl | grep '^eco_paths: ' \
		|| { tail -5 $(ECO_LAYOUT_DIR)/logs/eco_paths.log; exit 1; }

# The run that holds the quiet groups, on release 1.1's RTL and netlist, where it must fail, and on
# the patched RTL and the ECO netlist, where it must pass; in four states, netlists from X with the
# kit's cell models
ECO_QUIET_RUN ?= +test=config
ECO_QUIET_WORK = $(BUILD)/own/$(ECO_NAME)/quiet
eco_comma := ,
eco_empty :=
eco_space := $(eco_empty) $(eco_empty)
eco_list = $(subst $(eco_space),$(eco_comma),$(strip $(1)))
ECO_QUIET_DESIGNS = rtl_1.1:fail:$(call eco_list,$(RTL_FILES)) netlist_1.1:fail:$(ECO_START_DIR)/final.v \
	rtl_1.2:pass:$(call eco_list,$(ECO_RTL_FILES)) netlist_1.2:pass:$(ECO_LAYOUT_DIR)/final.v
.PHONY: eco-quiet-runs
eco-quiet-runs: $(OWN_CELL_MODELS) $(ECO_SOURCE)/applied $(ECO_START_DIR)/final.v $(ECO_LAYOUT_DIR)/final.v
	@mkdir -p $(ECO_QUIET_WORK)
	@for entry in $(ECO_QUIET_DESIGNS); do \
		IFS=: read -r name wanted files <<<"$$entry"; \
		log=$(ECO_QUIET_WORK)/$$name.log; \
		echo "eco-quiet-runs: $(ECO_QUIET_RUN) on $$name, which must $$wanted"; \
		status=0; $(OWN_SIM) $(OWN_CELL_MODELS) $(OWN_MACRO_MODELS) $${files//,/ } $(ECO_SOURCE)/tb/clid_tb.sv \
			--top clid_tb $(ECO_QUIET_RUN) +period_ns=0.8888 >$$log 2>&1 || status=$$?; \
		grep -m 6 -E '^BENCH (PASS|FAIL)|ns ERROR' $$log || true; \
		passed=$$(grep -c '^BENCH PASS' $$log || true); \
		if [ $$wanted = fail ] && [ $$passed -ne 0 -o $$status -eq 0 ]; then \
			echo "eco-quiet-runs: FAIL $$name passed the revision 2 run"; exit 1; fi; \
		if [ $$wanted = pass ] && [ $$passed -eq 0 -o $$status -ne 0 ]; then \
			echo "eco-quiet-runs: FAIL $$name failed the revision 2 run"; exit 1; fi; \
	done
	@echo "eco-quiet-runs: PASS release 1.1 fails the quiet groups and release 1.2 passes them, as RTL and netlist"

# Picture of the spares in use and the rerouted nets
.PHONY: eco-picture
eco-picture: $(ECO_LAYOUT_DIR)/clid_eco1_changes.png
$(ECO_LAYOUT_DIR)/clid_eco1_changes.png: $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/nets_rerouted.txt flow/eco_picture.tcl
	LAYOUT_DIR=$(ECO_LAYOUT_DIR) PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD_EXE) -gui -threads $(NUM_CORES) -no_splash -exit flow/eco_picture.tcl \
		>$(ECO_LAYOUT_DIR)/logs/eco_picture.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/logs/eco_picture.log; exit 1; }

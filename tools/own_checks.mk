# Own checks of clid, beside sign-off

# Stage under test, the routed one once it exists
OWN_TB ?= tb/clid_tb.sv
OWN_STAGE ?= $(if $(wildcard $(LAYOUT_DIR)/final.def),final,5_placed)
OWN_DEF = $(LAYOUT_DIR)/$(OWN_STAGE).def
OWN_ODB = $(LAYOUT_DIR)/$(OWN_STAGE).odb
OWN_NETLIST = $(LAYOUT_DIR)/$(OWN_STAGE).v
export OWN_SPEF = $(wildcard $(LAYOUT_DIR)/$(OWN_STAGE).spef)
OWN_CHAINS ?= $(LAYOUT_DIR)/chains.tsv
OWN_COLUMNS ?= $(LAYOUT_DIR)/columns.tsv
OWN_FLOORPLAN ?= $(LAYOUT_DIR)/1_floorplan.def
OWN_FUNC_SDC ?= constraints/clid_func.sdc
OWN_SHIFT_SDC = constraints/clid_shift.sdc

# Scratch, figures and bad cases
OWN_WORK ?= $(BUILD)/own/$(OWN_STAGE)
OWN_FIGURES ?= $(DESIGN_DIR)/own
OWN_SELFTEST ?= $(BUILD)/own/selftest
OWN_CASES = tests/cases/own_checks

# Poppy in four states, with the kit's cell models for every Vt
OWN_SIM = poppy sim --seed 1 -nospecify --threads 4
# Plusargs of the power runs, where a speed grade sets its clock period
OWN_BENCH_ARGS ?=
# Set to 1 for a table of every cell's power beside each run's figures (scripts/clock_power.py splits it)
OWN_POWER_CELLS ?=
# Most sustained standard-cell power in mW, where a release states one
OWN_POWER_LIMIT_MW ?=
OWN_CELL_MODELS = $(BUILD)/own/cells/asap7_cells.v
OWN_MACRO_MODELS = $(wildcard rtl/macros/*.sv)

# Kit views of every Vt, the technology LEF first and the slow Liberty, macros last
export OWN_LEF_FILES = $(TECH_LEF) $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ADDITIONAL_LEFS)
export OWN_LIB_FILES = $(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# OpenROAD reads DEF and netlists, laypnr its own databases
OWN_OPENROAD = $(OPENROAD_EXE) -threads 4 -no_splash -exit
OWN_LAYOUT_TOOL = $(LAYOUT_TOOL) -threads 4 -no_splash -exit

OWN_CHECKS = own-scan own-xcheck own-power own-gating own-vt own-columns own-clock-slew own-layout \
	own-checks-selftest

.PHONY: own-checks own-checks-selftest $(OWN_CHECKS)

# Run one Tcl check into a log (1: script, 2: log, 3: settings), showing its own lines
own_tcl = status=0; env $(3) $(OWN_OPENROAD) $(1) >$(2) 2>&1 || status=$$?; \
	grep -E '^[a-z_]+: |^Error|^\[ERROR' $(2) || true; exit $$status

# Flush the chains (1: netlist, 2: chain list, 3: folder, 4: figures)
own_scan_flush = python3 scripts/scan_chains.py prepare --chains $(2) --netlist $(1) --out $(3) \
	&& { simulation=0; $(OWN_SIM) $(OWN_CELL_MODELS) $(OWN_MACRO_MODELS) $(1) tb/clid_scan_tb.sv \
		+incdir+$(3) --top clid_scan_tb +chains=$(3)/chains.txt +unwritten_reads_allowed >$(3)/simulation.log 2>&1 || simulation=$$?; \
	python3 scripts/scan_chains.py judge --chains $(2) --netlist $(1) --log $(3)/simulation.log \
		--status $$simulation --figures $(4); }

# Check the control outputs after reset (1: name, 2: sources, 3: log, 4: figures)
own_xcheck = simulation=0; $(OWN_SIM) $(OWN_CELL_MODELS) $(2) $(OWN_MACRO_MODELS) tb/clid_xcheck_tb.sv \
	--top clid_xcheck_tb >$(3) 2>&1 || simulation=$$?; \
	python3 scripts/xcheck_judge.py --design $(1) --log $(3) --status $$simulation --figures $(4)

# Cell models
$(OWN_CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --out $@

# Scan shift through every chain of the stage
own-scan: $(OWN_CELL_MODELS)
	@echo "own-scan: chains of $(OWN_NETLIST) as $(OWN_CHAINS) lists them"
	@mkdir -p $(OWN_WORK)/scan
	@$(call own_scan_flush,$(OWN_NETLIST),$(OWN_CHAINS),$(OWN_WORK)/scan,$(OWN_FIGURES)/scan.txt)

# Unknown control outputs on the RTL, the synthesized netlist and the stage
own-xcheck: $(OWN_CELL_MODELS)
	@mkdir -p $(OWN_WORK)/xcheck
	@failed=0; \
	($(call own_xcheck,rtl,$(RTL_FILES),$(OWN_WORK)/xcheck/rtl.log,$(OWN_FIGURES)/xcheck_rtl.txt)) || failed=1; \
	($(call own_xcheck,synthesized,$(SYNTH_DIR)/clid.v,$(OWN_WORK)/xcheck/synthesized.log,$(OWN_FIGURES)/xcheck_synthesized.txt)) || failed=1; \
	($(call own_xcheck,$(OWN_STAGE),$(OWN_NETLIST),$(OWN_WORK)/xcheck/stage.log,$(OWN_FIGURES)/xcheck_stage.txt)) || failed=1; \
	exit $$failed

# Idle against sustained power, from gate-level runs of the testbench
# Each run goes twice: first to a pass and its window, then dumping that window alone.
# The stage is copied first, so that both runs see the same netlist and layout.
own-power: $(OWN_CELL_MODELS)
	@mkdir -p $(OWN_WORK)/power
	@cp $(OWN_NETLIST) $(OWN_WORK)/power/stage.v
	@cp $(OWN_DEF) $(OWN_WORK)/power/stage.def
	@rm -f $(OWN_WORK)/power/stage.spef
	@$(if $(OWN_SPEF),cp $(OWN_SPEF) $(OWN_WORK)/power/stage.spef)
	@for run in sustained idle; do \
		echo "own-power: $$run run on $(OWN_NETLIST)"; \
		$(OWN_SIM) $(OWN_CELL_MODELS) $(OWN_MACRO_MODELS) $(OWN_WORK)/power/stage.v $(OWN_TB) --top clid_tb \
			+test=$$run $(OWN_BENCH_ARGS) >$(OWN_WORK)/power/$$run.log 2>&1 || { tail -5 $(OWN_WORK)/power/$$run.log; \
			echo "idle_power: FAIL the $$run run failed on the netlist"; exit 1; }; \
		python3 scripts/idle_power.py dump --log $(OWN_WORK)/power/$$run.log --run $$run \
			--vcd $(OWN_WORK)/power/$$run.vcd --out $(OWN_WORK)/power/$${run}_dump.sv; \
		$(OWN_SIM) $(OWN_CELL_MODELS) $(OWN_MACRO_MODELS) $(OWN_WORK)/power/stage.v $(OWN_TB) \
			$(OWN_WORK)/power/$${run}_dump.sv --top clid_tb --top clid_activity_dump +test=$$run $(OWN_BENCH_ARGS) \
			>$(OWN_WORK)/power/$${run}_dump.log 2>&1; \
		python3 scripts/idle_power.py alias --netlist $(OWN_WORK)/power/stage.v --vcd $(OWN_WORK)/power/$$run.vcd \
			--out $(OWN_WORK)/power/$${run}_pins.vcd; \
		rm -f $(OWN_WORK)/power/$$run.vcd; \
		($(call own_tcl,scripts/power_report.tcl,$(OWN_WORK)/power/$${run}_power.log,OWN_STAGE=$(OWN_WORK)/power/stage.def \
			OWN_SPEF=$(if $(OWN_SPEF),$(OWN_WORK)/power/stage.spef) \
			OWN_VCD=$(OWN_WORK)/power/$${run}_pins.vcd OWN_RUN=$$run OWN_SDC=$(OWN_FUNC_SDC) \
			OWN_OUT=$(OWN_WORK)/power/$$run.tsv \
			OWN_POWER_INSTANCES=$(if $(OWN_POWER_CELLS),$(OWN_WORK)/power/$${run}_cells.tsv))) || exit 1; \
		rm -f $(OWN_WORK)/power/$${run}_pins.vcd; \
	done
	@python3 scripts/idle_power.py judge --idle $(OWN_WORK)/power/idle.tsv --sustained $(OWN_WORK)/power/sustained.tsv \
		--stage $(OWN_DEF) --figures $(OWN_FIGURES)/idle_power.txt \
		$(if $(OWN_POWER_LIMIT_MW),--sustained-limit $(OWN_POWER_LIMIT_MW))

# Flip-flops behind clock gates in the stage netlist
own-gating:
	@mkdir -p $(OWN_WORK)
	@$(call own_tcl,scripts/clock_gating.tcl,$(OWN_WORK)/gating.log,OWN_STAGE=$(OWN_NETLIST) \
		OWN_OUT=$(OWN_FIGURES)/gating.txt)

# SLVT share of the stage netlist
own-vt:
	@python3 scripts/vt_share.py $(OWN_NETLIST) --limit $(SLVT_SHARE_LIMIT) --figures $(OWN_FIGURES)/vt.txt

# Column registers in the stage database
own-columns:
	@mkdir -p $(OWN_WORK)
	@status=0; OWN_STAGE=$(OWN_ODB) OWN_COLUMNS=$(OWN_COLUMNS) OWN_OUT=$(OWN_FIGURES)/columns.txt \
		$(OWN_LAYOUT_TOOL) scripts/column_sites.tcl >$(OWN_WORK)/columns.log 2>&1 || status=$$?; \
	grep -E '^[a-z_]+: |^Error|^\[ERROR' $(OWN_WORK)/columns.log || true; exit $$status

# Clock-tree slew against the specification's bar at every corner and mode, and where the constraints limit it
# A release with frozen base layers may keep its memories' clock nets over the bar: OWN_CLOCK_SLEW_OPEN then
# names its row of signoff/pending and the ceiling at each corner (KEY slow=PS typical=PS fast=PS).
OWN_CLOCK_SLEW_PS = 60
OWN_CLOCK_SLEW_OPEN ?=
own-clock-slew:
	@python3 scripts/clock_slew.py --sdc-files $(wildcard constraints/*.sdc) --mode func=$(OWN_FUNC_SDC) \
		--mode shift=$(OWN_SHIFT_SDC) --stage $(OWN_DEF) --tool "$(OWN_OPENROAD)" --work $(OWN_WORK)/clock_slew \
		--figures $(OWN_FIGURES)/clock_slew.txt --limit-ps $(OWN_CLOCK_SLEW_PS) \
		$(if $(OWN_CLOCK_SLEW_OPEN),--open $(OWN_CLOCK_SLEW_OPEN) --pending signoff/pending)

# Utilization, skew and insertion delay
# A layout in a frozen outline may start over the planned utilization: OWN_LAYOUT_OPEN then names its row of
# signoff/pending and the ceiling in percent (KEY PCT).
OWN_LAYOUT_OPEN ?=
own-layout:
	@python3 scripts/layout_figures.py --floorplan $(OWN_FLOORPLAN) --stage $(OWN_DEF) --sdc $(OWN_FUNC_SDC) \
		--tool "$(OWN_OPENROAD)" --work $(OWN_WORK)/layout --figures $(OWN_FIGURES)/layout.txt \
		$(if $(OWN_LAYOUT_OPEN),--open $(OWN_LAYOUT_OPEN) --pending signoff/pending)

# Run a bad case (1: case, 2: command) and require a failure that prints every expected line
own_expect_failure = status=0; { $(2); } >$(OWN_SELFTEST)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "own-checks-selftest: $(1) passed, though its input is bad"; exit 1; fi; \
	while IFS= read -r pattern; do \
		grep -qE -- "$$pattern" $(OWN_SELFTEST)/$(1).log \
			|| { echo "own-checks-selftest: $(1) never printed $$pattern"; exit 1; }; \
	done <$(OWN_CASES)/$(1)/expected; \
	echo "own-checks-selftest: $(1) fails as it should: $$(grep -E ': FAIL' $(OWN_SELFTEST)/$(1).log | tail -1)"

# Show that every check fails on its bad case
own-checks-selftest: $(OWN_CELL_MODELS)
	@mkdir -p $(OWN_SELFTEST)
	@$(call own_expect_failure,cell_models_missing,python3 scripts/cell_models.py \
		--kit $(OWN_CASES)/cell_models_missing --out $(OWN_SELFTEST)/cells.v)
	@mkdir -p $(OWN_SELFTEST)/scan_broken $(OWN_SELFTEST)/scan_unlisted
	@$(call own_expect_failure,scan_broken,$(call own_scan_flush,$(OWN_CASES)/scan_broken/clid.v,\
		$(OWN_CASES)/scan_broken/chains.tsv,$(OWN_SELFTEST)/scan_broken,$(OWN_SELFTEST)/scan_broken.txt))
	@$(call own_expect_failure,scan_unlisted,python3 scripts/scan_chains.py prepare \
		--chains $(OWN_CASES)/scan_unlisted/chains.tsv --netlist $(OWN_CASES)/scan_broken/clid.v \
		--out $(OWN_SELFTEST)/scan_unlisted)
	@$(call own_expect_failure,xcheck_unreset,$(call own_xcheck,unreset,$(OWN_CASES)/xcheck_unreset/clid.v,\
		$(OWN_SELFTEST)/xcheck_unreset_simulation.log,$(OWN_SELFTEST)/xcheck_unreset.txt))
	@$(call own_expect_failure,power_failed_run,python3 scripts/idle_power.py dump \
		--log $(OWN_CASES)/power_failed_run/bench.log --run idle --vcd $(OWN_SELFTEST)/idle.vcd \
		--out $(OWN_SELFTEST)/idle_dump.sv)
	@$(call own_expect_failure,power_unmatched,OWN_STAGE=$(OWN_CASES)/tiny/clid.v \
		OWN_VCD=$(OWN_CASES)/power_unmatched/activity.vcd OWN_RUN=unmatched OWN_SDC=$(OWN_CASES)/tiny/clock.sdc \
		OWN_OUT=$(OWN_SELFTEST)/power_unmatched.tsv $(OWN_OPENROAD) scripts/power_report.tcl)
	@$(call own_expect_failure,power_busy,python3 scripts/idle_power.py judge \
		--idle $(OWN_CASES)/power_busy/idle.tsv --sustained $(OWN_CASES)/power_busy/sustained.tsv \
		--figures $(OWN_SELFTEST)/power_busy.txt)
	@$(call own_expect_failure,power_over,python3 scripts/idle_power.py judge \
		--idle $(OWN_CASES)/power_over/idle.tsv --sustained $(OWN_CASES)/power_over/sustained.tsv \
		--sustained-limit 26.9 --figures $(OWN_SELFTEST)/power_over.txt)
	@$(call own_expect_failure,power_cells_short,python3 scripts/clock_power.py \
		--cells $(OWN_CASES)/power_cells_short/sustained_cells.tsv)
	@$(call own_expect_failure,gating_low,OWN_STAGE=$(OWN_CASES)/tiny/clid.v OWN_OUT=$(OWN_SELFTEST)/gating_low.txt \
		$(OWN_OPENROAD) scripts/clock_gating.tcl)
	@$(call own_expect_failure,vt_slvt,python3 scripts/vt_share.py $(OWN_CASES)/vt_slvt/clid.v \
		--limit $(SLVT_SHARE_LIMIT) --figures $(OWN_SELFTEST)/vt_slvt.txt)
	@$(call own_expect_failure,columns_moved,OWN_STAGE=$(OWN_CASES)/tiny/clid.def \
		OWN_COLUMNS=$(OWN_CASES)/columns_moved/columns.tsv OWN_OUT=$(OWN_SELFTEST)/columns_moved.txt \
		$(OWN_LAYOUT_TOOL) scripts/column_sites.tcl)
	@$(call own_expect_failure,clock_slew_over,python3 scripts/clock_slew.py \
		--sdc-files $(OWN_CASES)/clock_slew_over/clock_slew.sdc --mode over=$(OWN_CASES)/clock_slew_over/clock_slew.sdc \
		--stage $(OWN_CASES)/tiny/clid.v --tool "$(OWN_OPENROAD)" --work $(OWN_SELFTEST)/clock_slew_over \
		--figures $(OWN_SELFTEST)/clock_slew_over.txt)
	@$(call own_expect_failure,clock_slew_bar,python3 scripts/clock_slew.py \
		--sdc-files $(OWN_CASES)/tiny/clock.sdc --mode bar=$(OWN_CASES)/tiny/clock.sdc --limit-ps 1 \
		--stage $(OWN_CASES)/tiny/clid.v --tool "$(OWN_OPENROAD)" --work $(OWN_SELFTEST)/clock_slew_bar \
		--figures $(OWN_SELFTEST)/clock_slew_bar.txt)
	@$(call own_expect_failure,clock_slew_memory,python3 scripts/clock_slew.py \
		--sdc-files $(OWN_CASES)/clock_slew_memory/clock.sdc --mode bar=$(OWN_CASES)/clock_slew_memory/clock.sdc \
		--limit-ps 60 --stage $(OWN_CASES)/clock_slew_memory/clid.v --tool "$(OWN_OPENROAD)" \
		--work $(OWN_SELFTEST)/clock_slew_memory --figures $(OWN_SELFTEST)/clock_slew_memory.txt)
	@$(call own_expect_failure,clock_slew_buffer,python3 scripts/clock_slew.py \
		--sdc-files $(OWN_CASES)/tiny/clock.sdc --mode bar=$(OWN_CASES)/tiny/clock.sdc --limit-ps 60 \
		--stage $(OWN_CASES)/clock_slew_buffer/clid.v --tool "$(OWN_OPENROAD)" --work $(OWN_SELFTEST)/clock_slew_buffer \
		--figures $(OWN_SELFTEST)/clock_slew_buffer.txt)
	@$(call own_expect_failure,clock_slew_unlisted,python3 scripts/clock_slew.py \
		--sdc-files $(OWN_CASES)/clock_slew_memory/clock.sdc --mode bar=$(OWN_CASES)/clock_slew_memory/clock.sdc \
		--limit-ps 60 --open clock_slew_tiny slow=80 typical=80 fast=80 --pending $(OWN_CASES)/clock_slew_unlisted/pending \
		--stage $(OWN_CASES)/clock_slew_memory/clid.v --tool "$(OWN_OPENROAD)" \
		--work $(OWN_SELFTEST)/clock_slew_unlisted --figures $(OWN_SELFTEST)/clock_slew_unlisted.txt)
	@$(call own_expect_failure,utilization_low,python3 scripts/layout_figures.py \
		--floorplan $(OWN_CASES)/tiny/clid.def --stage $(OWN_CASES)/tiny/clid.def --sdc $(OWN_CASES)/tiny/clock.sdc \
		--tool "$(OWN_OPENROAD)" --work $(OWN_SELFTEST)/utilization_low --figures $(OWN_SELFTEST)/utilization_low.txt)
	@$(call own_expect_failure,utilization_unlisted,python3 scripts/layout_figures.py \
		--floorplan $(OWN_CASES)/tiny/clid.def --stage $(OWN_CASES)/tiny/clid.def --sdc $(OWN_CASES)/tiny/clock.sdc \
		--open utilization_tiny 60 --pending $(OWN_CASES)/utilization_unlisted/pending \
		--tool "$(OWN_OPENROAD)" --work $(OWN_SELFTEST)/utilization_unlisted --figures $(OWN_SELFTEST)/utilization_unlisted.txt)
	@echo "own-checks-selftest: PASS every check fails on its bad case"

# Every own check on the stage, with a summary of results and times
own-checks:
	@mkdir -p $(OWN_FIGURES) $(OWN_WORK)
	@summary=$(OWN_FIGURES)/summary.txt; failed=0; \
	{ echo "# own checks of stage $(OWN_STAGE), commit $$(git rev-parse --short HEAD 2>/dev/null || echo none), $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
		for file in $(OWN_DEF) $(OWN_NETLIST) $(OWN_CHAINS) $(OWN_COLUMNS) $(SYNTH_DIR)/clid.v; do \
			echo "# input $$(sha256sum $$file 2>/dev/null | cut -c1-16 || echo missing) $$file"; done; \
		printf 'check\tresult\tseconds\n'; } >$$summary.new; \
	for check in $(OWN_CHECKS); do \
		echo "own-checks: $$check"; start=$$(date +%s); result=PASS; \
		$(MAKE) --no-print-directory $$check OWN_STAGE=$(OWN_STAGE) || { result=FAIL; failed=$$((failed + 1)); }; \
		printf '%s\t%s\t%s\n' $$check $$result $$(($$(date +%s) - start)) >>$$summary.new; \
	done; \
	mv $$summary.new $$summary; cat $$summary; \
	if [ $$failed -ne 0 ]; then echo "own-checks: FAIL $$failed of $(words $(OWN_CHECKS)) checks"; exit 1; fi; \
	echo "own-checks: PASS"

# Configuration at the core and fabric crossing, held from the commit request's rise to the core's load,
# over the runs that reset either side during commits; the bad case resets the fabric's copy with hresetn
COMMIT_CHECK_WORK = $(BUILD)/own/commit
COMMIT_CHECK_RUNS = crossings resets
own_commit = status=0; $(OWN_SIM) $(OWN_CELL_MODELS) $(1) $(OWN_MACRO_MODELS) tb/clid_tb.sv tb/clid_commit_check.sv \
	--top clid_tb +test=$(2) >$(3) 2>&1 || status=$$?; \
	grep -E 'ERROR|^BENCH' $(3) | head -5; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(3); then echo "commit-check: FAIL $(2)"; exit 1; fi; \
	echo "commit-check: $(2) PASS"
COMMIT_BAD_FILES = $(filter-out rtl/clid_regs.sv,$(RTL_FILES)) $(OWN_CASES)/commit_copy_reset/clid_regs.sv

CHECK_TARGETS += commit-check
.PHONY: commit-check
commit-check: $(OWN_CELL_MODELS)
	@mkdir -p $(COMMIT_CHECK_WORK) $(OWN_SELFTEST)
	@for run in $(COMMIT_CHECK_RUNS); do \
		($(call own_commit,$(RTL_FILES),$$run,$(COMMIT_CHECK_WORK)/$$run.log)) || exit 1; \
	done
	@$(call own_expect_failure,commit_copy_reset,($(call own_commit,$(COMMIT_BAD_FILES),crossings,\
		$(OWN_SELFTEST)/commit_copy_reset_simulation.log)))

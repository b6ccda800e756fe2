# STEPPING B0
# B0 is the A0 source with eco/b0_rtl.patch applied to a copy, and eco/b0_tb.patch to a copy of
# the testbench once that patch exists. rtl/ and tb/ stay A0.
B0_BUILD := build/b0
B0_CONFIG := signoff/$(TOP)_b0.toml

.PHONY: b0-rtl lint-b0 bench-b0 b0-patch b0-tb-patch

b0-rtl:
	rm -rf $(B0_BUILD)/rtl $(B0_BUILD)/tb $(B0_BUILD)/design.json
	mkdir -p $(B0_BUILD)
	cp -r rtl $(B0_BUILD)/rtl
	patch -p1 --no-backup-if-mismatch -d $(B0_BUILD) < eco/b0_rtl.patch
	if [ -f eco/b0_tb.patch ]; then \
	  cp -r tb $(B0_BUILD)/tb && patch -p1 --no-backup-if-mismatch -d $(B0_BUILD) < eco/b0_tb.patch; \
	fi
	grep -q "REVISION = 8'hB0" $(B0_BUILD)/rtl/mmu_pkg.sv
	python3 eco/b0_design.py

lint-b0: b0-rtl
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module $(TOP) \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("$(B0_BUILD)/design.json"))["files"]))') \
	  $$(python3 scripts/design_files.py models) tb/cells/ICGx1_ASAP7_75t_L.sv

bench-b0: b0-rtl
	signoff run $(B0_CONFIG) --only lock,design,bench --out build/signoff/bench_b0 -j 2

# REGENERATING THE PATCH
# Edit the copy that b0-rtl made under build/b0/rtl, then run this target. It diffs that copy against
# rtl/ with a/ and b/ prefixes and without timestamps, so the patch applies with patch -p1.
b0-patch:
	test -f $(B0_BUILD)/rtl/mmu_pkg.sv
	rm -rf $(B0_BUILD)/diff
	mkdir -p $(B0_BUILD)/diff/a $(B0_BUILD)/diff/b
	cp -r rtl $(B0_BUILD)/diff/a/rtl
	cp -r $(B0_BUILD)/rtl $(B0_BUILD)/diff/b/rtl
	cd $(B0_BUILD)/diff && { diff -ruN a/rtl b/rtl > b0_rtl.patch; test $$? -eq 1; }
	sed -E 's/^(---|\+\+\+) ([^\t]+)\t.*/\1 \2/' $(B0_BUILD)/diff/b0_rtl.patch > eco/b0_rtl.patch
	rm -rf $(B0_BUILD)/diff

# The same for the testbench. Run b0-rtl first, so that the copy under build/b0/tb starts from the
# current tb/ and the diff holds only the B0 changes.
b0-tb-patch:
	test -f $(B0_BUILD)/tb/backstay_mmu_tb.sv
	rm -rf $(B0_BUILD)/diff
	mkdir -p $(B0_BUILD)/diff/a $(B0_BUILD)/diff/b
	cp -r tb $(B0_BUILD)/diff/a/tb
	cp -r $(B0_BUILD)/tb $(B0_BUILD)/diff/b/tb
	cd $(B0_BUILD)/diff && { diff -ruN a/tb b/tb > b0_tb.patch; test $$? -eq 1; }
	sed -E 's/^(---|\+\+\+) ([^\t]+)\t.*/\1 \2/' $(B0_BUILD)/diff/b0_tb.patch > eco/b0_tb.patch
	rm -rf $(B0_BUILD)/diff

# B0 SYNTHESIS
# The patched copy goes through the A0 synthesis stage with every A0 setting, in a flow folder of its own.
B0_FLOW := $(abspath $(B0_BUILD))/flow
B0_FILES = python3 -c 'import json; print(" ".join("$(CURDIR)/" + name for name in json.load(open("$(B0_BUILD)/design.json"))["files"]))'

.PHONY: b0-synth
b0-synth: b0-rtl
	$(MAKE) --no-print-directory synth FLOW_WORK=$(B0_FLOW) FLOW_VERILOG="$$($(B0_FILES))"

# B0 DATABASE
# b0_patch.py compares the A0 and B0 netlists and writes the patch, and b0_eco.tcl applies it to the routed
# A0 database, which is A0's final database (the last round of the routed ECO stage) unless B0_START names another. The result is
# 6_1_fill.odb of the b0 variant in the B0 flow folder, and the flow's final report and GDS steps run there.
B0_START ?= $(A0_FINAL)/6_final.odb
B0_START_SDC ?= $(basename $(B0_START)).sdc
B0_START_SPEF ?= $(basename $(B0_START)).spef
# Hold margin in ps on the paths through the new cells, which the ECO judges on placement estimates.
B0_HOLD_MARGIN = 10
B0_A0_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
# The router's report of A0's last route, the ECO's when it ran, bounds B0's violations.
B0_BASE_DRC ?= $(FLOW_REPORTS)/$(A0_ROUTE_REPORT)
B0_RESULTS = $(B0_FLOW)/results/asap7/backstay_mmu/b0
B0_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_*.lib.gz))
# The router's marker pass covers the whole die, so B0 takes the route's thread count. The count is fixed,
# because the router's result depends on it.
B0_CORES = $(ROUTE_CORES)
B0_ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(FLOW_ROOT) -f $(FLOW_HOME)/Makefile \
  WORK_HOME=$(B0_FLOW) DESIGN_CONFIG=$(FLOW_CONFIG) DONT_USE_CELLS="$(FLOW_DONT_USE)" NUM_CORES=$(B0_CORES)

# b0 rebuilds A0 up to its routed ECO stage first, where the stage keys say so. b0-eco alone takes the inputs
# as they are, which also serves for a start database of another run.
.PHONY: b0 b0-eco
b0: $(A0_ROUND) b0-synth
	$(MAKE) --no-print-directory b0-eco

b0-eco:
	test -f $(B0_START) && test -f $(B0_START_SDC) && test -f $(B0_START_SPEF) && test -f $(B0_A0_NETLIST) && test -f $(B0_BASE_DRC)
	mkdir -p $(B0_RESULTS)
	rm -f $(B0_RESULTS)/7_b0_repaired.* $(B0_RESULTS)/6_1_fill.* $(B0_RESULTS)/6_final.*
	python3 eco/b0_patch.py --a0 $(B0_A0_NETLIST) --b0 $(B0_FLOW)/results/asap7/backstay_mmu/base/1_2_yosys.v \
	  --liberty $(B0_LIBERTY) --out $(B0_RESULTS)/b0_patch.tcl
	$(B0_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/b0_eco.tcl RUN_LOG_NAME_STEM=8_b0 FLOW_VARIANT=b0 \
	  B0_START=$(abspath $(B0_START)) B0_START_SDC=$(abspath $(B0_START_SDC)) B0_START_SPEF=$(abspath $(B0_START_SPEF)) \
	  B0_PATCH=$(B0_RESULTS)/b0_patch.tcl B0_RESULTS_DIR=$(B0_RESULTS) B0_FLOW_SCRIPTS=$(FLOW_MK_DIR) \
	  B0_HOLD_MARGIN=$(B0_HOLD_MARGIN)
	if [ "$(B0_STOP_BEFORE_ROUTE)" = 1 ]; then echo "B0 ECO: stopped before detailed routing"; else \
	  $(MAKE) --no-print-directory b0-route; fi

# b0-route routes, reports and streams the repaired database alone, so that a stopped route starts again from it.
.PHONY: b0-route
b0-route:
	test -f $(B0_RESULTS)/7_b0_repaired.odb && test -f $(B0_BASE_DRC)
	rm -f $(B0_RESULTS)/6_1_fill.* $(B0_RESULTS)/6_final.*
	$(call eco_route_attempts,$(B0_ORFS),$(B0_RESULTS),b0,8_b0_route,FLOW_VARIANT=b0 \
	  ECO_ROUTE_INPUT=$(B0_RESULTS)/7_b0_repaired.odb ECO_BASE_DRC=$(abspath $(B0_BASE_DRC)) ECO_FILL_PREFIX=B0_FILLER_)
	$(B0_ORFS) FLOW_VARIANT=b0 SKIP_REPORT_METRICS=1 do-6_report
	cp $(B0_RESULTS)/6_1_fill.sdc $(B0_RESULTS)/6_final.sdc
	$(B0_ORFS) FLOW_VARIANT=b0 do-gds

# SCAN SHIFT AND FOUR-STATE SIMULATION OF B0
# Both read B0's final database unless B0_CHECK_DB names another. The scan shift takes the chain list that the
# ECO wrote, because the new registers join existing chains.
B0_CHECK_DB ?= $(B0_RESULTS)/6_final.odb
B0_CHECK_WORK = $(B0_FLOW)/checks
B0_FOUR_STATE = $(B0_CHECK_WORK)/four_state

.PHONY: scan-shift-b0 four-state-b0
scan-shift-b0:
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/scan_shift.py --odb $(B0_CHECK_DB) --chains $(B0_RESULTS)/scan_chains.json \
	  --work $(B0_CHECK_WORK)/scan_shift

# four_state.py lets a file given with --replace stand in for the modules that it defines. That file holds the
# kit's cell models and the netlist of B0's database, so it replaces the RTL top level and the clock-gate model.
# The script finds the control outputs in "output logic" declarations, so the netlist's outputs are declared so.
four-state-b0:
	@mkdir -p $(B0_FOUR_STATE)
	test -f $(B0_CHECK_DB)
	printf 'read_db %s\nwrite_verilog %s\n' $(B0_CHECK_DB) $(B0_FOUR_STATE)/netlist.v > $(B0_FOUR_STATE)/write_netlist.tcl
	openroad -no_init -no_splash -threads 1 -exit $(B0_FOUR_STATE)/write_netlist.tcl > $(B0_FOUR_STATE)/netlist.log 2>&1 || \
	  { tail -20 $(B0_FOUR_STATE)/netlist.log; exit 1; }
	cd $(FLOW_ROOT)/scripts && FLOW_HOME=$(FLOW_HOME) PYTHONDONTWRITEBYTECODE=1 $(FLOW_PYTHON) -c 'import os, pathlib, scan_shift; \
	  scan_shift.write_cell_models(pathlib.Path(os.environ["FLOW_HOME"]), pathlib.Path("$(B0_FOUR_STATE)/cells.v"))'
	sed -E 's/^( *)output /\1output logic /' $(B0_FOUR_STATE)/netlist.v | cat $(B0_FOUR_STATE)/cells.v - > $(B0_FOUR_STATE)/backstay_mmu_b0.v
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/four_state.py --replace $(B0_FOUR_STATE)/backstay_mmu_b0.v \
	  --work $(B0_FOUR_STATE) --timeout 1800

# REPRODUCTION
# Compares two B0 results, B0_COMPARE_A and B0_COMPARE_B (databases, or DEF files), by their DEF: netlist,
# placement and routed wires, with the DEF's comment and date lines left out. The B0 results of two A0 databases
# built from one commit must be the same. Fails on any difference, and prints the count of differing lines.
B0_COMPARE_WORK = $(B0_FLOW)/compare
B0_COMPARE_DEF = if [ "$${1%.odb}" != "$$1" ]; then printf 'read_db %s\nwrite_def %s\n' "$$1" "$$2.def" > "$$2.tcl" && \
  openroad -no_init -no_splash -threads 1 -exit "$$2.tcl" > "$$2.log" 2>&1; else cp "$$1" "$$2.def"; fi
B0_COMPARE = ( mkdir -p $(B0_COMPARE_WORK) && test -f "$(1)" && test -f "$(2)" && \
  set -- "$(1)" $(B0_COMPARE_WORK)/a && { $(B0_COMPARE_DEF); } && set -- "$(2)" $(B0_COMPARE_WORK)/b && { $(B0_COMPARE_DEF); } && \
  differing=$$(diff <(grep -v '^\#\|^DATE' $(B0_COMPARE_WORK)/a.def) <(grep -v '^\#\|^DATE' $(B0_COMPARE_WORK)/b.def) | grep -c '^[<>]'); \
  echo "b0-compare: $$differing differing DEF lines"; [ "$$differing" -eq 0 ] )

.PHONY: b0-compare b0-compare-bad
b0-compare:
	@$(call B0_COMPARE,$(B0_COMPARE_A),$(B0_COMPARE_B))

# Two different placements must not compare equal.
b0-compare-bad:
	$(call check_fails,b0_compare_bad,$(call B0_COMPARE,$(CURDIR)/tests/cases/macro_r180.def,$(CURDIR)/tests/cases/measure_square.def),differing DEF lines)

# FROZEN MACROS
# The sign-off frozen check cannot compare placement, because B0 removes cells, so the macros' places are
# compared here: B0's final database (or B0_CHECK_DB) against its start, by their DEF.
B0_MACRO_WORK = $(B0_FLOW)/checks/macros

.PHONY: b0-macros b0-macros-bad
b0-macros:
	@mkdir -p $(B0_MACRO_WORK)
	test -f $(B0_START) && test -f $(B0_CHECK_DB)
	printf 'read_db %s\nwrite_def %s\n' $(B0_START) $(B0_MACRO_WORK)/start.def > $(B0_MACRO_WORK)/start.tcl
	printf 'read_db %s\nwrite_def %s\n' $(B0_CHECK_DB) $(B0_MACRO_WORK)/final.def > $(B0_MACRO_WORK)/final.tcl
	openroad -no_init -no_splash -threads 1 -exit $(B0_MACRO_WORK)/start.tcl > $(B0_MACRO_WORK)/start.log 2>&1
	openroad -no_init -no_splash -threads 1 -exit $(B0_MACRO_WORK)/final.tcl > $(B0_MACRO_WORK)/final.log 2>&1
	python3 scripts/macro_places.py $(B0_MACRO_WORK)/start.def $(B0_MACRO_WORK)/final.def

# One macro of the case is moved by one row.
b0-macros-bad:
	$(call check_fails,b0_macros_bad,python3 scripts/macro_places.py tests/cases/macro_r180.def tests/cases/macro_moved.def,FAIL lane0.replay.memory.macro)

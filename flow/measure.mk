# OWN CHECKS BESIDE SIGN-OFF
# Each check runs on the final database of the routed ECO unless CHECK_DB names another one.
CHECK_DB ?= $(A0_FINAL)/6_final.odb
CHECK_SPEF ?= $(A0_FINAL)/6_final.spef
CHECK_WORK = $(FLOW_WORK)/checks
CHECK_LIBS = $(shell $(MAKE) --no-print-directory -s -C $(FLOW_ROOT) -f $(FLOW_HOME)/Makefile $(FLOW_VARIABLES) \
  print-SLOW_LIB_FILES 2>/dev/null | sed -n 's/^SLOW_LIB_FILES: //p')
CHECK_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(filter %_1x_220121a.lef,$(FLOW_LEFS))

.PHONY: scan-shift scan-shift-placed four-state four-state-netlist measure measure-cts measure-placed
scan-shift: $(A0_ROUND)
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/scan_shift.py --odb $(CHECK_DB) --chains $(FLOW_RESULTS)/scan_chains.json \
	  --work $(CHECK_WORK)/scan_shift

scan-shift-placed: $(PLACED_STAGE)
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/scan_shift.py --odb $(PLACED_ODB) --chains $(FLOW_RESULTS)/scan_chains.json \
	  --work $(CHECK_WORK)/scan_shift_placed

four-state:
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/four_state.py --work $(CHECK_WORK)/four_state

# The same simulation on the netlist of the database, with the kit's cell models. On the netlist, scan_out follows
# the last flop of its chain rather than a tie.
four-state-netlist: $(A0_ROUND)
	FLOW_HOME=$(FLOW_HOME) $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/four_state.py --odb $(CHECK_DB) \
	  --work $(CHECK_WORK)/four_state_netlist --timeout 1800

# The final database lies in the ECO's variant, and the floorplan in the base flow's results.
measure: $(A0_ROUND)
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/measure.py $(CHECK_DB) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --lib $(CHECK_LIBS) \
	  --floorplan $(FLOW_RESULTS)/2_floorplan.odb

measure-cts: cts
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/measure.py $(FLOW_RESULTS)/4_cts.odb --lib $(CHECK_LIBS)

measure-placed: $(PLACED_STAGE)
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/measure.py $(PLACED_ODB) --no-clock-tree

# BAD INPUTS
# Each check must fail on its own bad case in tests/cases, and say why.
# $(1) log name, $(2) command, $(3) text that the failure must print
define check_fails
@mkdir -p $(CHECK_WORK)
@$(2) > $(CHECK_WORK)/$(1).log 2>&1; status=$$?; cat $(CHECK_WORK)/$(1).log; \
if [ $$status -ne 1 ] || ! grep -qF "$(3)" $(CHECK_WORK)/$(1).log; then \
  echo "$(1): the check did not fail as it must"; exit 1; fi
endef

# Chain 4 of the case skips a flop, so its pattern comes out one shift early.
SCAN_SHIFT_BAD = $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/scan_shift.py --netlist $(FLOW_ROOT)/tests/cases/scan_chain_skip.v \
  --chains $(FLOW_ROOT)/tests/cases/scan_chain_skip.json --work $(CHECK_WORK)/scan_shift_bad
SCAN_SHIFT_BAD_FAULT = FAIL chain 4 does not shift its pattern through in 3 cycles

# A reset synchronizer with a third stage leaves the outputs unknown at the third edge.
FOUR_STATE_BAD = $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/four_state.py \
  --replace $(FLOW_ROOT)/tests/cases/reset_synchronizer_three_stages.sv --work $(CHECK_WORK)/four_state_bad
FOUR_STATE_BAD_FAULT = UNKNOWN bin0_ready = x at core edge 3

# Chain 0 of the case ends on a flop without reset that holds its value.
FOUR_STATE_NETLIST_BAD = FLOW_HOME=$(FLOW_HOME) $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/four_state.py \
  --netlist $(FLOW_ROOT)/tests/cases/scan_out_without_reset.v --work $(CHECK_WORK)/four_state_netlist_bad
FOUR_STATE_NETLIST_BAD_FAULT = UNKNOWN scan_out[0] = x at core edge 3

# A square outline with a third of its cells in SLVT.
MEASURE_BAD = $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/measure.py $(FLOW_ROOT)/tests/cases/measure_square.def \
  --floorplan $(FLOW_ROOT)/tests/cases/measure_square.def --lef $(CHECK_LEFS) --no-clock-tree
MEASURE_BAD_FAULT = FAIL (utilization at floorplan, aspect ratio (core), SLVT share)

.PHONY: scan-shift-bad four-state-bad four-state-netlist-bad measure-bad
scan-shift-bad:
	$(call check_fails,scan_shift_bad,$(SCAN_SHIFT_BAD),$(SCAN_SHIFT_BAD_FAULT))

four-state-bad:
	$(call check_fails,four_state_bad,$(FOUR_STATE_BAD),$(FOUR_STATE_BAD_FAULT))

four-state-netlist-bad:
	$(call check_fails,four_state_netlist_bad,$(FOUR_STATE_NETLIST_BAD),$(FOUR_STATE_NETLIST_BAD_FAULT))

measure-bad:
	$(call check_fails,measure_bad,$(MEASURE_BAD),$(MEASURE_BAD_FAULT))

# HOLD CELLS BY CAUSE
# Counted on the tree stage's database, where the flow places its hold cells.
HOLD_DB ?= $(FLOW_RESULTS)/4_cts.odb
CHECK_FAST_LIBS = $(shell $(MAKE) --no-print-directory -s -C $(FLOW_ROOT) -f $(FLOW_HOME)/Makefile $(FLOW_VARIABLES) \
  print-FAST_LIB_FILES 2>/dev/null | sed -n 's/^FAST_LIB_FILES: //p')
HOLD_CAUSES = $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/hold_causes.py
# The case is a placed register pair with no hold cell between them.
HOLD_CAUSES_BAD_FAULT = FAIL no hold cells

.PHONY: hold-causes hold-causes-bad
hold-causes: cts
	$(HOLD_CAUSES) $(HOLD_DB) --slow-lib $(CHECK_LIBS) --fast-lib $(CHECK_FAST_LIBS)

hold-causes-bad:
	$(call check_fails,hold_causes_bad,$(HOLD_CAUSES) $(FLOW_ROOT)/tests/cases/hold_cells_none.def --lef $(CHECK_LEFS),$(HOLD_CAUSES_BAD_FAULT))

# ROUTER VIOLATIONS
# A summary of the detailed router's report by type, layer and place. The case's last marker is cut short.
DRC_REPORT ?= $(FLOW_REPORTS)/5_route_drc.rpt
DRC_PLACEMENT ?= $(FLOW_RESULTS)/3_place.def
DRC_SUMMARY = $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/drc_summary.py --width 456.25 --height 104.76
DRC_SUMMARY_BAD_FAULT = line not understood

.PHONY: drc-summary drc-summary-bad
# The table by master reads the placed DEF, so cells added by the tree and the repairs after placement are left out.
drc-summary:
	$(DRC_SUMMARY) $(DRC_REPORT) --def $(DRC_PLACEMENT) $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(CHECK_LEFS)))

drc-summary-bad:
	$(call check_fails,drc_summary_bad,$(DRC_SUMMARY) $(FLOW_ROOT)/tests/cases/drc_report_cut.rpt,$(DRC_SUMMARY_BAD_FAULT))

# RAIL VIA SPLIT
# split_rail_vias.tcl on a one-via case: 200 cuts at a 37 nm pitch split into four arrays, and 201 cuts, whose first
# piece would be centred off the grid, stop the split.
RAIL_VIA_CASE = CASE_FLOW=$(FLOW_MK_DIR) CASE_TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  openroad -no_init -no_splash -exit $(FLOW_ROOT)/tests/cases/rail_via_odd_pitch.tcl
SPLIT_RAIL_VIAS_BAD_FAULT = rail_case_via splits off the grid

.PHONY: split-rail-vias split-rail-vias-bad
split-rail-vias:
	@mkdir -p $(CHECK_WORK)
	@CASE_CUTS=200 $(RAIL_VIA_CASE) > $(CHECK_WORK)/split_rail_vias.log 2>&1; status=$$?; \
	cat $(CHECK_WORK)/split_rail_vias.log; \
	if [ $$status -ne 0 ] || ! grep -qF "Rail vias: 1 arrays of more than 64 cuts split into 4" $(CHECK_WORK)/split_rail_vias.log; then \
	  echo "split_rail_vias: the case did not split into four arrays"; exit 1; fi

split-rail-vias-bad:
	$(call check_fails,split_rail_vias_bad,CASE_CUTS=201 $(RAIL_VIA_CASE),$(SPLIT_RAIL_VIAS_BAD_FAULT))

# GUIDES BEFORE A ROUTE STEP
# check_guides (route_steps.tcl) on a two-buffer case whose net has no wires: with one guide it passes, and without
# any it must stop.
GUIDE_CASE = CASE_FLOW=$(FLOW_MK_DIR) CASE_TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  CASE_CELL_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  openroad -no_init -no_splash -exit $(FLOW_ROOT)/tests/cases/net_without_guide.tcl
CHECK_GUIDES_BAD_FAULT = nets without wires and without guides: case_net

.PHONY: check-guides check-guides-bad
check-guides:
	@mkdir -p $(CHECK_WORK)
	@CASE_GUIDE=1 $(GUIDE_CASE) > $(CHECK_WORK)/check_guides.log 2>&1; status=$$?; cat $(CHECK_WORK)/check_guides.log; \
	if [ $$status -ne 0 ] || ! grep -qF "check_guides passed" $(CHECK_WORK)/check_guides.log; then \
	  echo "check_guides: the case with a guide did not pass"; exit 1; fi

check-guides-bad:
	$(call check_fails,check_guides_bad,CASE_GUIDE=0 $(GUIDE_CASE),$(CHECK_GUIDES_BAD_FAULT))

# NON-DEFAULT RULES IN A ROUTE SESSION
# release_routed_ndrs and restore_ndrs (route_steps.tcl) on a case of two nets under one rule, one with a wire: the
# rule must come off the wired net alone and back on, and with the restore left out the check must stop.
NDR_CASE = CASE_FLOW=$(FLOW_MK_DIR) CASE_TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  CASE_CELL_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  openroad -no_init -no_splash -exit $(FLOW_ROOT)/tests/cases/net_ndr_release.tcl
RESTORE_NDRS_BAD_FAULT = non-default rules not restored: case_wired

.PHONY: restore-ndrs restore-ndrs-bad
restore-ndrs:
	@mkdir -p $(CHECK_WORK)
	@CASE_RESTORE=1 $(NDR_CASE) > $(CHECK_WORK)/restore_ndrs.log 2>&1; status=$$?; cat $(CHECK_WORK)/restore_ndrs.log; \
	if [ $$status -ne 0 ] || ! grep -qF "restore_ndrs passed" $(CHECK_WORK)/restore_ndrs.log; then \
	  echo "restore_ndrs: the case did not pass"; exit 1; fi

restore-ndrs-bad:
	$(call check_fails,restore_ndrs_bad,CASE_RESTORE=0 $(NDR_CASE),$(RESTORE_NDRS_BAD_FAULT))

# spef_without_nets.py (the B0 ECO's copy of A0's SPEF without the touched nets) on a two-net case: it must keep
# one net and leave out the other, whose name has escaped brackets, and stop on a net without its *END.
SPEF_FILTER = $(FLOW_PYTHON) $(FLOW_ROOT)/eco/spef_without_nets.py --nets $(FLOW_ROOT)/tests/cases/spef_drop_list.txt
SPEF_FILTER_BAD_FAULT = spef_without_nets: the net g_lane[0].dropped_net has no *END

.PHONY: spef-filter spef-filter-bad
spef-filter:
	@mkdir -p $(CHECK_WORK)
	@$(SPEF_FILTER) --spef $(FLOW_ROOT)/tests/cases/spef_two_nets.spef --out $(CHECK_WORK)/spef_filter.spef
	@grep -q '^\*D_NET \*1 ' $(CHECK_WORK)/spef_filter.spef && ! grep -q '^\*D_NET \*2 ' $(CHECK_WORK)/spef_filter.spef || \
	  { echo "spef_without_nets: the case's nets were not kept and left out as listed"; exit 1; }

spef-filter-bad:
	$(call check_fails,spef_filter_bad,$(SPEF_FILTER) --spef $(FLOW_ROOT)/tests/cases/spef_unended_net.spef --out $(CHECK_WORK)/spef_filter_bad.spef,$(SPEF_FILTER_BAD_FAULT))

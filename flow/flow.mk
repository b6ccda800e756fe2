FLOW_MK_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_ROOT := $(patsubst %/,%,$(dir $(FLOW_MK_DIR)))

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_CONFIG ?= $(FLOW_MK_DIR)/config.mk
FLOW_PYTHON ?= python3
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/backstay_mmu/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/backstay_mmu/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/backstay_mmu/base

# PLACED DESIGN
# The checks on the placed design read detailed placement, or global placement when PLACED_STAGE says so, as
# in CI. The DEF for the floorplan check comes from the place stage's own hook or from check-global-place.
PLACED_STAGE ?= place
ifeq ($(PLACED_STAGE),global_place)
  PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
  PLACED_DEF = $(FLOW_RESULTS)/3_3_place_gp.def
  PLACED_DEF_TARGET = check-global-place
else ifeq ($(PLACED_STAGE),place)
  PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
  PLACED_DEF = $(FLOW_RESULTS)/3_place.def
  PLACED_DEF_TARGET = place
else
  $(error PLACED_STAGE is $(PLACED_STAGE), not place or global_place)
endif

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# Synthesis maps to LVT alone, so the base Vt is LVT. SLVT comes in only by repair and RVT by hold repair.
FLOW_SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL
FLOW_VARIABLES = WORK_HOME=$(FLOW_WORK) DESIGN_CONFIG=$(FLOW_CONFIG) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  $(if $(FLOW_VERILOG),VERILOG_FILES="$(FLOW_VERILOG)")
ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(FLOW_ROOT) -f $(FLOW_HOME)/Makefile $(FLOW_VARIABLES)
# Expanded once, because every stage names it twice and each query of the ORFS makefile takes about a second.
FLOW_SOURCES := $(shell $(MAKE) --no-print-directory -s -C $(FLOW_ROOT) -f $(FLOW_HOME)/Makefile $(FLOW_VARIABLES) print-VERILOG_FILES 2>/dev/null | sed -n 's/^VERILOG_FILES: //p')
STAGE = $(FLOW_PYTHON) $(FLOW_MK_DIR)/stage.py --results $(FLOW_RESULTS) --sources "$(FLOW_SOURCES)" \
  --variables '$(FLOW_DONT_USE) $(FLOW_SYNTH_DONT_USE) $(FLOW_VERILOG)$(STAGE_VARIABLES)' $(if $(STAGE_AFTER),--after $(STAGE_AFTER))

# A warning of an SDC object that matches nothing stops the flow.
FLOW_UNMATCHED = ls $(1) > /dev/null && \
  { ! grep -HE "(\[WARNING STA-[0-9]+\]|^Warning [0-9]+:).* '[^']*' not found" $(1) || \
  { echo "SDC names an object that does not exist"; false; }; }

# STAGES
# A dry run (make -n) writes no recipe file, so that it cannot change the key that a running stage records.
FLOW_DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))
# $(1) stage, $(2) stage before it, $(3) ORFS targets, $(4) log prefix
# STAGE is expanded when the recipe runs, so that a stage's own STAGE_VARIABLES reach its key. The recipe as make
# expands it (thread counts and variables included) is written beside the results and joins the key, and the SDC
# check reads only the logs that the stage wrote since its start.
define flow_stage
.PHONY: $(1)
$(1): $(if $(2),$(2))
	@mkdir -p $(FLOW_RESULTS)
	$$(if $$(FLOW_DRY_RUN),,$$(shell mkdir -p $(FLOW_RESULTS))$$(file >$(FLOW_RESULTS)/.$(1).recipe,$(3)))
	@if $$(STAGE) --recipe $(FLOW_RESULTS)/.$(1).recipe fresh $(1); then true; else \
	  $$(STAGE) start $(1) && $(ORFS) $(3) && $$(STAGE) --logs $(FLOW_LOGS) --log-prefix $(4) logs $(1) && \
	  $$(STAGE) --recipe $(FLOW_RESULTS)/.$(1).recipe mark $(1); fi
endef

$(eval $(call flow_stage,synth,,DONT_USE_CELLS="$(FLOW_SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth,1_))
# The scan swap deletes pins that the crossing exceptions name, so the floorplan SDC is synthesis's again.
FLOW_FLOORPLAN = do-2_1_floorplan && cp $(FLOW_RESULTS)/1_synth.sdc $(FLOW_RESULTS)/2_1_floorplan.sdc && \
  $(ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
$(eval $(call flow_stage,floorplan,synth,$(FLOW_FLOORPLAN),2_))
# CI passes GLOBAL_PLACE_MODE to place without the timing- and routability-driven modes. The mode joins this
# stage's key alone, so that the flow never takes such a placement for its own and the other keys stay as they were.
GLOBAL_PLACE_MODE ?=
global_place: private STAGE_VARIABLES = $(if $(GLOBAL_PLACE_MODE), $(GLOBAL_PLACE_MODE))
$(eval $(call flow_stage,global_place,floorplan,$(GLOBAL_PLACE_MODE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,3_))
$(eval $(call flow_stage,place,global_place,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,3_))
# The stock metrics report after the tree had not ended after five minutes, so the clock report stands in for it.
$(eval $(call flow_stage,cts,place,SKIP_REPORT_METRICS=1 do-cts,4_))
# Routing takes more cores than the other stages. The counts are given here and not in the RUN section of
# config.mk, because that section is part of every stage key. Detailed routing took over 80 minutes for its
# first pass on 8 cores, so it gets 14 of the machine's 15.
GLOBAL_ROUTE_CORES = 8
ROUTE_CORES = 14
# Global routing is a stage of its own, so that overflow and timing are judged before detailed routing starts.
$(eval $(call flow_stage,global_route,cts,NUM_CORES=$(GLOBAL_ROUTE_CORES) SKIP_REPORT_METRICS=1 do-5_1_grt,5_1_))
# The detailed router runs as one call to its own end (detail_route.tcl).
FLOW_ROUTE = run RUN_SCRIPT=$(FLOW_MK_DIR)/detail_route.tcl RUN_LOG_NAME_STEM=5_2_route NUM_CORES=$(ROUTE_CORES) \
  ROUTE_END_ITERATION=$(shell sed -n 's/^export ROUTE_END_ITERATION = //p' $(FLOW_CONFIG))
$(eval $(call flow_stage,route,global_route,$(FLOW_ROUTE) && $(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_3_fillcell do-5_route do-5_route.sdc,5_))
$(eval $(call flow_stage,final,route,SKIP_REPORT_METRICS=1 do-finish,6_))

# CONTINUED DETAILED ROUTE
# A router call stopped by the end of a session leaves its iterations' databases in route_iterations/. This target
# takes up the newest of them (or ROUTE_CONTINUE_DB) with route_continue.tcl and then finishes the route stage as
# the stage itself would. The database differs from what one uninterrupted call gives, so a run that used it says so.
# It marks the route stage with the recipe that the stopped route stage wrote, and stops if there is none.
FLOW_ROUTE_CONTINUE = run RUN_SCRIPT=$(FLOW_MK_DIR)/route_continue.tcl RUN_LOG_NAME_STEM=5_2_route_continue \
  NUM_CORES=$(ROUTE_CORES) ROUTE_END_ITERATION=$(shell sed -n 's/^export ROUTE_END_ITERATION = //p' $(FLOW_CONFIG)) \
  $(foreach name,ROUTE_CONTINUE_DB ROUTE_CONTINUE_PATIENCE ROUTE_CONTINUE_SNAPSHOT_STEPS,$(if $($(name)),$(name)=$($(name))))
.PHONY: route-continue
route-continue: global_route
	$(ORFS) $(FLOW_ROUTE_CONTINUE) && $(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_3_fillcell do-5_route do-5_route.sdc && \
	  $(call FLOW_UNMATCHED,$(FLOW_LOGS)/5_2_route_continue.log) && $(STAGE) --recipe $(FLOW_RESULTS)/.route.recipe mark route

# ROUTED ECO
# eco.tcl repairs the final database and eco_route.tcl routes what changed, in a session of its own. The result is
# 6_1_fill.odb of the eco variant, and the flow's final report and GDS steps run on it there, so sign-off reads the
# eco variant. The stock step for 6_final.sdc copies the route stage's SDC, which the variant does not have, and
# the B0 ECO and the views read 6_final.sdc.
# A route attempt that meets a pin without access point (DRT-1231) adds its nets to the round's restart list and
# stops, and the next attempt starts from the repaired database without those nets' wires (route_steps.tcl).
# $(1) make command of the flow, $(2) results folder, $(3) round name, $(4) log stem, $(5) further variables
ECO_ROUTE_ATTEMPTS = 4
define eco_route_attempts
{ rm -f $(2)/$(3)_route_restart_nets.txt; \
  for attempt in $$(seq 1 $(ECO_ROUTE_ATTEMPTS)); do \
    before=$$(cat $(2)/$(3)_route_restart_nets.txt 2>/dev/null | wc -l); \
    if $(1) run RUN_SCRIPT=$(FLOW_MK_DIR)/eco_route.tcl RUN_LOG_NAME_STEM=$(4)_$$attempt NUM_CORES=$(ROUTE_CORES) \
      ECO_RESULTS_DIR=$(2) ECO_NAME=$(3) $(5); then break; fi; \
    after=$$(cat $(2)/$(3)_route_restart_nets.txt 2>/dev/null | wc -l); \
    [ $$after -gt $$before ] && [ $$attempt -lt $(ECO_ROUTE_ATTEMPTS) ] || exit 1; \
  done; }
endef

ECO_RESULTS = $(FLOW_WORK)/results/asap7/backstay_mmu/eco
# Each round writes its SDC in a session of its own (eco_sdc.tcl) before the repairs (eco.tcl).
FLOW_ECO = run RUN_SCRIPT=$(FLOW_MK_DIR)/eco_sdc.tcl RUN_LOG_NAME_STEM=7_0_eco_sdc NUM_CORES=$(ROUTE_CORES) \
  ECO_RESULTS_DIR=$(ECO_RESULTS) && \
  $(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/eco.tcl RUN_LOG_NAME_STEM=7_1_eco NUM_CORES=$(ROUTE_CORES) \
  ECO_RESULTS_DIR=$(ECO_RESULTS) && \
  $(call eco_route_attempts,$(ORFS),$(ECO_RESULTS),eco,7_2_eco_route) && \
  $(ORFS) FLOW_VARIANT=eco SKIP_REPORT_METRICS=1 do-6_report && \
  cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
$(eval $(call flow_stage,eco,final,$$(FLOW_ECO),7_))

# SECOND ROUND
# The same two scripts on the first round's final database, where every net has extracted parasitics: the first
# round judges its new nets on placement estimates, and run R12's new clock buffers routed faster than estimated,
# which left hold misses of up to 23 ps at sign-off. The base route's violation count bounds this round too. The
# result is 6_1_fill.odb of the eco2 variant, whose final report the flow runs, and from which the third round
# starts.
ECO2_RESULTS = $(FLOW_WORK)/results/asap7/backstay_mmu/eco2
FLOW_ECO2 = run RUN_SCRIPT=$(FLOW_MK_DIR)/eco_sdc.tcl RUN_LOG_NAME_STEM=7_3_eco2_sdc NUM_CORES=$(ROUTE_CORES) \
  ECO_SOURCE_DIR=$(ECO_RESULTS) ECO_RESULTS_DIR=$(ECO2_RESULTS) ECO_NAME=eco2 && \
  $(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/eco.tcl RUN_LOG_NAME_STEM=7_3_eco2 NUM_CORES=$(ROUTE_CORES) \
  ECO_SOURCE_DIR=$(ECO_RESULTS) ECO_RESULTS_DIR=$(ECO2_RESULTS) ECO_NAME=eco2 && \
  $(call eco_route_attempts,$(ORFS),$(ECO2_RESULTS),eco2,7_4_eco2_route,ECO_BASE_DRC=$(FLOW_REPORTS)/5_route_drc.rpt) && \
  $(ORFS) FLOW_VARIANT=eco2 SKIP_REPORT_METRICS=1 do-6_report && \
  cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.sdc
$(eval $(call flow_stage,eco2,eco,$$(FLOW_ECO2),7_))

# THIRD ROUND
# The same two scripts on the second round's final database, judged on sign-off's own extraction of it (sign-off's
# parasitics check, which extracts with the cut resistances that sign-off sets), and with the port budgets counted
# from the register that the SDC picks on that extraction. Run R13's sign-off found hold misses of up to 15.5 ps on
# port inputs where the second round had left +2.00 ps: its SDC still named the register picked after the tree.
ECO3_RESULTS = $(FLOW_WORK)/results/asap7/backstay_mmu/eco3
ECO3_SPEF_RUN = $(FLOW_WORK)/results/asap7/backstay_mmu/eco3_parasitics
ECO3_VARIABLES = ECO_SOURCE_DIR=$(ECO2_RESULTS) ECO_RESULTS_DIR=$(ECO3_RESULTS) ECO_NAME=eco3 \
  ECO_SPEF_DIR=$(ECO3_SPEF_RUN)/parasitics ECO_SPEF_CORNERS="slow SS fast FF"
FLOW_ECO3 = run RUN_SCRIPT=$(FLOW_MK_DIR)/eco_sdc.tcl RUN_LOG_NAME_STEM=7_5_eco3_sdc NUM_CORES=$(ROUTE_CORES) \
  $(ECO3_VARIABLES) && \
  $(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/eco.tcl RUN_LOG_NAME_STEM=7_5_eco3 NUM_CORES=$(ROUTE_CORES) $(ECO3_VARIABLES) && \
  $(call eco_route_attempts,$(ORFS),$(ECO3_RESULTS),eco3,7_6_eco3_route,ECO_BASE_DRC=$(FLOW_REPORTS)/5_route_drc.rpt) && \
  $(ORFS) FLOW_VARIANT=eco3 SKIP_REPORT_METRICS=1 do-6_report && \
  cp $(ECO3_RESULTS)/6_1_fill.sdc $(ECO3_RESULTS)/6_final.sdc
# Sign-off's extraction of the second round's database. Its GDS is not needed, so only the parasitics check runs.
.PHONY: eco3-parasitics
eco3-parasitics: eco2
	@if $(STAGE) fresh eco3_parasitics; then true; else \
	  signoff run $(FLOW_ROOT)/signoff/backstay_mmu.toml -D flow=$(FLOW_WORK) -D round=eco2 --only parasitics \
	    --out $(ECO3_SPEF_RUN) -j 3 && $(STAGE) mark eco3_parasitics; fi
$(eval $(call flow_stage,eco3,eco3-parasitics,$$(FLOW_ECO3),7_))

# VT SWAPS
# eco_vt.tcl swaps cells on the worst setup paths to a faster flavor of the same footprint, and then on the worst
# hold paths to a slower one, and routes nothing (specification, section After the route). The steps start from
# VT_START, the routed database before them. The setup step writes its database alone, and the hold step reads it
# with VT_START's extraction, since no wire has changed. A step takes about 2.6 s on this block, so each is held to
# a number of steps. The margins and step counts join the stage keys alone.
VT_START = base
VT_START_RESULTS = $(FLOW_WORK)/results/asap7/backstay_mmu/$(VT_START)
VT_CORES = 4
SETUP_VT_RESULTS = $(FLOW_WORK)/results/asap7/backstay_mmu/setup_vt
SETUP_VT_MARGINS = ECO_VT_GOAL=setup ECO_VT_SETUP_MARGIN=5 ECO_VT_HOLD_MARGIN=5 ECO_VT_STEPS=300
setup_vt: private STAGE_VARIABLES = $(SETUP_VT_MARGINS)
setup_vt: private STAGE_AFTER = $(if $(filter base,$(VT_START)),final,$(subst -,_,$(VT_START)))
FLOW_SETUP_VT = run RUN_SCRIPT=$(FLOW_MK_DIR)/eco_vt.tcl RUN_LOG_NAME_STEM=7_7_setup_vt NUM_CORES=$(VT_CORES) \
  ECO_SOURCE_DIR=$(VT_START_RESULTS) ECO_RESULTS_DIR=$(SETUP_VT_RESULTS) $(SETUP_VT_MARGINS)
$(eval $(call flow_stage,setup_vt,$(if $(filter base,$(VT_START)),final,$(VT_START)),$$(FLOW_SETUP_VT),7_))

HOLD_VT_RESULTS = $(FLOW_WORK)/results/asap7/backstay_mmu/hold_vt
HOLD_VT_MARGINS = ECO_VT_GOAL=hold ECO_VT_HOLD_MARGIN=3 ECO_VT_SETUP_MARGIN=10 ECO_VT_STEPS=300
hold_vt: private STAGE_VARIABLES = $(HOLD_VT_MARGINS)
FLOW_HOLD_VT = run RUN_SCRIPT=$(FLOW_MK_DIR)/eco_vt.tcl RUN_LOG_NAME_STEM=7_8_hold_vt NUM_CORES=$(VT_CORES) \
  ECO_SOURCE_DIR=$(SETUP_VT_RESULTS) ECO_VT_INPUT=6_1_fill ECO_VT_SPEF=$(VT_START_RESULTS)/6_final.spef \
  ECO_RESULTS_DIR=$(HOLD_VT_RESULTS) $(HOLD_VT_MARGINS) && \
  $(ORFS) FLOW_VARIANT=hold_vt SKIP_REPORT_METRICS=1 do-6_report && \
  cp $(HOLD_VT_RESULTS)/6_1_fill.sdc $(HOLD_VT_RESULTS)/6_final.sdc
$(eval $(call flow_stage,hold_vt,setup_vt,$$(FLOW_HOLD_VT),7_))

# ROUTE FIX
# route_fix.tcl takes the wires off the signal nets that VT_START's route report names, on the hold step's
# database, and eco_route.tcl routes them again with that report's count as its bound. The flow's final report
# then runs on the result.
ROUTE_FIX_RESULTS = $(FLOW_WORK)/results/asap7/backstay_mmu/route_fix
VT_START_ROUTE_REPORT = $(if $(filter base,$(VT_START)),5_route_drc.rpt,$(VT_START)_route_drc.rpt)
FLOW_ROUTE_FIX = run RUN_SCRIPT=$(FLOW_MK_DIR)/route_fix.tcl RUN_LOG_NAME_STEM=7_9_route_fix NUM_CORES=1 \
  ROUTE_FIX_INPUT=$(HOLD_VT_RESULTS)/6_final.odb ROUTE_FIX_DRC=$(FLOW_REPORTS)/$(VT_START_ROUTE_REPORT) \
  ECO_RESULTS_DIR=$(ROUTE_FIX_RESULTS) && \
  $(call eco_route_attempts,$(ORFS),$(ROUTE_FIX_RESULTS),route_fix,7_9_route_fix_route,\
    ECO_ROUTE_INPUT=$(ROUTE_FIX_RESULTS)/7_route_fix_cut.odb ECO_BASE_DRC=$(FLOW_REPORTS)/$(VT_START_ROUTE_REPORT) \
    ECO_FILL_PREFIX=FIX_FILLER_) && \
  $(ORFS) FLOW_VARIANT=route_fix SKIP_REPORT_METRICS=1 do-6_report && \
  cp $(ROUTE_FIX_RESULTS)/6_1_fill.sdc $(ROUTE_FIX_RESULTS)/6_final.sdc
$(eval $(call flow_stage,route_fix,hold_vt,$$(FLOW_ROUTE_FIX),7_))

# A0's final database, SPEF, SDC and GDS: the route fix's. Its report of the router's violations bounds B0's.
A0_ROUND = route_fix
A0_ROUTE_REPORT = route_fix_route_drc.rpt
A0_FINAL = $(ROUTE_FIX_RESULTS)

.PHONY: gds
gds: route_fix
	$(ORFS) FLOW_VARIANT=route_fix do-gds

# PICTURES
FLOW_PICTURES_DB ?= $(PLACED_ODB)
PICTURES_WIDTH ?= 2400
.PHONY: pictures
pictures:
	@mkdir -p $(FLOW_WORK)/pictures
	QT_QPA_PLATFORM=offscreen PICTURES_DB=$(FLOW_PICTURES_DB) PICTURES_DIR=$(FLOW_WORK)/pictures PICTURES_WIDTH=$(PICTURES_WIDTH) \
	  openroad -no_init -no_splash -no_settings -gui -exit $(FLOW_MK_DIR)/pictures.tcl
	convert $(FLOW_WORK)/pictures/placement.png -resize 1200x $(FLOW_WORK)/pictures/placement_small.png
	convert $(FLOW_WORK)/pictures/routing.png -resize 1200x $(FLOW_WORK)/pictures/routing_small.png

# GLOBAL PLACEMENT CHECK
# Global placement adds port and repair buffers and stitches the scan chains, so supply and constraints are
# checked again on its database. This runs in a session of its own, so that the flow's result stays as placed.
GLOBAL_PLACE_LOG = $(FLOW_WORK)/checks/check_global_place.log
.PHONY: check-global-place
check-global-place: global_place
	@mkdir -p $(FLOW_WORK)/checks
	@CHECK_DB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(FLOW_RESULTS)/2_floorplan.sdc CHECK_LIBS="$(CHECK_LIBS)" \
	  CHECK_REPORTS=$(FLOW_WORK)/checks CHECK_DEF=$(FLOW_RESULTS)/3_3_place_gp.def \
	  openroad -no_init -no_splash -threads 1 -exit $(FLOW_MK_DIR)/check_global_place.tcl > $(GLOBAL_PLACE_LOG) 2>&1; \
	status=$$?; grep -v -e "^read_liberty" -e "STA-1111" -e "STA-1140" -e "STA-1212" $(GLOBAL_PLACE_LOG); \
	[ $$status -eq 0 ] && grep -q "^Global placement checks passed" $(GLOBAL_PLACE_LOG) && $(call FLOW_UNMATCHED,$(GLOBAL_PLACE_LOG))

# FLOORPLAN AND SCAN CHECK
FLOW_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

.PHONY: check-floorplan
check-floorplan: $(PLACED_DEF_TARGET)
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --def $(PLACED_DEF) --lef $(FLOW_LEFS) \
	  --config $(FLOW_CONFIG) --chains $(FLOW_RESULTS)/scan_chains.json

# The check must fail on a macro turned R180, and say why.
.PHONY: check-floorplan-bad
check-floorplan-bad:
	@mkdir -p $(FLOW_WORK)
	@$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --def $(FLOW_ROOT)/tests/cases/macro_r180.def \
	  --lef $(FLOW_LEFS) --config $(FLOW_CONFIG) --chains $(FLOW_ROOT)/tests/cases/macro_r180_chains.json \
	  > $(FLOW_WORK)/check_floorplan_bad.log; status=$$?; cat $(FLOW_WORK)/check_floorplan_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q "orientation R180" $(FLOW_WORK)/check_floorplan_bad.log; then \
	  echo "check_floorplan.py did not fail the macro in R180"; exit 1; fi

# PLACED TIMING REPORT
# Slow corner, sign-off mode func, ideal clocks and placement parasitics.
REPORT_MODE ?= func
.PHONY: report-placed
report-placed: $(PLACED_STAGE)
	@mkdir -p $(FLOW_WORK)/timing
	REPORT_DB=$(PLACED_ODB) REPORT_SDC=$(FLOW_ROOT)/constraints/$(REPORT_MODE).sdc REPORT_LIBS="$(CHECK_LIBS)" FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit $(FLOW_MK_DIR)/report_timing.tcl | tee $(FLOW_WORK)/timing/placed_$(REPORT_MODE).txt

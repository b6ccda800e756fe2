FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = backstay_mmu
export DESIGN_NICKNAME = backstay_mmu

# The integrator's design.json lists the sources in order. Before it exists, the package goes first.
ifeq ($(origin VERILOG_FILES),undefined)
  ifneq ($(wildcard $(PROJECT_ROOT)/design.json),)
    export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
  else
    export VERILOG_FILES := $(PROJECT_ROOT)/rtl/mmu_pkg.sv $(filter-out %/mmu_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
  endif
endif
export SYNTH_HDL_FRONTEND = slang

export BACKSTAY_SDC ?= $(PROJECT_ROOT)/constraints/backstay_mmu.sdc
export SDC_FILE = $(BACKSTAY_SDC)

# MACROS
MACROS = fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeram7_64x256
MACRO_LIBS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# CORNERS AND VT
# LVT comes first, so flops, ties and clock buffers are LVT. SLVT is left to repair.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# RUN
export NUM_CORES = 4
export OR_SEED = 7

# SYNTHESIS
# The stock adder map and the abc pass inside Yosys's synth leave slow ripple adders at this size.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1071.8

# FLOORPLAN
# PRE_FLOORPLAN_TCL sets CORE_AREA and DIE_AREA from the synthesized netlist.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_floorplan_db.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
# At 0.62 the placer used about 68% of the free area in run R4: the centre of both bands reached the target
# while the west end of lane 0 and the east end of lane 3 stayed nearly empty, and the tree, hold and repair
# cells then took the centre to about 80%, where the router left most of its violations. At 0.50 the placer
# spreads over about 84% of the free area (its own report gives 0.545 for 80% and 0.484 for 90%).
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/release_blockages.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/check_placement.tcl

# CLOCK TREE
# The trunk, the binary tree and the taps are placed by cts_trunk.tcl, and the tree builder skips the binary tree's
# nets. It builds the trees below the taps, clock gates included, and balances them with delay buffers.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_trunk.tcl
export CLOCK_GATE_SINKS = 16
export CTS_ARGS = -sink_clustering_enable -macro_clustering_size 16 -macro_clustering_max_diameter 60
# Port budgets count from the built tree, so the SDC is read again before repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# The tree stage read hold 1 ps worse than sign-off on the same paths in run R3 (-31.9 against -30.9 ps), so hold
# is repaired to 0 here, and what the route changes is left to the routed ECO stage.
export HOLD_SLACK_MARGIN = 0
export SETUP_SLACK_MARGIN = 0

# ROUTING
# The stock repair after global routing is skipped, and grt_repair.tcl repairs design rules, setup and hold on
# the global route with the tree stage's cell rules.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_repair.tcl

# DETAILED ROUTING
# The router's own limit. Its first iteration took 65 to 89 minutes on 12 cores in runs R3 and R4 and 36 minutes in
# run R11, whose route ended at zero violations after nine iterations (2 h 42 min).
export ROUTE_END_ITERATION = 64
# The largest number of cuts that one M1 to M2 rail via keeps (split_rail_vias.tcl).
export SPLIT_RAIL_VIA_CUTS = 64

# ROUTED ECO
# Sign-off's hold at FF came within 1 ps of the flow's in run R3, so the ECO keeps 2 ps of margin.
export ECO_HOLD_MARGIN = 2
# Setup is repaired to 0 on the extracted parasitics; the nets that the ECO changes are judged on placement
# estimates, which run R11's routed nets beat, so 5 ps are kept.
export ECO_SETUP_MARGIN = 5
# Sign-off bars clock-pin slew at 60 ps at TT. Run R11's register clock pins read 110.0 ps at the flow's slow
# corner where sign-off read 107.8 ps at TT, so the flow's target at the slow corner keeps 5 ps of margin.
export ECO_CLOCK_SLEW_TARGET = 55
# Sign-off bars port registers at 5% of the period (53.6 ps) from the mean arrival at SS. Run R11 read its worst
# port register 73.5 ps early at the flow's slow corner and 67.7 ps at sign-off's SS, and 221 against 198 over the
# bar, so the flow's target keeps 8 ps of margin. A leaf net whose port registers lie earlier gets one buffer level.
export ECO_PORT_SKEW_TARGET = 45
# Loads within this distance (um, Manhattan) of each other share a new buffer.
export ECO_CLOCK_CLUSTER = 20
# The buffer of a group split off for slew; a leaf net delayed for skew gets its own driver's kind.
export ECO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
# Data pins within ECO_SLEW_MARGIN percent of the library's slew limit get a buffer near them, and the design repair
# keeps the same margin.
export ECO_DATA_SLEW_LIMIT = 320
export ECO_SLEW_MARGIN = 10
export ECO_DATA_BUFFER = BUFx6f_ASAP7_75t_L

# FINAL
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl

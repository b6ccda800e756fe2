# DESIGN RULES ON GLOBAL-ROUTE PARASITICS
# The repair after the tree judges placement estimates, and run R3's routed nets broke the slew limit on 239 pins
# at SS (worst 0.550 ns), so design rules are repaired again on the global route with the same margins.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20 -verbose

# SETUP ON GLOBAL-ROUTE PARASITICS
# The route's wire took setup from -7 ps at the tree stage to -62 ps (run R4, clock-gate enables and the hub's
# entry ages), and the detailed router starts only within about 20 ps of the target.
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose

# HOLD ON GLOBAL-ROUTE PARASITICS
# Run R17's hold at the global route (-34.27 ps) came within 1 ps of its routed final report (-33.26 ps), so hold
# is repaired here and the delay cells are routed with the rest. A routed ECO round takes over an hour on this
# block, so hold left for the rounds costs more than the cells that the route carries. The margin covers the
# 2.6 ps by which sign-off read hold worse than the flow in run R13.
# Hold cells are RVT buffers and delay cells, as in the tree stage.
set fast_buffers [get_lib_cells {*/BUF*_ASAP7_75t_L */BUF*_ASAP7_75t_SL}]
set delay_cells [get_lib_cells */HB*_ASAP7_75t_R]
set_dont_use $fast_buffers
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -verbose
unset_dont_use $fast_buffers
set_dont_use $delay_cells
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing

source [file join [file dirname [info script]] clock_report.tcl]

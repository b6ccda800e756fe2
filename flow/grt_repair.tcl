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
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing

source [file join [file dirname [info script]] clock_report.tcl]

# DETAILED ROUTING
# One call of the detailed router from the global route to the router's own end. A second call from a routed
# database stops on pins that have lost their access points (DRT-1231), as R4's did from its first iteration's
# database, so the route is not split into calls. After each iteration the router writes its database to
# route_iterations/, so that a call stopped by the end of a session still shows how far it came.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

# The rails' via arrays are split before the router reads the grid (split_rail_vias.tcl); the cuts stay where they
# are. In a trial on R10's global route, a split and an unsplit run of the router on 6 threads each, side by side,
# both reached 20% of the first iteration after about 5 min 5 s; the split run reached 30% after 7 min 51 s, and the
# unsplit run had not reached it after 11 min 50 s, when the kernel stopped it for lack of memory. One trial, so the
# gain is a lead and not a measurement.
source [file join [file dirname [info script]] split_rail_vias.tcl]
split_rail_vias $::env(SPLIT_RAIL_VIA_CUTS)

set snapshots $::env(RESULTS_DIR)/route_iterations
file delete -force $snapshots
file mkdir $snapshots
detailed_route_debug -snapshot_dir $snapshots
set_debug_level DRT snapshot 1

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -or_seed $::env(OR_SEED) -droute_end_iter $::env(ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1]
if {[env_var_exists_and_non_empty REPAIR_PDN_VIA_LAYER]} {
  lappend route_args -repair_pdn_vias $::env(REPAIR_PDN_VIA_LAYER)
}
set route_log $::env(REPORTS_DIR)/5_2_route_router.log
tee -file $route_log [concat detailed_route $route_args]

# VIOLATIONS LEFT
set stream [open $route_log]
set counts [regexp -all -inline -line {Number of violations = ([0-9]+)} [read $stream]]
close $stream
if {![llength $counts]} {
  error "the router reported no violation count"
}
puts "Route: [lindex $counts end] violations left"
file delete -force $snapshots
write_db $::env(RESULTS_DIR)/5_2_route.odb

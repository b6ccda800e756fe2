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
# are. With the split, run R11's first iteration took 36 min 26 s and 7 h 3 min of CPU time on 12 threads, against
# 45 min 32 s and 8 h 52 min in run R10 on the same kind of machine without it, and the route ended at zero
# violations after nine iterations.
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
detailed_route {*}$route_args

# VIOLATIONS LEFT
# The database is written first. Run R11's call ended at zero violations and wrote its database, and then stopped
# with "invalid command name" after reading a copy of the router's output back through tee; the count now comes
# from the router itself.
write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "Route: [detailed_route_num_drvs] violations left"
file delete -force $snapshots

# DETAILED ROUTING PASS
# One call of the detailed router, from the global route or from the previous pass's database. The router keeps
# the wires that it finds and repairs around the violations that they leave, so a run that stops loses one pass.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_FROM) 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -or_seed $::env(OR_SEED) -droute_end_iter $::env(ROUTE_PASS_ITERATIONS) -drc_report_iter_step 5 -verbose 1]
if {[env_var_exists_and_non_empty REPAIR_PDN_VIA_LAYER]} {
  lappend route_args -repair_pdn_vias $::env(REPAIR_PDN_VIA_LAYER)
}
set route_log $::env(REPORTS_DIR)/5_route_pass.log
tee -file $route_log [concat detailed_route $route_args]

# VIOLATIONS LEFT
# The router's own count after its last iteration, since its report may hold fewer markers.
set stream [open $route_log]
set counts [regexp -all -inline -line {Number of violations = ([0-9]+)} [read $stream]]
close $stream
if {![llength $counts]} {
  error "the router reported no violation count"
}
set violations [lindex $counts end]
puts "Route pass: $violations violations left"

write_db $::env(RESULTS_DIR)/5_2_route_pass.odb
set stream [open $::env(RESULTS_DIR)/5_2_route_pass.count w]
puts $stream $violations
close $stream

# ROUTED ECO, INCREMENTAL ROUTE
# Opens the repaired database that eco.tcl or the B0 ECO wrote, without timing data, so that the router has the
# machine's memory (run R11's route took 38.4 GB on 12 threads), routes the nets without wires and writes
# 6_1_fill.odb of the round's variant, which the flow's final report and GDS steps then take.
source $::env(SCRIPTS_DIR)/util.tcl
set eco_dir $::env(ECO_RESULTS_DIR)
set eco_name [expr {[env_var_exists_and_non_empty ECO_NAME] ? $::env(ECO_NAME) : "eco"}]
# ECO_ROUTE_INPUT names the repaired database (the B0 ECO writes its own), with its SDC beside it, and
# ECO_FILL_PREFIX the names of the new filler, which must not meet names that the database keeps.
set route_input [expr {[env_var_exists_and_non_empty ECO_ROUTE_INPUT] ? $::env(ECO_ROUTE_INPUT) : "$eco_dir/7_1_eco_repaired.odb"}]
set fill_prefix [expr {[env_var_exists_and_non_empty ECO_FILL_PREFIX] ? $::env(ECO_FILL_PREFIX) : "FILLER_"}]
read_db $route_input
set_thread_count $::env(NUM_CORES)

# Every net that lost its wires must have global-route guides from the global route of those nets, or the router
# has nothing to follow (route_steps.tcl).
source [file join [file dirname [info script]] route_steps.tcl]

# RESTART
# The nets of pins without access points in an earlier attempt lose their wires, and keep their guides.
set ::route_restart_file $eco_dir/${eco_name}_route_restart_nets.txt
if {[file exists $::route_restart_file]} {
  set stream [open $::route_restart_file]
  set names [lsort -unique [split [string trim [read $stream]] "\n"]]
  close $stream
  puts "ECO route: restart, wires of [remove_net_wires $names] nets removed: [join $names]"
}
check_guides
release_routed_ndrs

# INCREMENTAL DETAILED ROUTE
# The router runs in steps on the repaired database. Its marker pass routes the nets without wires, and repair
# steps follow from the fourth row of its schedule, each visiting only the windows that hold violations. The first
# three rows are left out, because they take up every wire in a window. The route stops at zero violations, or once
# it is at or below the base route's count and has not improved for ECO_ROUTE_PATIENCE steps that the router did
# not skip.
# ECO_BASE_DRC is the base route's violation report, which bounds every round.
set base_drc [expr {[env_var_exists_and_non_empty ECO_BASE_DRC] ? $::env(ECO_BASE_DRC) : "$::env(REPORTS_DIR)/5_route_drc.rpt"}]
set stream [open $base_drc]
set violations_before [regexp -all {violation type:} [read $stream]]
close $stream
set route_args [list -single_step_dr -output_drc $::env(REPORTS_DIR)/${eco_name}_route_drc.rpt -or_seed $::env(OR_SEED) \
  -verbose 1]
set route_log $::env(REPORTS_DIR)/${eco_name}_route.log
set step_log $::env(REPORTS_DIR)/${eco_name}_route_step.log
file delete -force $route_log
router [concat detailed_route $route_args]
route_step $marker_pass
puts "ECO route: [detailed_route_num_drvs] violations after the marker pass, $violations_before in the base route"

set patience [expr {[env_var_exists_and_non_empty ECO_ROUTE_PATIENCE] ? $::env(ECO_ROUTE_PATIENCE) : 4}]
set best [detailed_route_num_drvs]
set stale 0
for {set row 3} {$row < [llength $schedule] && [detailed_route_num_drvs] > 0} {incr row} {
  set text [route_step [lindex $schedule $row]]
  set violations [detailed_route_num_drvs]
  if {[string match *DRT-0200* $text]} {
    continue
  }
  if {$violations < $best} {
    set best $violations
    set stale 0
  } elseif {[incr stale] >= $patience && $violations <= $violations_before} {
    break
  }
}
drt::step_end
restore_ndrs
set violations [detailed_route_num_drvs]
puts "ECO route: $violations violations, $violations_before in the base route"
if {$violations > $violations_before} {
  error "the ECO route left $violations violations, more than the base route's $violations_before"
}
if {![design_is_routed]} {
  error "the ECO route left nets unrouted"
}

# FILL AND SUPPLY
filler_placement -prefix $fill_prefix $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $eco_dir/6_1_fill.odb
file copy -force [file rootname $route_input].sdc $eco_dir/6_1_fill.sdc

# DETAILED ROUTING, CONTINUED
# Takes up an interrupted detailed route from the newest database in route_iterations/, or from ROUTE_CONTINUE_DB,
# and steps the router through the rest of its own schedule. The rip-up-all rows at the head of the schedule are
# skipped, because they would take up the wires that the database already holds.
source $::env(SCRIPTS_DIR)/load.tcl
set snapshots $::env(RESULTS_DIR)/route_iterations
file mkdir $snapshots

# STARTING DATABASE
if {[env_var_exists_and_non_empty ROUTE_CONTINUE_DB]} {
  set start_db [file normalize $::env(ROUTE_CONTINUE_DB)]
  if {![regexp {drt_iter([0-9]+)\.odb$} $start_db -> last_iteration]} {
    set last_iteration 2
  }
} else {
  set last_iteration -1
  foreach path [glob -nocomplain -directory $snapshots drt_iter*.odb] {
    if {[regexp {drt_iter([0-9]+)\.odb$} $path -> number] && $number > $last_iteration} {
      set last_iteration $number
      set start_db $path
    }
  }
  if {$last_iteration < 0} {
    error "no router database in $snapshots and ROUTE_CONTINUE_DB is not set"
  }
}
if {![file exists $start_db]} {
  error "$start_db does not exist"
}
puts "Route: continuing from $start_db after iteration $last_iteration"
read_db $start_db
set_thread_count $::env(NUM_CORES)

source [file join [file dirname [info script]] route_steps.tcl]

# NON-DEFAULT RULES
# The nets with wires lose their non-default rules for the router's sessions, as in the routed ECO's route
# (route_steps.tcl, release_routed_ndrs), and get them back before each database is written. Without this, run
# R19's continued route read the clock nets' pin shapes under the double spacing of their rule, and its marker pass
# found 8,733 violations where the stopped session had left 1,919.
release_routed_ndrs

# ROUTER SESSIONS
# The router writes its wires to the database only when a session ends, so a snapshot between steps ends the session
# and opens a new one in the same process, which keeps the router's pin access and violation markers and needs only
# the empty pass. A restart sets the repair back, because the step after it can leave more violations than the
# step before, where the same step in an unbroken session clears most of them. Snapshots are therefore taken every
# ROUTE_CONTINUE_SNAPSHOT_STEPS working steps, and by default only at the end.
set route_args [list -single_step_dr -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -or_seed $::env(OR_SEED) -verbose 1]
if {[env_var_exists_and_non_empty REPAIR_PDN_VIA_LAYER]} {
  lappend route_args -repair_pdn_vias $::env(REPAIR_PDN_VIA_LAYER)
}
set route_log $::env(REPORTS_DIR)/5_2_route_router.log
set step_log $::env(REPORTS_DIR)/5_2_route_step.log
file delete -force $route_log

# FIRST SESSION
router [concat detailed_route $route_args]
route_step $marker_pass
puts "Route: [detailed_route_num_drvs] violations after the marker pass"

# SEARCH AND REPAIR
# A step that the router skips (DRT-0200) changes nothing and does not count.
set last_row [expr {min($::env(ROUTE_END_ITERATION), [llength $schedule] - 1)}]
set patience [expr {[env_var_exists_and_non_empty ROUTE_CONTINUE_PATIENCE] ? $::env(ROUTE_CONTINUE_PATIENCE) : 8}]
set snapshot_steps [expr {[env_var_exists_and_non_empty ROUTE_CONTINUE_SNAPSHOT_STEPS] ? \
  $::env(ROUTE_CONTINUE_SNAPSHOT_STEPS) : 0}]
set best [detailed_route_num_drvs]
set stale 0
set working_steps 0
for {set row [expr {max($last_iteration + 1, 3)}]} {$row <= $last_row && [detailed_route_num_drvs] > 0} {incr row} {
  set text [route_step [lindex $schedule $row]]
  set violations [detailed_route_num_drvs]
  puts "Route: iteration $row, $violations violations"
  if {[string match *DRT-0200* $text]} {
    continue
  }
  if {$violations < $best} {
    set best $violations
    set stale 0
  } elseif {[incr stale] >= $patience} {
    puts "Route: no fall in violations for $patience steps"
    break
  }
  if {$violations == 0 || $row == $last_row} {
    break
  }
  if {$snapshot_steps > 0 && [incr working_steps] % $snapshot_steps == 0} {
    drt::step_end
    restore_ndrs
    write_db $snapshots/drt_iter$row.odb
    release_routed_ndrs
    router [concat detailed_route $route_args -no_pin_access]
    router [concat drt::step_dr $empty_pass]
  }
}
drt::step_end
restore_ndrs

# VIOLATIONS LEFT
puts "Route: [detailed_route_num_drvs] violations left"
if {![design_is_routed]} {
  error "the continued route left nets unrouted"
}
file delete -force $snapshots
write_db $::env(RESULTS_DIR)/5_2_route.odb

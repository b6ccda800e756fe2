# GLOBAL PLACEMENT CHECKS
# Runs in openroad with CHECK_DB, CHECK_SDC, CHECK_LIBS, CHECK_REPORTS and CHECK_DEF set.
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]

# MACROS
# Global placement keeps the macros fixed, so their position, orientation and grid vias must be those of
# the floorplan.
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![$inst isFixed]} {
    lappend faults "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "[$inst getName] is [$inst getOrient], not R0 or MY"
  }
}
if {[llength $faults]} {
  error "illegal macros:\n[join $faults \n]"
}

# SUPPLY
# The port and repair buffers of global placement join the grid's supply rules only at global_connect. Their
# rows are not legal yet, so the grid is checked as at the floorplan and each supply pin for its net.
global_connect
source [file join [file dirname [info script]] supply.tcl]
check_supply -floorplanning

# CONSTRAINTS
# The chains are stitched, so every scan input must be timed now.
set report [file join $::env(CHECK_REPORTS) 3_3_unconstrained.rpt]
check_setup -unconstrained_endpoints -verbose > $report
set unconstrained [string trim [exec cat $report]]
if {$unconstrained ne ""} {
  error "check_setup:\n$unconstrained"
}
puts "Global placement checks passed"

# DEF FOR THE FLOORPLAN CHECK
write_def $::env(CHECK_DEF)

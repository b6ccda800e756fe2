# ROUTE FIX
# The detailed route can end with a few violations that its repair rows no longer remove: run R19's continued route
# left 5 after eight steps without a fall, on two signal nets against a macro and the VSS grid. This step takes the
# wires off every signal net that the route's violation report names, keeps the nets' global-route guides, and
# writes the database for eco_route.tcl, which routes those nets again in a router session of its own. It starts
# from A0's database after the Vt steps, whose wires are the route stage's, and the flow's final report then runs
# on the result. Supply nets keep their shapes.
source $::env(SCRIPTS_DIR)/util.tcl
set fix_dir $::env(ECO_RESULTS_DIR)
file mkdir $fix_dir
read_db $::env(ROUTE_FIX_INPUT)
source [file join [file dirname [info script]] route_steps.tcl]

# NETS OF THE REPORT
# Each violation names its sources as "srcs: net:NAME inst:NAME ...". A report that holds violations but no signal
# net, or a line that does not parse, stops the step.
set stream [open $::env(ROUTE_FIX_DRC)]
set text [read $stream]
close $stream
set block [ord::get_db_block]
set count [regexp -all {violation type:} $text]
set names {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  foreach source [split [string trim $sources]] {
    if {![regexp {^(net|inst|obs|iterm|bterm|blockage|pin):(.+)$} $source -> kind name]} {
      error "route fix: source '$source' not understood in: $line"
    }
    if {$kind ne "net"} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route fix: the report names net $name, which the database does not hold"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend names $name
  }
}
set names [lsort -unique $names]
puts "Route fix: $count violations in the route's report, [llength $names] signal nets named: [join $names]"
if {$count > 0 && ![llength $names]} {
  error "route fix: the report's $count violations name no signal net"
}
puts "Route fix: wires of [remove_net_wires $names] nets removed"
check_guides

orfs_write_db $fix_dir/7_route_fix_cut.odb
file copy -force [file rootname $::env(ROUTE_FIX_INPUT)].sdc $fix_dir/7_route_fix_cut.sdc

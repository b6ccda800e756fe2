# ROUTED ECO, CONSTRAINTS
# Runs before eco.tcl in each round, in a session of its own, and writes eco_start.sdc into the round's results
# folder: the SDC that the round's repairs, its route and its final report read.
#
# The port budgets count from the register nearest the mean clock arrival (the specification's section on port
# timing), which the SDC picks when it is read. The final SDC that the flow writes names the register picked after
# the tree, and the tree's later changes and the route move its arrival: on run R13 the flow's SDC named lane 3's
# micro-TLB register ppn[22], while sign-off picked lane 0's decision_data[19] at SS and decision_data[85] at FF.
# So the specification's SDC is read here after the parasitics, as sign-off reads it. On R13's database, with
# sign-off's extraction, this read setup -0.74 ps and hold -15.53 ps (sign-off: -0.4 ps at SS, -15.5 ps at FF);
# the SDC read before the parasitics read +6.37 ps and -20.23 ps.
#
# The repairs run in a session of their own (eco.tcl), since in this one the first resizer move stopped the session
# with a segmentation fault in the global router's callback (grt::GlobalRouter::addDirtyNet from swapMaster,
# trials on R13's database), with the parasitics read again after the SDC as well.
source $::env(SCRIPTS_DIR)/load.tcl
if {[info exists ::env(ECO_SOURCE_DIR)] && $::env(ECO_SOURCE_DIR) ne ""} {
  set ::env(RESULTS_DIR) $::env(ECO_SOURCE_DIR)
}
set eco_dir $::env(ECO_RESULTS_DIR)
file mkdir $eco_dir
# The database is read through an empty SDC. load_design takes the path relative to the results folder.
close [open $eco_dir/eco_empty.sdc w]
load_design 6_final.odb [file join .. [file tail $eco_dir] eco_empty.sdc]
set_thread_count $::env(NUM_CORES)
source [file join [file dirname [info script]] eco_parasitics.tcl]

set ::clock_tree_built 1
read_sdc $::env(BACKSTAY_SDC)
# The scan_en bound of the tree stage (post_cts.tcl), which every later stage's SDC has carried.
set_max_delay 10000.0 -from [get_ports scan_en]
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks fabric]
set_propagated_clock [all_clocks]
foreach clock {core fabric} {
  foreach {key pin} [array get ::clock_arrival::chosen $clock,*] {
    puts "ECO port budgets of $clock count from [lindex [split $key ,] 1]"
  }
}
report_worst_slack -max
report_worst_slack -min
write_sdc -no_timestamp $eco_dir/eco_start.sdc
file delete $eco_dir/eco_empty.sdc

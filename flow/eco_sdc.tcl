# Port budgets count from the register nearest the mean clock arrival, which the SDC picks when it is read. The
# SDC that the flow carries from stage to stage keeps the register picked after the tree (on run R13 the register
# block's discard_events[2] for core), while sign-off picks one on the final layout at each corner (R13: lane 3's
# micro-TLB ppn[22] at SS, lane 0's decision_data[19] at TT and decision_data[85] at FF). So each round reads the
# SDC again here, after the parasitics, and its repairs, route and final report read the SDC written here. On R13's
# database this read hold -15.53 ps, against -12.92 ps in the flow's final report and -15.5 ps at sign-off.
#
# The repairs run in a session of their own (eco.tcl): in this one the first resizer move stopped the session with
# a segmentation fault in the global router's callback (grt::GlobalRouter::addDirtyNet, trials on R13's database).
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

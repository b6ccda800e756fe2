# ROUTED ECO, REPAIRS
# Runs on the final database of the base flow and writes 7_1_eco_repaired.odb of the eco variant: the repaired,
# legalized and globally routed database, whose touched nets have no wires. eco_route.tcl then routes them in a
# session of its own, without the timing data. The fixes follow the order of the reference document on timing ECO
# fixes (section on the recommended order): design rules with the clock nets first, then setup, then hold.
source $::env(SCRIPTS_DIR)/load.tcl
# ECO_SOURCE_DIR names the results folder whose final database and SPEF the round starts from: the base flow's for
# the first round, the round before's for the others. ECO_NAME prefixes the round's reports.
if {[info exists ::env(ECO_SOURCE_DIR)] && $::env(ECO_SOURCE_DIR) ne ""} {
  set ::env(RESULTS_DIR) $::env(ECO_SOURCE_DIR)
}
set ::eco_name [expr {[info exists ::env(ECO_NAME)] && $::env(ECO_NAME) ne "" ? $::env(ECO_NAME) : "eco"}]
set eco_dir $::env(ECO_RESULTS_DIR)
file mkdir $eco_dir
# The SDC is the one that eco_sdc.tcl wrote for this round (see there). load_design takes its path relative to the
# results folder.
load_design 6_final.odb [file join .. [file tail $eco_dir] eco_start.sdc]
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
# The stock stages bar these cells each in their own script; a session of the flow's own must do it too. Without
# it, the first try on run R11 placed 1,164 LVT delay cells (HB4xp67_ASAP7_75t_L) as hold buffers.
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] eco_clock.tcl]

# PARASITICS (eco_parasitics.tcl)
remove_fillers
source [file join [file dirname [info script]] eco_parasitics.tcl]

proc eco_report {title} {
  puts "ECO $title"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  eco_clock_report
}
eco_report "before"

# NET SIGNATURES
# A net whose pins change or move is rerouted from scratch. Its signature is the list of its pins and their places.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set signatures_before [net_signatures]
set block [ord::get_db_block]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# DESIGN RULES, CLOCK NETS FIRST
# Clock leaf nets whose register pins are over the slew target, and leaf nets whose port registers are clocked too
# early, each get a further buffer level (eco_clock.tcl). Both are read from the SPEF before any change.
# repair_clock_nets is not run: it buffers only the wire from the clock port, which is the designed trunk.
eco_clock_nets $::env(ECO_CLOCK_SLEW_TARGET) $::env(ECO_PORT_SKEW_TARGET) $::env(ECO_CLOCK_CLUSTER)

# DESIGN RULES, DATA NETS
# The design repair sizes the drivers of the nets over the slew limit, but it judges buffering on its estimate of
# the net, which run R11's scan-enable nets (routed round the macro strip) beat by 60 ps: it found 4 of their 44
# pins. Such pins get a buffer near them first, from the SPEF's slews.
eco_split_slow_loads $::env(ECO_SLEW_MARGIN) $::env(ECO_CLOCK_CLUSTER)
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose

# FIRST HOLD CELL
# On the second round's result, the session's first resizer move (a resize or a pin swap in the setup repair)
# stopped it with a segmentation fault in the global router's callback (grt::GlobalRouter::addDirtyNet), also with
# every guide cleared or the parasitics source set to placement. After one insert_buffer the same repair ran
# (trials on run R13's database), so the worst register input that misses hold gets its RVT delay cell that way,
# where its setup slack allows. Without one, the session goes on, and a crash in the repairs stops the stage.
# A search leaves the path objects of the one before stale, so the candidates are read out first.
set candidates [lmap path [find_timing_paths -path_delay min -sort_by_slack -to [all_registers -data_pins] \
  -group_path_count 20 -endpoint_path_count 1 -slack_max [expr {$::env(ECO_HOLD_MARGIN) - 0.001}]] {
  list [get_property $path endpoint] [get_property $path slack]
}]
set first_hold ""
foreach candidate $candidates {
  lassign $candidate end_pin hold_slack
  set setup_paths [find_timing_paths -path_delay max -to $end_pin]
  if {[llength $setup_paths] && [get_property [lindex $setup_paths 0] slack] > $::env(ECO_SETUP_MARGIN) + 40.0} {
    set first_hold $end_pin
    puts [format "ECO first hold cell: %s at %.2f ps" [get_full_name $end_pin] $hold_slack]
    break
  }
}
if {$first_hold ne ""} {
  set first_cell [get_lib_cells */HB1xp67_ASAP7_75t_R]
  unset_dont_use $first_cell
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $first_hold -buffer_name eco_${::eco_name}_first_hold \
    -net_name eco_${::eco_name}_first_hold_net
  set_dont_use $first_cell
} else {
  puts "ECO first hold cell: none, no register input misses hold with setup slack to spare"
}

# SETUP
# Without pin swaps: the third round's first try stopped with a segmentation fault in a pin swap
# (SwapPinsMove, in the global router's callback on the pin's disconnection).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose

# HOLD
# Hold buffers are RVT buffers and delay cells, as in the tree stage. The hold repair keeps the setup margin too
# (without it, it may spend it). An error of the repair stops the stage once the cell lists are restored.
set fast_buffers [get_lib_cells {*/BUF*_ASAP7_75t_L */BUF*_ASAP7_75t_SL}]
set delay_cells [get_lib_cells */HB*_ASAP7_75t_R]
set_dont_use $fast_buffers
unset_dont_use $delay_cells
set cells_before [llength [$block getInsts]]
set failed [catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
  -verbose} message]
unset_dont_use $fast_buffers
set_dont_use $delay_cells
if {$failed} {
  error "hold repair stopped: $message"
}
puts "ECO hold: [expr {[llength [$block getInsts]] - $cells_before}] cells added by the hold repair"

# LEGALIZATION
# Cells that the repairs left as they were are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] &&
      [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
# A net whose pins changed or moved loses its wires, and a global route of those nets alone gives the router its
# guides. The global router's incremental mode does not serve here: with the new buffers in place, the setup repair
# stopped in it (GRT-0703, a pin that no route segment reaches, trial on run R11), since a session on the routed
# database has no global routes of its own.
set signatures_after [net_signatures]
set touched {}
dict for {name pins} $signatures_after {
  if {![dict exists $signatures_before $name] || [dict get $signatures_before $name] ne $pins} {
    lappend touched $name
  }
}
proc destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
puts "ECO touched nets: [llength $touched], wires removed: [destroy_wires $touched]"
# Their old guides go too, so that check_guides below sees only what this global route wrote. The other nets keep
# theirs. A try of the third round on run R13's result cleared every net's guides, and its route's first repair row
# then removed 110 of the marker pass's 4,007 violations (R13's removed 4,163 of 4,308), most of those left being
# M1 and M2 spacing (run R14).
foreach name $touched {
  set net [$block findNet $name]
  $net clearGuides
  grt::add_net_to_route $net
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] grt_layers.tcl]
# The global route sees only these nets, not the wires of the others, so its congestion report shows only their
# demand; the router's repair rows do not follow guides.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_${::eco_name}.rpt -verbose
source [file join [file dirname [info script]] route_steps.tcl]
check_guides
eco_report "after repair, placement estimates on touched nets"

orfs_write_db $eco_dir/7_1_eco_repaired.odb
# The constraints are eco_sdc.tcl's: the slew split sets a design-wide transition limit for its report only.
file copy -force $eco_dir/eco_start.sdc $eco_dir/7_1_eco_repaired.sdc

# ROUTED ECO
# Runs on the final database of the base flow and writes 6_1_fill.odb of the eco variant, which the flow's final
# report and GDS steps then take. The fixes follow the reference note on timing ECO order: design rules with the
# clock nets first, then setup, then hold, then an incremental detailed route of what changed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
set eco_dir $::env(ECO_RESULTS_DIR)
file mkdir $eco_dir

# PARASITICS
# The final report extracts one SPEF from the platform's rules, and each corner reads it.
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

proc eco_report {title} {
  puts "ECO $title"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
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

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] grt_layers.tcl]
global_route -start_incremental

# DESIGN RULES, CLOCK NETS FIRST
repair_clock_nets
repair_design -slew_margin 10 -cap_margin 10 -verbose

# SETUP
repair_timing -setup -setup_margin 0 -verbose

# HOLD
# Hold buffers are RVT buffers and delay cells, as in the tree stage.
set fast_buffers [get_lib_cells {*/BUF*_ASAP7_75t_L */BUF*_ASAP7_75t_SL}]
set delay_cells [get_lib_cells */HB*_ASAP7_75t_R]
set_dont_use $fast_buffers
unset_dont_use $delay_cells
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose} message]} {
  puts "Hold repair stopped: $message"
}
unset_dont_use $fast_buffers
set_dont_use $delay_cells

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
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# TOUCHED NETS
# Global routing has already dropped the wires of the nets that it rerouted. Any other net whose pins changed or
# moved loses its wires here.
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
eco_report "after repair, global-route parasitics on touched nets"

# INCREMENTAL DETAILED ROUTE
# The router can stop with DRT-1231 on a pin without an access point on a net that the ECO did not touch. Its
# error names no pin, so the router's output goes to a file, the nets of the pins named there lose their wires,
# and the route runs again.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
set route_log $::env(REPORTS_DIR)/eco_route.log
for {set attempt 0} {$attempt < 4} {incr attempt} {
  if {![catch {tee -file $route_log [concat detailed_route $route_args]} message]} {
    break
  }
  puts "Detailed route stopped: $message"
  set stream [open $route_log]
  set names {}
  foreach line [split [read $stream] "\n"] {
    if {![string match *DRT-1231* $line]} {
      continue
    }
    foreach word [regexp -all -inline {[^\s,'"()]+/[^\s,'"().]+} $line] {
      set slash [string last / $word]
      set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        continue
      }
      set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend names [[$iterm getNet] getName]
      }
    }
  }
  close $stream
  if {![llength $names]} {
    error "detailed route failed and its output names no pin of a DRT-1231: $message"
  }
  puts "Rerouting the nets of the pins named: [destroy_wires [lsort -unique $names]] wires removed"
}
if {$attempt == 4} {
  error "detailed route failed four times"
}

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $eco_dir/6_1_fill.odb
write_sdc -no_timestamp $eco_dir/6_1_fill.sdc

# DATABASE
if {[info exists ::env(MEASURE_DEF)]} {
  foreach lef $::env(MEASURE_LEFS) { read_lef $lef }
  read_def $::env(MEASURE_DEF)
} else {
  read_db $::env(MEASURE_DB)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# AREAS AND VT
set core [$block getCoreArea]
set die [$block getDieArea]
puts "MEASURE core_width [expr {[$core dx] / $dbu}]"
puts "MEASURE core_height [expr {[$core dy] / $dbu}]"
puts "MEASURE die_width [expr {[$die dx] / $dbu}]"
puts "MEASURE die_height [expr {[$die dy] / $dbu}]"

set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    puts "MEASURE macro [string map {\\ ""} [$inst getName]]"
    continue
  }
  # Tap, filler and decap cells carry no logic, so they count neither in the area nor in the Vt share.
  if {![regexp {^CORE(_TIEHIGH|_TIELOW)?$} [$master getType]]} continue
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt_cells }
}
puts "MEASURE cell_area $cell_area"
puts "MEASURE macro_area $macro_area"
puts "MEASURE cells $cells"
puts "MEASURE slvt_cells $slvt_cells"
if {[info exists ::env(MEASURE_AREA_ONLY)]} exit

# HOLD BUFFERS
# The repair names every buffer it inserts for hold "hold<n>", and the flow's mending after it
# "hold_mend_<round>_<n>". A chain of them is followed to its loads, and each buffer of the chain is counted
# against the macro that the chain feeds.
proc chain_macros {inst} {
  set macros {}
  set todo [list $inst]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        if {[[$load_inst getMaster] isBlock]} {
          lappend macros [$load_inst getName]
        } elseif {[regexp {^hold(_mend_[0-9]+_)?[0-9]+$} [$load_inst getName]]} {
          lappend todo $load_inst
        }
      }
    }
  }
  return [lsort -unique $macros]
}

set hold_buffers 0
foreach inst [$block getInsts] {
  if {![regexp {^hold(_mend_[0-9]+_)?[0-9]+$} [$inst getName]]} continue
  incr hold_buffers
  puts "MEASURE hold_type [[$inst getMaster] getName]"
  set macros [chain_macros $inst]
  puts "MEASURE hold_sram [expr {[llength $macros] ? [string map {\\ ""} [lindex $macros 0]] : "registers"}]"
}
puts "MEASURE hold_buffers $hold_buffers"

# CLOCK TREE
# Without a tree the clock port drives registers or clock gates directly.
set loads 0
set tree 1
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  incr loads
  if {![regexp {^(BUF|CLKBUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} { set tree 0 }
}
if {!$loads} { error "core_clk drives nothing" }
if {!$tree} {
  puts "MEASURE clock_tree none"
  exit
}
puts "MEASURE clock_tree built"

# TIMING IN MODE FUNC
if {![llength $::env(MEASURE_LIBS)]} { error "no Liberty files given" }
foreach lib $::env(MEASURE_LIBS) { read_liberty $lib }
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(MEASURE_SPEF)]} {
  read_spef $::env(MEASURE_SPEF)
} else {
  estimate_parasitics -placement
}
# The mode's constraints pick their reference register by its propagated arrival, so they are read after the
# parasitics and told that the tree is built.
set clock_tree_built 1
source $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]

# read_spef leaves the timing graph unbuilt, and a pin property read before it exists crashes OpenSTA (signal
# 11 in Graph::pinVertices on the final database), so a timing report builds it first.
report_worst_slack -max

foreach clock [all_clocks] {
  puts "MEASURE period [get_name $clock] [get_property $clock period]"
}

# PORT REGISTERS
# A port register captures a clocked path from an input port or launches a path to an output port. The reset
# pins reach their synchronizers only through set_max_delay, and those paths do not count.
set port_pins {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000000 \
               -endpoint_path_count 1] {
  if {[$end is_check] && ![$end is_path_delay]} {
    dict set port_pins [get_full_name [get_property $end endpoint_clock_pin]] 1
  }
}

set timed_outputs {}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
  if {[$end is_output_delay]} { lappend timed_outputs [$end pin] }
}
if {![llength $timed_outputs]} { error "no output port is timed" }
foreach pin [get_fanin -to $timed_outputs -startpoints_only -flat] {
  dict set port_pins [get_full_name $pin] 1
}

# CLOCK ARRIVAL AT THE REGISTERS
# Clock gates and macros are no sinks of the tree. A register's arrival is taken midway between its early and
# late rising edge, which holds only for rising-edge flops, so any other sequential cell stops the measure.
foreach pin [get_pins -hierarchical */CLK] {
  set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  set name [string map {\\ ""} [get_full_name $pin]]
  if {![regexp {^(DFFH|SDFH)} [$master getName]]} { error "$name is on [$master getName], not a rising-edge flop" }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    puts "MEASURE sink none - - $name"
  } else {
    puts "MEASURE sink [get_name $clocks] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $name"
  }
  if {[dict exists $port_pins [get_full_name $pin]]} {
    puts "MEASURE port_register $name"
  }
}

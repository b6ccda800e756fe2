source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(B0_START)
read_sdc $::env(B0_START_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
source $::env(B0_PATCH)

# Worst slack and total negative slack at each corner, in ps
proc timing_report {title} {
  foreach scene [sta::scenes] {
    puts [format "B0 ECO timing, %s, %s: setup %.2f (total %.2f), hold %.2f (total %.2f)" $title $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
}

set block [ord::get_db_block]
set results $::env(B0_RESULTS_DIR)
file mkdir $results

# START STATE
# Every instance's master, place and orientation, to count the disturbance at the end.
set start_state {}
foreach inst [$block getInsts] {
  dict set start_state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Filler is any cell of the flow's fill list.
proc is_filler {inst} {
  set master [[$inst getMaster] getName]
  foreach pattern $::env(FILL_CELLS) {
    if {[string match $pattern $master]} { return 1 }
  }
  return 0
}

# CONNECTION EDITS
# Every net that an edit touches loses its wires before the incremental route.
set touched {}
proc attach {iterm net} {
  global touched
  if {[$iterm getNet] ne "NULL"} {
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}
# A buffer or a hold delay cell, which the flow puts on the scan paths and behind ports.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
# The database keeps the brackets of hierarchical names escaped.
proc db_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "B0 ECO: instance $name is not in the database"
  }
  return $inst
}
proc find_iterm {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "B0 ECO: $name has no pin $pin"
  }
  return $iterm
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc loads_of {net} {
  return [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
}


# NEW NETS AND CELLS
# A B0 cell keeps its synthesized name behind the prefix b0_, and a new register keeps its name.
proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [db_name "b0_$name"]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [db_name "b0_$name"]]
  }
  return $net
}

set new_cells {}
set new_cell_names {}
proc create_cell {name master} {
  global new_cells new_cell_names
  set block [ord::get_db_block]
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master eq "NULL"} {
    error "B0 ECO: no master $master"
  }
  set inst [odb::dbInst_create $block $cell_master [db_name $name]]
  if {$inst eq "NULL"} {
    error "B0 ECO: could not create $name"
  }
  lappend new_cells $inst
  lappend new_cell_names [$inst getName]
  return $inst
}

# REFERENCES
# The patch names an existing net by the pin that drives it, a port, a constant or a new net.
set tie_count 0
proc reference_net {reference} {
  global tie_count
  set block [ord::get_db_block]
  set kind [lindex $reference 0]
  switch -- $kind {
    new {
      return [new_net [lindex $reference 1]]
    }
    port {
      set bterm [$block findBTerm [lindex $reference 1]]
      if {$bterm eq "NULL"} { error "B0 ECO: no port [lindex $reference 1]" }
      set net [$bterm getNet]
      # A port's own input buffer, and any hold cells in front of it, stay its only load.
      set loads [loads_of $net]
      while {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set net [[driver_of_inst [[lindex $loads 0] getInst]] getNet]
        set loads [loads_of $net]
      }
      return $net
    }
    pin {
      set net [[find_iterm [lindex $reference 1] [lindex $reference 2]] getNet]
      if {$net eq "NULL"} { error "B0 ECO: [lindex $reference 1]/[lindex $reference 2] drives no net" }
      return $net
    }
    pins {
      foreach {name pin} [lrange $reference 1 end] {
        set inst [$block findInst [db_name $name]]
        if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
          return [[$inst findITerm $pin] getNet]
        }
      }
      error "B0 ECO: none of [lrange $reference 1 end] is in the database"
    }
    const {
      incr tie_count
      set value [expr {[lindex $reference 1] ? "HI" : "LO"}]
      set tie [create_cell "b0_tie_$tie_count" TIE${value}x1_ASAP7_75t_L]
      set net [new_net "tie_$tie_count"]
      [$tie findITerm [expr {$value eq "HI" ? "H" : "L"}]] connect $net
      return $net
    }
  }
  error "B0 ECO: unknown reference $reference"
}
proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "B0 ECO: [$inst getName] has no output"
}

# NEW REGISTERS
# A0 swaps every flop for its scan twin, so a new register is created as SDFH at once.
foreach flop $patch_flops {
  lassign $flop name master output_net data same_clock
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> size flavour]} {
    error "B0 ECO: register $name maps to $master, which has no scan twin here"
  }
  set inst [create_cell $name SDFHx${size}_ASAP7_75t_$flavour]
  attach [$inst findITerm QN] [new_net $output_net]
}

set old_drivers {}

# CUT NETS LET GO OF THEIR A0 DRIVERS
# Each A0 driver moves to a net of its own, from which the new logic may still take the old function, and
# the cut net waits for its new driver or its new source.
set cut_nets {}
foreach substitution $patch_substitutions {
  lassign $substitution name pin source
  set iterm [find_iterm $name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "B0 ECO: $name/$pin drives no net"
  }
  attach $iterm [new_net "was_$name"]
  lappend old_drivers [$iterm getInst]
  lappend cut_nets [list $net $source]
}

# NEW GATES
foreach cell $patch_cells {
  lassign $cell name master terminal output_net connections
  set inst [create_cell "b0_$name" $master]
  attach [$inst findITerm $terminal] [new_net $output_net]
}
foreach cell $patch_cells {
  lassign $cell name master terminal output_net connections
  set inst [find_inst "b0_$name"]
  foreach connection $connections {
    attach [$inst findITerm [lindex $connection 0]] [reference_net [lrange $connection 1 end]]
  }
}
foreach flop $patch_flops {
  lassign $flop name master output_net data same_clock
  attach [[find_inst $name] findITerm D] [reference_net $data]
}

# NETS THAT TAKE THE B0 FUNCTION
# A new driver takes a cut net over, or an existing net with the B0 function takes over its loads.
proc merge_net {from to} {
  global touched
  foreach iterm [$from getITerms] {
    $iterm disconnect
    $iterm connect $to
  }
  foreach bterm [$from getBTerms] {
    $bterm disconnect
    $bterm connect $to
  }
  dict set touched [$to getName] 1
  dict unset touched [$from getName]
  odb::dbNet_destroy $from
}
foreach cut $cut_nets {
  lassign $cut net source
  set source_net [reference_net $source]
  if {[lindex $source 0] eq "new"} {
    merge_net $source_net $net
  } else {
    merge_net $net $source_net
  }
}
foreach rewire $patch_rewires {
  set source_net [reference_net [lindex $rewire end]]
  if {[lindex $rewire 0] eq "port"} {
    set bterm [$block findBTerm [lindex $rewire 1]]
    dict set touched [[$bterm getNet] getName] 1
    $bterm disconnect
    $bterm connect $source_net
    dict set touched [$source_net getName] 1
  } else {
    attach [find_iterm [lindex $rewire 1] [lindex $rewire 2]] $source_net
  }
}

# DEAD GATES
# A gate whose outputs drive nothing goes, and so, in turn, do the gates that fed only it. Registers,
# macros and clock gates stay.
set removed {}
set queue [lmap inst $old_drivers {$inst getName}]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [driver_of $net] ne ""} {
    lappend queue [[[driver_of $net] getInst] getName]
  }
}
while {[llength $queue]} {
  set inst [$block findInst [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$inst eq "NULL"} continue
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDFH|DFF|ICG|fakeram|TAP|FILLER|DECAP)} $master] || [[$inst getMaster] isBlock]} continue
  set live 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [loads_of $net]] || [llength [$net getBTerms]])} {
      set live 1
    }
  }
  if {$live || !$outputs} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] 1
    if {[$iterm isInputSignal] && [driver_of $net] ne ""} {
      lappend inputs [[[driver_of $net] getInst] getName]
    }
  }
  if {[lsearch -exact $new_cell_names [$inst getName]] < 0} {
    lappend removed [$inst getName]
  }
  odb::dbInst_destroy $inst
  lappend queue {*}$inputs
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
set created [llength $new_cells]
set new_cells [lmap name $new_cell_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set inst
}]
puts "B0 ECO: $created cells created, [expr {$created - [llength $new_cells]}] of them unused, [llength $removed] A0 cells removed"

# TARGET PLACES
# A new cell is aimed at the mean place of the existing cells on its nets, and new cells that meet only new
# cells follow in later rounds. The aim is not pulled into a bank channel. A0 placed each bank's arbiter and
# the root of its write-data fan-out well away from the channel (bank 0 at about x = 175 to 210 um, its channel
# at 69 to 86 um), so logic held in the channel adds that distance twice to the path from the lanes to the
# SRAM write data.
proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set targets {}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_cells {
    set x_sum 0
    set y_sum 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $targets [$neighbour getName]]} {
          lassign [dict get $targets [$neighbour getName]] x y
        } elseif {[lsearch -exact $new_cells $neighbour] < 0} {
          lassign [center_of $neighbour] x y
        } else {
          continue
        }
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
        incr count
      }
    }
    if {$count} {
      dict set targets [$inst getName] [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $targets [$inst getName]]} {
    error "B0 ECO: [$inst getName] has no placed neighbour"
  }
}

set fillers_removed 0

# LEGALIZATION
# Each new cell takes the free stretch of a row nearest to its aim, on the site grid and in the row's
# orientation, so no other cell moves. Filler counts as free, and only the filler under a new cell is taken
# out. The detailed placer is not
# used here because it found no site for any cell once the rest of the die was locked.
proc legalize_new {} {
  global start_state targets fillers_removed new_cell_names
  set block [ord::get_db_block]

  # Rows by their lower edge, and the cells and filler in each
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] \
      [expr {[$box yMax] - [$box yMin]}]]
  }
  set row_height [lindex [lindex [dict get $rows [lindex [dict keys $rows] 0]] 0] 4]
  set movable {}
  set used {}
  set fill {}
  foreach inst [$block getInsts] {
    set filler [is_filler $inst]
    if {![dict exists $start_state [$inst getName]] && !$filler} {
      lappend movable $inst
      continue
    }
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      if {$filler} {
        dict lappend fill $y [list [$inst getName] [$box xMin] [$box xMax]]
      } else {
        dict lappend used $y [list [$box xMin] [$box xMax]]
      }
    }
  }

  # Free stretches of each row
  set stretches {}
  dict for {y pieces} $rows {
    set intervals {}
    if {[dict exists $used $y]} { set intervals [lsort -integer -index 0 [dict get $used $y]] }
    set free {}
    foreach piece $pieces {
      lassign $piece x_min x_max orient site height
      set start $x_min
      foreach interval $intervals {
        lassign $interval left right
        if {$right <= $x_min || $left >= $x_max} continue
        if {$left > $start} { lappend free [list $start $left $orient $site $x_min] }
        set start [expr {max($start, $right)}]
      }
      if {$start < $x_max} { lappend free [list $start $x_max $orient $site $x_min] }
    }
    dict set stretches $y $free
  }
  set row_ys [dict keys $stretches]

  # Cells are placed in the order of their creation, registers first, so that a later cell (a hold delay cell)
  # never takes the place of one whose clock leaf and chain position were chosen by its place.
  set order {}
  foreach name $new_cell_names { dict set order $name [dict size $order] }
  foreach inst $movable {
    if {![dict exists $order [$inst getName]]} { error "B0 ECO: [$inst getName] is new but was not made by the ECO" }
  }
  foreach inst [lsort -command [list apply {{order a b} {expr {[dict get $order [$a getName]] - [dict get $order [$b getName]]}}} $order] $movable] {
    if {[dict exists $targets [$inst getName]]} {
      lassign [dict get $targets [$inst getName]] x y
    } else {
      lassign [center_of $inst] x y
    }
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row_y [lsort -command [list apply {{y a b} {expr {abs($a - $y) - abs($b - $y)}}} [expr {$y - $row_height / 2}]] $row_ys] {
      set row_cost [expr {abs($row_y + $row_height / 2 - $y)}]
      if {$best ne "" && $row_cost >= [lindex $best 0]} break
      set index 0
      foreach stretch [dict get $stretches $row_y] {
        lassign $stretch left right orient site origin
        set place [expr {min(max($x - $width / 2, $left), $right - $width)}]
        set place [expr {$origin + int(floor(double($place - $origin) / $site)) * $site}]
        if {$place < $left} {
          set place [expr {$place + $site}]
        }
        if {$place >= $left && $place + $width <= $right} {
          set cost [expr {abs($place + $width / 2 - $x) + $row_cost}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row_y $index $place $orient]
          }
        }
        incr index
      }
    }
    if {$best eq ""} {
      error "B0 ECO: no free site left for [$inst getName]"
    }
    lassign $best cost row_y index place orient

    # The location is the origin of the master, so a flipped row needs the box put back on the row.
    $inst setOrient $orient
    $inst setLocation $place $row_y
    set box [$inst getBBox]
    $inst setLocation [expr {2 * $place - [$box xMin]}] [expr {2 * $row_y - [$box yMin]}]
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    if {[dict exists $fill $row_y]} {
      foreach item [dict get $fill $row_y] {
        lassign $item name left right
        if {$left < [$box xMax] && $right > [$box xMin]} {
          set filler [$block findInst $name]
          if {$filler ne "NULL"} {
            odb::dbInst_destroy $filler
            incr fillers_removed
          }
        }
      }
    }
    set free [dict get $stretches $row_y]
    lassign [lindex $free $index] left right orient site origin
    set pieces {}
    if {$place > $left} { lappend pieces [list $left $place $orient $site $origin] }
    if {$place + $width < $right} { lappend pieces [list [expr {$place + $width}] $right $orient $site $origin] }
    dict set stretches $row_y [lreplace $free $index $index {*}$pieces]
  }
  return [llength $movable]
}
puts "B0 ECO: [legalize_new] new cells placed"
foreach flop $patch_flops {
  set inst [find_inst [lindex $flop 0]]
  lassign [$inst getLocation] x y
  lassign [dict get $targets [$inst getName]] aim_x aim_y
  puts [format "B0 ECO: %s at %.2f %.2f um, aimed at %.2f %.2f um" [lindex $flop 0] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    [expr {$aim_x / 1000.0}] [expr {$aim_y / 1000.0}]]
}
check_placement -verbose

# CLOCK LEAVES
# A new register joins the nearest leaf net of the existing tree that clocks A0 registers on its own B0
# clock net, so it is never behind a clock gate that it did not have in B0. The tree's cells stay as they are.
set leaf_sets {}
foreach flop $patch_flops {
  lassign $flop name master output_net data same_clock
  set key [lindex $same_clock 0]/[llength $same_clock]
  if {![dict exists $leaf_sets $key]} {
    set leaves {}
    foreach other $same_clock {
      set other_inst [$block findInst [db_name $other]]
      if {$other_inst eq "NULL"} continue
      set net [[$other_inst findITerm CLK] getNet]
      if {$net ne "NULL"} { dict set leaves [$net getName] 1 }
    }
    dict set leaf_sets $key [lsort [dict keys $leaves]]
  }
  set inst [find_inst $name]
  lassign [center_of $inst] x y
  set best ""
  foreach leaf [dict get $leaf_sets $key] {
    set driver [driver_of [$block findNet $leaf]]
    if {$driver eq ""} continue
    if {![regexp {^(BUF|CLKBUF|ICG)} [[[$driver getInst] getMaster] getName]]} continue
    lassign [center_of [$driver getInst]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  if {$best eq ""} {
    error "B0 ECO: no clock leaf for $name"
  }
  attach [$inst findITerm CLK] [$block findNet [lindex $best 1]]
  puts [format "B0 ECO: %s on clock leaf %s, driver %.1f um away" $name [lindex $best 1] [expr {[lindex $best 0] / 1000.0}]]
}

# SCAN CHAINS
# The chains are traced from scan_in through the SI pins, passing the buffers and hold delay cells on the way. A new
# register goes into the chain of the nearest register on its clock that is not a synchronizer first stage,
# straight after it, and takes that register's scan enable.
proc next_in_chain {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set next {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port $bterm $current] }
      }
      foreach iterm [loads_of $current] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $iterm $current] }
        if {[is_buffer [$iterm getInst]]} {
          lappend next [[driver_of_inst [$iterm getInst]] getNet]
        }
      }
    }
    set nets $next
  }
  return ""
}
proc trace_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set cells {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    while {1} {
      set step [next_in_chain $net]
      if {$step eq ""} {
        error "B0 ECO: scan chain $index breaks after [llength $cells] registers"
      }
      if {[lindex $step 0] eq "port"} break
      set inst [[lindex $step 1] getInst]
      lappend cells [$inst getName]
      set net [[$inst findITerm QN] getNet]
    }
    lappend chains $cells
  }
  return $chains
}
set chains_before [trace_chains]
set chain_of {}
foreach chain $chains_before index [lsearch -all $chains_before *] {
  foreach cell $chain { dict set chain_of $cell $index }
}
puts "B0 ECO: A0 scan chains [lmap chain $chains_before {llength $chain}]"

foreach flop $patch_flops {
  lassign $flop name master output_net data same_clock
  set inst [find_inst $name]
  set leaf [[$inst findITerm CLK] getNet]
  lassign [center_of $inst] x y
  set best ""
  foreach other $same_clock {
    set other [db_name $other]
    if {[string match *stage_first* $other] || ![dict exists $chain_of $other]} continue
    set other_inst [$block findInst $other]
    set step [next_in_chain [[$other_inst findITerm QN] getNet]]
    if {[lindex $step 0] ne "flop"} continue
    lassign [center_of $other_inst] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $other_inst $step]
    }
  }
  if {$best eq ""} {
    error "B0 ECO: no scan register near $name"
  }
  lassign $best distance previous step
  set next_si [lindex $step 1]
  attach [$inst findITerm SI] [lindex $step 2]
  attach $next_si [[$inst findITerm QN] getNet]
  attach [$inst findITerm SE] [[$previous findITerm SE] getNet]
  dict set chain_of $name [dict get $chain_of [$previous getName]]
  puts [format "B0 ECO: %s stitched after %s in chain %d" $name [$previous getName] [dict get $chain_of $name]]
}
set chains_after [trace_chains]
set added_to_chains [expr {[tcl::mathop::+ {*}[lmap chain $chains_after {llength $chain}]] - [tcl::mathop::+ {*}[lmap chain $chains_before {llength $chain}]]}]
if {$added_to_chains != [llength $patch_flops]} {
  error "B0 ECO: the chains grew by $added_to_chains registers for [llength $patch_flops] new ones"
}
puts "B0 ECO: B0 scan chains [lmap chain $chains_after {llength $chain}]"

set report {}
foreach chain $chains_after index [lsearch -all $chains_after *] {
  set domain [expr {$index == [llength $chains_after] - 1 ? "fabric" : "core"}]
  lappend report [format {    {"index": %d, "domain": "%s", "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "length": %d,
     "cells": [%s]}} $index $domain $index $index [llength $chain] [join [lmap cell $chain {format {"%s"} [string map {\\ ""} $cell]}] ", "]]
}
set first_stages [llength [lsearch -all [concat {*}$chains_after] *stage_first*]]
set stream [open [file join $results scan_chains.json] w]
puts $stream "\{\n  \"scan_enable\": \"scan_en\",\n  \"inverts_per_flop\": true,\n  \"first_stages\": $first_stages,"
puts $stream "  \"chains\": \[\n[join $report ",\n"]\n  \]\n\}"
close $stream

# TIMING REPAIR OF THE PATCH
# A new gate takes the smallest drive of its kind, not below the synthesized one, that carries its load at no more
# than 4 fF for each unit of drive (INV and BUF up to x8, other kinds up to x4). The load is the input capacitance
# of the pins on its net (slow-corner Liberty) and 0.15 fF for each um of the net's span. The new logic reaches
# lane and bank registers across the die, and the synthesized sizes assume short wires. The first version took
# the strongest drive for every net over 10 um, and on run R12's database its INVx8s, at 4.4 fF of input each
# against 0.6 fF for INVx1, slowed the A0 gates in front of them (an AND4x1 at 94 ps into 4.9 fF). The sizing
# runs three times, since a load may itself be resized. The resizer is not used here: with the A0 cells
# dont_touch its buffering stops on the first A0 load (RSZ-3006), and without that it works on every A0 endpoint.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center_of [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} { return 0 }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set pin_caps {}
proc pin_cap {iterm} {
  global pin_caps
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![dict exists $pin_caps $key]} {
    set cap 0.0
    set pins [get_lib_pins -quiet */$key]
    if {[llength $pins]} { set cap [get_property [lindex $pins 0] capacitance] }
    dict set pin_caps $key $cap
  }
  return [dict get $pin_caps $key]
}
proc net_load {net} {
  set load [expr {[net_span $net] / 1000.0 * 0.15}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set load [expr {$load + [pin_cap $iterm]}] }
  }
  return $load
}
set synthesized_size {}
set resized_new {}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $new_cells {
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z0-9]+)x([0-9]+)(f?)_(ASAP7_75t_\w+)$} $master -> kind size fast flavour] || [string match SDF* $kind]} continue
    if {![dict exists $synthesized_size [$inst getName]]} { dict set synthesized_size [$inst getName] $size }
    set floor [dict get $synthesized_size [$inst getName]]
    set output [driver_of_inst $inst]
    if {[$output getNet] eq "NULL"} continue
    set load [net_load [$output getNet]]
    set sizes [expr {$kind in {INV BUF} ? {1 2 3 4 5 6 8} : {1 2 3 4}}]
    set chosen ""
    foreach candidate $sizes {
      if {$candidate < $floor} continue
      if {[[ord::get_db] findMaster ${kind}x${candidate}${fast}_$flavour] eq "NULL"} continue
      set chosen $candidate
      if {$load <= 4.0 * $candidate} break
    }
    if {$chosen ne "" && $chosen != $size} {
      $inst swapMaster [[ord::get_db] findMaster ${kind}x${chosen}${fast}_$flavour]
    }
    if {$chosen ne "" && $chosen != $floor} { dict set resized_new [$inst getName] 1 } else { dict unset resized_new [$inst getName] }
  }
}
set resized_new [dict size $resized_new]
puts "B0 ECO: $resized_new new gates given another drive than synthesized"
puts "B0 ECO: [legalize_new] new cells placed again after the repair"
check_placement -verbose
global_connect

# PARASITICS
# A0's extracted parasitics on every net that the ECO left as it was, placement estimates on the touched nets:
# the estimates are made for every net first, and a copy of A0's SPEF without the touched nets then replaces them
# on the rest. The touched nets include every net whose pins changed, so no A0 network stands on a changed net.
set script_dir [file dirname [info script]]
proc load_parasitics {} {
  global touched results script_dir
  set touched_file [file join $results touched_nets.txt]
  set stream [open $touched_file w]
  puts $stream [join [lsort [dict keys $touched]] "\n"]
  close $stream
  set missing_file [file join $results touched_nets_missing.txt]
  exec python3 [file join $script_dir spef_without_nets.py] --spef $::env(B0_START_SPEF) \
    --nets $touched_file --out [file join $results a0_untouched.spef] --missing $missing_file >@ stdout
  # A touched net that still has A0's wires must have been found and left out, or its name was misread.
  set stream [open $missing_file]
  foreach name [split [string trim [read $stream]] "\n"] {
    set net [[ord::get_db_block] findNet $name]
    if {$name ne "" && $net ne "NULL" && [$net getWire] ne "NULL"} {
      error "B0 ECO: the touched net $name has A0 wires but no parasitics in A0's SPEF"
    }
  }
  close $stream
  estimate_parasitics -placement
  # Coupling capacitors of A0's SPEF that name a removed net or cell draw a warning each (STA-1650, STA-1648).
  suppress_message STA 1650
  suppress_message STA 1648
  foreach scene [sta::scenes] {
    read_spef -corner $scene [file join $results a0_untouched.spef]
  }
  unsuppress_message STA 1650
  unsuppress_message STA 1648
  file delete [file join $results a0_untouched.spef]
}
load_parasitics

# TIMING OF THE PATCH
# The paths through the new cells are reported by themselves, the worst in full.
timing_report "A0 extraction and placement estimates on touched nets"
set pins [lmap iterm [concat {*}[lmap inst $new_cells {$inst getITerms}]] {
  if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
  sta::find_pin [$iterm getName]
}]
report_checks -through $pins -path_delay max -group_path_count 5 -format end
report_checks -through $pins -path_delay min -group_path_count 5 -format end
report_checks -through $pins -path_delay max -fields {slew capacitance fanout} -digits 1

# TIMING REPAIR OF THE NEW PATHS
# The resizer is not used for setup here. With every A0 cell dont_touch and only sizing and Vt moves allowed, its
# first pass on run R12's database took the worst slack from -11.18 to -102.94 ps before any move, as it estimated
# nets again that the SPEF had given, and it ended at -85.03 ps. Setup through the new cells rests on the sizing by
# load above and is judged on the routed database.

# Hold: an endpoint whose shortest path passes a new cell and misses the hold margin at either corner gets an RVT
# delay cell in front of it, chosen by the shortfall, as long as its setup slack stays above the setup margin.
# The flow's hold repair is not used, since it works on every A0 endpoint as well.
# Up to four rounds, each judged on fresh parasitics. The cells are new cells and count in the disturbance.
proc new_output_pins {} {
  global new_cells
  return [lmap iterm [concat {*}[lmap inst $new_cells {$inst getITerms}]] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    sta::find_pin [$iterm getName]
  }]
}
proc path_slack {pin kind} {
  set paths [find_timing_paths -to $pin -path_delay $kind -group_path_count 1]
  if {![llength $paths]} { return 1e9 }
  return [expr {[get_property [lindex $paths 0] slack] * 1.0}]
}
# Endpoints that the ECO changed without a new cell on their path: the new registers' D and SI pins (a scan path
# from an A0 register, a D pin fed by an A0 net), and the registers on the clock leaves that took a new register.
# The last are judged at the A0 stage's margin.
set new_set {}
foreach inst $new_cells { dict set new_set [$inst getName] 1 }
set register_ends {}
set leaf_ends {}
foreach flop $patch_flops {
  set inst [find_inst [lindex $flop 0]]
  foreach pin {D SI} { lappend register_ends [sta::find_pin [[$inst findITerm $pin] getName]] }
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    set other [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || [dict exists $new_set [$other getName]]} continue
    foreach pin {D SI} {
      if {[$other findITerm $pin] ne "NULL"} { lappend leaf_ends [sta::find_pin [[$other findITerm $pin] getName]] }
    }
  }
}
set leaf_ends [lsort -unique $leaf_ends]
set repaired {}
set hold_cells 0
# B0_HOLD_MARGIN is wider than the A0 stage's, since the new nets are judged on placement estimates.
set hold_margin $::env(B0_HOLD_MARGIN)
for {set round 0} {$round < 4} {incr round} {
  # A search leaves the path objects of the one before stale, and so does an edit, so every figure is read at once.
  set misses {}
  set seen {}
  set searches [list [list $hold_margin -through [new_output_pins]] [list $hold_margin -to $register_ends]]
  if {[llength $leaf_ends]} { lappend searches [list $::env(ECO_HOLD_MARGIN) -to $leaf_ends] }
  foreach search $searches {
    lassign $search margin kind pins
    foreach end [find_timing_paths $kind $pins -path_delay min -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $margin] {
      set pin [get_property $end endpoint]
      set pin_name [get_full_name $pin]
      set shortfall [expr {$margin - [get_property $end slack]}]
      if {$shortfall <= 0 || [dict exists $seen $pin_name]} continue
      dict set seen $pin_name 1
      lappend misses [list $pin $pin_name $shortfall]
    }
  }
  set misses [lmap miss $misses {
    lassign $miss pin pin_name shortfall
    list $pin $pin_name $shortfall [path_slack $pin max] [sta::sta_to_db_pin $pin]
  }]
  set inserted 0
  foreach miss $misses {
    lassign $miss pin pin_name shortfall setup iterm
    set cell [expr {$shortfall > 30 ? "HB4xp67" : $shortfall > 20 ? "HB3xp67" : $shortfall > 10 ? "HB2xp67" : "HB1xp67"}]
    # The cell's delay at the slow corner is about three times its delay at the fast one, and at least 40 ps. Setup
    # at every repaired endpoint is judged again after the round.
    if {$setup < $::env(ECO_SETUP_MARGIN) + max(40.0, 3 * $shortfall)} {
      puts [format "B0 ECO hold: %s short by %.2f ps, left as it is: setup slack %.2f ps" $pin_name $shortfall $setup]
      continue
    }
    set old_net [$iterm getNet]
    # The cell is made and wired in the database, as the patch's cells are (insert_buffer stopped the session
    # with a segmentation fault here), and aimed at the endpoint's cell.
    incr hold_cells
    set inst [create_cell b0_hold_$hold_cells ${cell}_ASAP7_75t_R]
    set net [new_net hold_net_$hold_cells]
    attach $iterm $net
    attach [$inst findITerm Y] $net
    attach [$inst findITerm A] $old_net
    dict set targets [$inst getName] [center_of [$iterm getInst]]
    puts [format "B0 ECO hold: %s short by %.2f ps, setup slack %.2f ps: %s" $pin_name $shortfall $setup $cell]
    dict set repaired $pin_name $pin
    incr inserted
  }
  if {!$inserted} break
  puts "B0 ECO: [legalize_new] new cells placed again after hold round $round"
  global_connect
  load_parasitics
  dict for {pin_name pin} $repaired {
    set setup [path_slack $pin max]
    if {$setup < $::env(ECO_SETUP_MARGIN)} {
      error [format "B0 ECO: a hold delay cell left %s at %.2f ps of setup" $pin_name $setup]
    }
  }
}
puts "B0 ECO: $hold_cells hold delay cells"
check_placement -verbose
timing_report "after the repair of the new paths"
report_checks -through [new_output_pins] -path_delay max -group_path_count 5 -format end
report_checks -through [new_output_pins] -path_delay min -group_path_count 5 -format end

# GLOBAL ROUTE OF THE TOUCHED NETS
# Every touched net loses its wires and its old guides, and a global route of those nets alone gives the router
# its guides, as in the routed ECO of A0 (eco.tcl). The global router's incremental mode is not used: a session
# on the routed database has no global routes of its own.
set wires_removed 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires_removed
  }
  $net clearGuides
  grt::add_net_to_route $net
}
puts "B0 ECO: [dict size $touched] nets touched, $wires_removed wires removed"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join $::env(B0_FLOW_SCRIPTS) grt_layers.tcl]
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_b0.rpt -verbose
source [file join $::env(B0_FLOW_SCRIPTS) route_steps.tcl]
check_guides

# DISTURBANCE
# Cells added, moved and removed against the A0 database. Filler is not counted: only the filler under the new
# cells was taken out here, and the route session fills the gaps again after the route.
set added 0
set moved 0
set resized 0
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start_state $name]} {
    if {![is_filler $inst]} { incr added }
    continue
  }
  lassign [dict get $start_state $name] master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr moved }
  if {$master ne [[$inst getMaster] getName]} { incr resized }
}
set removed_cells 0
set fill_masters {}
foreach pattern $::env(FILL_CELLS) {
  lappend fill_masters $pattern
}
dict for {name state} $start_state {
  if {[dict exists $present $name]} continue
  set filler 0
  foreach pattern $fill_masters {
    if {[string match $pattern [lindex $state 0]]} { set filler 1 }
  }
  if {!$filler} { incr removed_cells }
}
set disturbance [expr {$added + $moved}]
puts "B0 ECO: cells added $added, moved $moved, removed $removed_cells, resized $resized"
puts "B0 ECO: filler taken out $fillers_removed"
puts "B0 ECO: disturbance (added plus moved) $disturbance, with removed cells [expr {$disturbance + $removed_cells}], limit 400"

if {$disturbance + $removed_cells > 400} {
  error "B0 ECO: the disturbance is over 400"
}

# The incremental detailed route runs in a session of its own (flow/eco_route.tcl), as in the routed ECO of A0,
# so that the router has the machine's memory. It reads this database and writes 6_1_fill.odb of the b0 variant.
orfs_write_db $results/7_b0_repaired.odb
write_sdc -no_timestamp $results/7_b0_repaired.sdc

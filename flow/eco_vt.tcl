# VT SWAP
# Runs on a routed database and writes 6_1_fill.odb of the ECO_RESULTS_DIR variant. With ECO_VT_GOAL = setup,
# combinational cells on the worst setup paths go to a faster flavor of the same footprint; with hold, cells on
# the worst hold paths go to a slower one where the paths have setup to spare. The reference document on timing
# ECO fixes names both (sections on setup fixes and on hold fixing), and the setup step runs first. The flavors'
# LEFs differ only in their implant layers, so no wire changes and the extracted parasitics stay valid.
source $::env(SCRIPTS_DIR)/load.tcl
set ::env(RESULTS_DIR) $::env(ECO_SOURCE_DIR)
set out_dir $::env(ECO_RESULTS_DIR)
file mkdir $out_dir
# A swap keeps every wire, so a step that starts from the step before it reads that step's database with the
# extraction of the database that both start from.
set input [expr {[info exists ::env(ECO_VT_INPUT)] ? $::env(ECO_VT_INPUT) : "6_final"}]
set spef [expr {[info exists ::env(ECO_VT_SPEF)] ? $::env(ECO_VT_SPEF) : "$::env(ECO_SOURCE_DIR)/6_final.spef"}]
load_design $input.odb $input.sdc
set_thread_count $::env(NUM_CORES)
foreach scene [sta::scenes] {
  read_spef -corner $scene $spef
}
set_propagated_clock [all_clocks]

set hold_margin $::env(ECO_VT_HOLD_MARGIN)
set setup_margin $::env(ECO_VT_SETUP_MARGIN)
set flavors {SL L R}

# The goal's delay, margin and flavor step, and the other delay that guards each swap
set goal $::env(ECO_VT_GOAL)
if {$goal eq "hold"} {
  set fix_delay min
  set fix_margin $hold_margin
  set guard_delay max
  set guard_margin $setup_margin
  set flavor_step 1
} elseif {$goal eq "setup"} {
  set fix_delay max
  set fix_margin $setup_margin
  set guard_delay min
  set guard_margin $hold_margin
  set flavor_step -1
} else {
  error "ECO VT: goal $goal is not hold or setup"
}

# Registers and latches keep their flavor: a swap there moves every path that they start.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# The neighbouring flavor's cell in the goal's direction, or "" where there is none or it is barred.
proc vt_neighbour {lib_cell_name} {
  global flavors flavor_step
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $lib_cell_name -> stem flavor]} {
    return ""
  }
  set index [expr {[lsearch -exact $flavors $flavor] + $flavor_step}]
  if {$index < 0 || $index >= [llength $flavors]} {
    return ""
  }
  set name $stem[lindex $flavors $index]
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells] == 0} {
    return ""
  }
  return $name
}

# The worst slack of the given delay at a cell's outputs
proc vt_cell_slack {inst delay} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_$delay]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Combinational data cells of a path, between its start and its end point, as a dict of name to the cell's delay on
# the path. A path's points begin at its startpoint (a port or a register's clock pin), so no clock tree cell is
# among them. The setup goal leaves the hold delay cells alone.
proc vt_path_cells {path} {
  global registers goal
  set cells [dict create]
  set arrival ""
  foreach point [get_property $path points] {
    set previous $arrival
    set arrival [get_property $point arrival]
    set pin [get_property $point pin]
    if {$previous eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    set hold_cell [expr {[string match HB* $master] || [string match hold* $name]}]
    if {[dict exists $registers $name] || [string match ICG* $master] || ($goal eq "setup" && $hold_cell)} {
      continue
    }
    dict set cells $name [expr {$arrival - $previous}]
  }
  return $cells
}

# Endpoints below a margin for the given delay, as a dict of name to slack, worst first.
proc vt_endpoints {delay margin} {
  set endpoints [dict create]
  foreach path [find_timing_paths -path_delay $delay -sort_by_slack -slack_max $margin -group_path_count 100000 \
    -endpoint_path_count 1] {
    dict set endpoints [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $endpoints
}

# worst_slack -max read -666 ps after some swaps on the flow's example design (gcd), whose worst path still read +316 ps in
# report_checks, so the worst slacks come from path searches too.
proc vt_worst {delay} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc vt_drv_count {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# A swap changes the cell's input capacitance (a slower flavor has less, a faster one more), which moves its
# driver's other loads, so a swap is undone when any endpoint below the margin loses slack or a new one falls below it.
proc vt_worse {before after target} {
  dict for {name slack} $after {
    if {$name eq $target} {
      continue
    }
    if {![dict exists $before $name] || $slack < [dict get $before $name] - 0.01} {
      return $name
    }
  }
  return ""
}

set setup_start [vt_worst max]
set hold_start [vt_worst min]
set drv_start [vt_drv_count]
set fix_start [vt_worst $fix_delay]
set guard_start [vt_worst $guard_delay]
puts "ECO VT $goal before: setup $setup_start ps, hold $hold_start ps, $drv_start slew and capacitance violations"
set swaps 0
set undone 0
set unfixed {}
set tried [dict create]
# A swap undone for what it did outside its target is not tried again for any other target.
set refused [dict create]

# SLVT cells stay within the specification's share (28% of cells), so a setup swap to SLVT stops at the share.
set cell_count [llength [get_cells *]]
set slvt_count [llength [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL" *]]
set slvt_limit [expr {int(0.28 * $cell_count)}]
set step_limit $::env(ECO_VT_STEPS)
set below [vt_endpoints $fix_delay $fix_margin]
for {set step 0} {$step < $step_limit} {incr step} {
  set target ""
  dict for {name slack} $below {
    if {[lsearch -exact $unfixed $name] < 0} {
      set target $name
      break
    }
  }
  if {$target eq ""} {
    break
  }
  # An endpoint is a register pin or an output port.
  set endpoint [get_pins -quiet $target]
  if {[llength $endpoint] == 0} {
    set endpoint [get_ports $target]
  }
  set path [find_timing_paths -path_delay $fix_delay -to $endpoint -endpoint_path_count 1 -group_path_count 1]
  set fix_before [dict get $below $target]

  # Candidates: cells with a neighbouring flavor, not yet tried for this endpoint, with guard slack to spare. The
  # hold goal takes the most setup slack first, the setup goal the longest delay on the path first.
  set candidates {}
  dict for {name delay} [vt_path_cells [lindex $path 0]] {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    if {[dict exists $tried $target,$name,$master] || [dict exists $refused $name,$master]} {
      continue
    }
    set other [vt_neighbour [get_property $inst ref_name]]
    if {$other eq "" || ([string match *_SL $other] && $slvt_count >= $slvt_limit)} {
      continue
    }
    set slack [vt_cell_slack $inst $guard_delay]
    if {$slack < $guard_margin} {
      continue
    }
    lappend candidates [list $name $other $slack $delay]
  }
  if {[llength $candidates] == 0} {
    puts "ECO VT: no cell left to swap for $target ($goal [format %.2f $fix_before] ps)"
    lappend unfixed $target
    continue
  }
  set order [expr {$goal eq "hold" ? 2 : 3}]
  set candidate [lindex [lsort -real -decreasing -index $order $candidates] 0]
  lassign $candidate name other slack
  set inst [get_cells $name]
  set old [get_property $inst ref_name]
  dict set tried $target,$name,$old 1

  # Swap, and undo on lost guard slack, lost goal slack elsewhere or a new slew or capacitance violation
  set guard_before [vt_worst $guard_delay]
  set drv_before [vt_drv_count]
  replace_cell $inst [lindex [get_lib_cells */$other] 0]
  set cell_after [vt_cell_slack $inst $guard_delay]
  set after [vt_endpoints $fix_delay $fix_margin]
  set reason ""
  if {$cell_after < $guard_margin} {
    set reason "$guard_delay slack at the cell [format %.2f $cell_after] ps"
  } elseif {[vt_worst $guard_delay] < min($guard_before, $guard_margin)} {
    set reason "design $guard_delay slack [format %.2f [vt_worst $guard_delay]] ps"
  } elseif {[vt_drv_count] > $drv_before} {
    set reason "slew or capacitance"
  } elseif {[set worse [vt_worse $below $after $target]] ne ""} {
    set reason "$goal at $worse"
  } elseif {[dict exists $after $target] && [dict get $after $target] < $fix_before + 0.01} {
    set reason "no gain at $target"
  }
  if {$reason ne ""} {
    replace_cell $inst [lindex [get_lib_cells */$old] 0]
    incr undone
    if {![string match "no gain*" $reason]} {
      dict set refused $name,$old 1
    }
    puts "ECO VT: undone $name $old -> $other ($reason)"
    continue
  }
  incr swaps
  if {[string match *_SL $other]} {
    incr slvt_count
  } elseif {[string match *_SL $old]} {
    incr slvt_count -1
  }
  set fix_after [expr {[dict exists $after $target] ? [format %.2f [dict get $after $target]] : "over $fix_margin"}]
  puts "ECO VT: $name $old -> $other for $target, $goal [format %.2f $fix_before] -> $fix_after ps,\
    $guard_delay slack at the cell [format %.2f $slack] -> [format %.2f $cell_after] ps"
  set below $after
}
if {$step >= $step_limit} {
  puts "ECO VT: stopped after $step_limit steps"
}

set setup_end [vt_worst max]
set hold_end [vt_worst min]
set fix_end [vt_worst $fix_delay]
set guard_end [vt_worst $guard_delay]
puts "ECO VT $goal after: setup $setup_end ps, hold $hold_end ps, $swaps cells swapped, $undone swaps undone"
report_check_types -max_slew -max_capacitance -violators
set below [vt_endpoints $fix_delay $fix_margin]
puts "ECO VT: [dict size $below] endpoints below the $goal margin of $fix_margin ps, [llength $unfixed] with no cell left"
set count 0
dict for {name slack} $below {
  if {[incr count] > 20} {
    break
  }
  puts "  $name [format %.2f $slack] ps"
}

write_db $out_dir/6_1_fill.odb
file copy -force $::env(ECO_SOURCE_DIR)/$input.sdc $out_dir/6_1_fill.sdc

# Endpoints left below the margin go to sign-off as they are. A result worse than the start stops the flow. Each kept
# swap may cost an endpoint other than its target up to 0.01 ps, so the goal's worst slack may end that much lower
# for each swap where its endpoint had no cell left.
puts "ECO VT: SLVT cells $slvt_count of $cell_count"
if {$fix_end < $fix_start - 0.01 * $swaps || $guard_end < min($guard_start, 0) || [vt_drv_count] > $drv_start} {
  error "ECO VT: the result is worse than its start"
}

# CLOCK GATE CLONES
# A gate over a wide register drives a tree two or three levels deep, and its enable, launched from a leaf,
# loses that depth. Each gate is split into clones of at most CLOCK_GATE_SINKS registers, grouped by place,
# so that every gated tree is one level deep and the gate sits beside its registers.
proc split_by_place {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [$sink getAvgXY] $axis] $sink]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_place [lrange $sorted $half end] $limit]]
}

proc place_at_centre {inst sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $sinks]
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
set gate_sinks $::env(CLOCK_GATE_SINKS)
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set clone_count 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] <= $gate_sinks} {
    continue
  }

  set groups [split_by_place $sinks $gate_sinks]
  place_at_centre $gate [lindex $groups 0]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$gate getName]_clone_$index"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$clone findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_clone_$index"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    place_at_centre $clone $group
    incr clone_count
  }
}
global_connect
puts "Clock gates: [llength $gates], clones added: $clone_count, at most $gate_sinks registers a gate"

# TEST ENABLE OF THE GATES
# The clones join their original gate's SE net, so one scan_en leaf would drive gates spread over the die (129 SE
# pins on one BUFx10 in run R3). The SE pins of all gates are regrouped by place, 16 to a buffer among them, and
# the group buffers hang on the scan_en port. Design repair after the tree buffers the port net down to them.
set scan_en_net [[$block findBTerm scan_en] getNet]
set se_pins {}
set old_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm SE]
    dict set old_nets [[$iterm getNet] getName] [$iterm getNet]
    lappend se_pins $iterm
  }
}
set group_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set index 0
foreach group [split_by_place $se_pins $gate_sinks] {
  set buffer [odb::dbInst_create $block $group_master scan_en_gates_$index]
  set net [odb::dbNet_create $block scan_en_gates_net_$index]
  [$buffer findITerm A] connect $scan_en_net
  [$buffer findITerm Y] connect $net
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $net
  }
  place_at_centre $buffer $group
  incr index
}

# Buffers of the old SE nets that now drive nothing are removed, up to the port.
set removed 0
set pending [dict values $old_nets]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set inst [$driver getInst]
  set input_net [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input_net ne "NULL"} {
    lappend pending $input_net
  }
}
global_connect
puts "Clock gate test enables: [llength $se_pins] pins in $index groups, $removed idle scan_en buffers removed"

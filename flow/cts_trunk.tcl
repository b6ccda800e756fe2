source [file join [file dirname [info script]] slices.tcl]

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 and above, so the builder and the
# repair that follows estimate it as M5.
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] clock_gates.tcl]

# CLOCK NETS AND SINKS
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set tree_master BUFx16f_ASAP7_75t_L

# The SRAM clock pins are taken off the tree builder's net and join the tree after it is built.
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm disconnect
  }
}
set register_pins [$clock_net getITerms]
foreach iterm $register_pins {
  $iterm disconnect
}

# TREE LEVEL
# The trunk and the tree run in the north band just above the macro strip, where every branch point has rows.
set macro_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, double([[$inst getBBox] yMax]) / [$block getDbUnitsPerMicron])}]
  }
}
set tree_y [expr {$macro_top + 2.16}]

# The nearest site to the east of x where a cell of this width overlaps no tap or other fixed cell
proc free_site {x y_min y_max width site} {
  set block [ord::get_db_block]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER} || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set box [$inst getBBox]
      if {[$box yMin] < $y_max && [$box yMax] > $y_min} {
        lappend fixed [$box xMin] [$box xMax]
      }
    }
  }
  for {set step 0} {$step < 100} {incr step} {
    set clear 1
    foreach {x1 x2} $fixed {
      if {$x < $x2 && $x + $width > $x1} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $x
    }
    incr x $site
  }
  error "no free site near x = $x"
}

# Tree buffers are fixed on the row grid, so that neither the tree builder nor legalization moves a branch point.
proc tree_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y * $dbu && $y * $dbu < [$box yMax] && [$box xMin] <= $x * $dbu && $x * $dbu < [$box xMax]} {
      set site [[$row getSite] getWidth]
      set width [[$inst getMaster] getWidth]
      set origin_x [expr {[$box xMin] + round(($x * $dbu - $width / 2.0 - [$box xMin]) / $site) * $site}]
      set origin_x [free_site $origin_x [$box yMin] [$box yMax] $width $site]
      $inst setOrient [$row getOrient]
      $inst setLocation $origin_x [$box yMin]
      $inst setPlacementStatus FIRM
      return $output
    }
  }
  error "no row at y = $y um for $name"
}

# TRUNK
# Untapped from the west edge to the die centre. Three repeaters give segments of about 77 um. They sit four
# rows above the tree, because two of them fall on the same x as a tap and a lane buffer.
lassign [core_box] core_x1 core_y1 core_x2 core_y2
lassign [centre_slice] centre_west centre_east
set centre_x [expr {($centre_west + $centre_east) / 2.0}]
set trunk_net $clock_net
foreach i {0 1 2} {
  set x [expr {$core_x1 + 1.0 + $i * ($centre_x - $core_x1) / 3.0}]
  set trunk_net [tree_buffer clock_trunk_$i $tree_master $x [expr {$tree_y + 1.08}] $trunk_net]
}

# SINKS BY LANE
# The hub, the crossbar and the bank logic put most of the clock sinks in lanes 1 and 2, and one tap with 1,000
# direct sinks or more gets a tree a level deeper than the rest, which the builder then matches everywhere. So
# each lane gets a tap for about 400 direct sinks (at least two), at the median of an equal share of its sinks
# along the die, and its lane buffer drives all of them.
set dbu [$block getDbUnitsPerMicron]
set tap_sinks 400
set lane_pins {0 {} 1 {} 2 {} 3 {}}
foreach iterm $register_pins {
  set pin_x [expr {double([lindex [$iterm getAvgXY] 1]) / $dbu}]
  if {$pin_x < $centre_x} {
    set lane [expr {$pin_x < [lindex [lane_slice 1] 0] ? 0 : 1}]
  } else {
    set lane [expr {$pin_x < [lindex [lane_slice 3] 0] ? 2 : 3}]
  }
  dict lappend lane_pins $lane [list $pin_x $iterm]
}

# BINARY TREE
# Level 1 sits at the midpoints of the lane pairs and level 2 at the lane centres, so every branch from the
# centre to a lane buffer has the same length.
set root_net [tree_buffer clock_root $tree_master $centre_x $tree_y $trunk_net]
foreach side {0 1} {
  set pair_x [lindex [lane_slice [expr {$side * 2}]] 1]
  set pair_net [tree_buffer clock_pair_$side $tree_master $pair_x $tree_y $root_net]
  foreach lane [list [expr {$side * 2}] [expr {$side * 2 + 1}]] {
    lassign [lane_slice $lane] west east
    set lane_x [expr {($west + $east) / 2.0}]
    set lane_net [tree_buffer clock_lane_$lane $tree_master $lane_x $tree_y $pair_net]

    # TAPS
    set pins [lsort -real -index 0 [dict get $lane_pins $lane]]
    set count [expr {min([llength $pins], max(2, round([llength $pins] / double($tap_sinks))))}]
    for {set tap 0} {$tap < $count} {incr tap} {
      set group [lrange $pins [expr {$tap * [llength $pins] / $count}] [expr {($tap + 1) * [llength $pins] / $count - 1}]]
      set x [lindex $group [expr {[llength $group] / 2}] 0]
      set tap_net [tree_buffer clock_tap_${lane}_$tap $tree_master $x $tree_y $lane_net]
      foreach pin $group {
        [lindex $pin 1] connect $tap_net
      }
      puts [format "clock_tap_%d_%d at x = %.1f um: %d sinks" $lane $tap $x [llength $group]]
    }
  }
}

# WIDE SPACING ON THE TRUNK AND TREE
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {M6 M7} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {double([$layer getWidth]) / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net [$block getNets] {
  if {[regexp {^(core_clk|clock_(trunk|root|pair|lane)\S*)$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# NETS LEFT TO THE TREE BUILDER
# The builder skips the nets of the binary tree. Otherwise it buffers each level again and pads the lighter taps
# with delay buffers, about 230 ps in all (trial T1). It still builds and balances the trees below the taps.
set tree_nets {}
foreach net [$block getNets] {
  if {[regexp {^clock_(root|pair_\d|lane_\d)_out$} [$net getName]]} {
    lappend tree_nets [$net getName]
  }
}
set_cts_config -skip_nets $tree_nets

# CLOCK GATE SIZE
# An ICGx1 drives its gated net slowly, and the balancer matches every free register to that arrival.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

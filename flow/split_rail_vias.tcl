# RAIL VIA SPLIT
# The grid generator joins each row's M1 and M2 rails with one via array as long as the rail: 12,553 cuts across a
# full row of this core. This script replaces every such array of more than SPLIT_RAIL_VIA_CUTS cuts in one row by
# arrays of at most that many cuts, with every cut at the same place, so that the layout is unchanged and only the
# number of cuts that one via object holds shrinks. It checks that the cuts before and after are the same set and
# stops the flow when they are not.
proc split_rail_vias {max_cuts} {
  set block [ord::get_db_block]
  set split 0
  set made 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "split_rail_vias: no net $net_name" }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getBlockVia]
        if {$via eq "NULL" || ![$via hasParams]} continue
        set params [$via getViaParams]
        set cols [$params getNumCutCols]
        if {[$params getNumCutRows] != 1 || $cols <= $max_cuts} continue
        if {[[$params getCutLayer] getName] ne "V1"} continue
        # cut centres before, in design coordinates
        lassign [$sbox getViaXY] x y
        set before [split_rail_vias_cuts $via $x $y]
        if {[llength $before] != $cols} { error "split_rail_vias: [$via getName] has [llength $before] cuts, not $cols" }
        set step [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
        set type [$sbox getWireShapeType]
        set after {}
        set first 0
        while {$first < $cols} {
          set count [expr {min($max_cuts, $cols - $first)}]
          set piece [split_rail_vias_def $block $via $params $count]
          # the centre of cuts first .. first+count-1, measured from the centre of the whole array
          set shift [expr {($first + ($count - 1) / 2.0 - ($cols - 1) / 2.0) * $step}]
          if {$shift != round($shift)} { error "split_rail_vias: [$via getName] splits off the grid" }
          set px [expr {$x + round($shift)}]
          odb::dbSBox_create $swire $piece $px $y $type
          lappend after {*}[split_rail_vias_cuts $piece $px $y]
          incr made
          incr first $count
        }
        if {[lsort $before] ne [lsort $after]} { error "split_rail_vias: the cuts of [$via getName] at $x $y moved" }
        odb::dbSBox_destroy $sbox
        incr split
      }
    }
  }
  puts "Rail vias: $split arrays of more than $max_cuts cuts split into $made"
  return $split
}

# The cut centres of a via placed at x y, as a list of "x y" strings.
proc split_rail_vias_cuts {via x y} {
  set cuts {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} continue
    lappend cuts [format "%d %d" [expr {$x + ([$box xMin] + [$box xMax]) / 2}] [expr {$y + ([$box yMin] + [$box yMax]) / 2}]]
  }
  return $cuts
}

# A via like the given one with count cut columns, made once per count.
proc split_rail_vias_def {block via params count} {
  set name "[$via getName]_split$count"
  set piece [$block findVia $name]
  if {$piece ne "NULL"} { return $piece }
  set piece [odb::dbVia_create $block $name]
  set rule [$via getViaGenerateRule]
  if {$rule ne "NULL"} { $piece setViaGenerateRule $rule }
  $params setNumCutCols $count
  $piece setViaParams $params
  return $piece
}

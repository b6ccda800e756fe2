# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the tree's mean arrival, so the SDC is read again now. ORFS has dropped SDC_FILE
# by this stage, hence a variable of our own.
set ::clock_tree_built 1
read_sdc $::env(BACKSTAY_SDC)

# scan_en changes only between shift and capture, and the sign-off modes hold it constant. Its input delay
# now counts from a tree of about 850 ps, which no core period meets, so the flow bounds it by one shift period.
set_max_delay 10000.0 -from [get_ports scan_en]
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks fabric]
estimate_parasitics -placement

# DESIGN REPAIR
# The clock-gate clones of the tree stage join their original gate's test-enable net, so a leaf of the scan_en
# tree that fed one gate now feeds up to a hundred spread over the die. The flow runs no design repair after
# placement (SKIP_INCREMENTAL_REPAIR), and run R2's sign-off found 924 pins over the slew limit at the slow
# corner, the worst of them clock-gate SE pins at 0.853 ns. The repair buffers those nets again, with a margin
# for the routed wire that placement estimates leave out.
repair_design -slew_margin 20 -cap_margin 20 -verbose
estimate_parasitics -placement

# SRAM CLOCKS
# Each SRAM clock pin joins the ungated clock buffer near it whose output arrives about 50 ps before the
# registers that feed the macro. That covers the macros' hold time without buffer chains on their inputs, and
# the SRAM inputs have setup slack to give.
source [file join [file dirname [info script]] clock_taps.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_lead 50.0
set clock_buffers {}
foreach cell [get_cells {clkbuf_* clock_tap_*}] {
  set inst [sta::sta_to_db_inst $cell]
  set input [get_pins -of $cell -filter "direction == input"]
  if {[string match clock_tap_* [$inst getName]] || ([register_tap $input] ne "other" && ![behind_gate $input])} {
    lappend clock_buffers $inst [get_pins -of $cell -filter "direction == output"]
  }
}
set sram_targets {}
set sram_penalty {}
set sram_buffer {}
foreach sram [get_cells -filter "ref_name =~ fakeram*"] {
  set macro [sta::sta_to_db_inst $sram]
  set clock_pin [$macro findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $iterm eq $clock_pin} {
      continue
    }
    set nets [list [$iterm getNet]]
    for {set level 0} {$level < 4 && [llength $nets] > 0} {incr level} {
      set next {}
      foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set inst [$driver getInst]
        if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
          dict set registers [$inst getName] 1
        } else {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend next [$input getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  set feeding {}
  foreach pin [get_pins -of [all_registers -edge_triggered] -filter "is_clock"] {
    if {[dict exists $registers [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
      lappend feeding [late_arrival $pin]
    }
  }
  set target [expr {[mean $feeding] - $sram_lead}]
  dict set sram_targets $sram [list $clock_pin $pin_x $pin_y $target]
  dict set sram_penalty $sram 0.0
}

# The macro's pin and wire put its clock behind the buffer's output, so a second pass takes a buffer that is
# earlier by that much.
proc nearest_buffer {clock_buffers pin_x pin_y target} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach {inst pin} $clock_buffers {
    lassign [$inst getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > 60.0 * $dbu} {
      continue
    }
    set error [expr {abs([late_arrival $pin] - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best [list $inst $pin]
      set best_error $error
    }
  }
  return $best
}

foreach pass {0 1} {
  dict for {sram entry} $sram_targets {
    lassign $entry clock_pin pin_x pin_y target
    if {[$clock_pin getNet] ne "NULL"} {
      $clock_pin disconnect
    }
    set buffer [nearest_buffer $clock_buffers $pin_x $pin_y [expr {$target - [dict get $sram_penalty $sram]}]]
    $clock_pin connect [[[lindex $buffer 0] findITerm Y] getNet]
    dict set sram_buffer $sram $buffer
  }
  estimate_parasitics -placement
  dict for {sram entry} $sram_targets {
    lassign [dict get $sram_buffer $sram] inst pin
    set arrival [late_arrival [get_pins -of $sram -filter "name == clk"]]
    puts [format "%s on %s: target %.1f ps, clock %.1f ps" [get_full_name $sram] [$inst getName] [lindex $entry 3] $arrival]
    dict set sram_penalty $sram [expr {$arrival - [late_arrival $pin]}]
  }
}
estimate_parasitics -placement
puts "CLOCK TREE BEFORE REPAIR"
source [file join [file dirname [info script]] clock_report.tcl]

# SETUP REPAIR
repair_timing_helper -setup

# HOLD REPAIR
# Hold buffers are RVT: they only add delay, and they stay out of the SLVT share. The platform bars the HB delay
# cells with every *xp* cell, and with BUFx2 alone (13 ps at FF) a port input needed two to four buffers (run R4a:
# 6,923 hold buffers), so the RVT delay cells are freed for hold repair only.
set fast_buffers [get_lib_cells {*/BUF*_ASAP7_75t_L */BUF*_ASAP7_75t_SL}]
set delay_cells [get_lib_cells */HB*_ASAP7_75t_R]
set_dont_use $fast_buffers
unset_dont_use $delay_cells
# The cap ends the repair with RSZ-0060, an error that keeps the buffers already placed, so the stage goes on
# past it and the report shows what is left.
if {[catch {repair_timing_helper -hold -max_buffer_percent 8} message]} {
  puts "Hold repair stopped: $message"
}

# HOLD MENDING
# The repair leaves some endpoints, the scan inputs among them (RSZ-0064). Each round puts one RVT buffer in
# front of every register input still missing hold. Macro inputs are left out, since the SRAM clock lead is
# meant to cover them, and what is left there shows in the report.
set macro_names {}
foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
  dict set macro_names [get_full_name $cell] 1
}

proc hold_endpoints {limit} {
  sta::redirect_string_begin
  report_checks -path_delay min -group_path_count $limit -endpoint_path_count 1 -slack_max 0 -format end
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+/\S+) \(\S+\)\s+\S+\s+\S+\s+(-[0-9.]+)} $line -> name slack]} {
      lappend pins $name
    }
  }
  return $pins
}

for {set round 0} {$round < 4} {incr round} {
  set pins [hold_endpoints 400]
  puts "Hold mending round $round: [llength $pins] endpoints"
  if {![llength $pins]} {
    break
  }
  set index 0
  foreach name $pins {
    if {[dict exists $macro_names [file dirname $name]]} {
      incr index
      continue
    }
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin -buffer_name hold_mend_${round}_$index \
      -net_name hold_mend_net_${round}_$index
    incr index
  }
  estimate_parasitics -placement
}
unset_dont_use $fast_buffers
set_dont_use $delay_cells

detailed_placement
check_placement -verbose

# CLOCK REPORT
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_report.tcl]

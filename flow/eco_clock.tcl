# ECO BUFFER LEVELS
# Procedures of the routed ECO stage (eco.tcl) that add a buffer level in front of a group of loads, read from the
# extracted parasitics before any change. All times are in ps, the SDC's unit; places in um.
#
# Clock leaf nets (run R11, sign-off at TT): 23 register clock pins had up to 107.8 ps of slew against 60 ps, all
# on leaf nets of lane 1's gate clones whose registers span up to 85 um of the die's height; and 198 of 2,858 port
# registers lay up to 67.7 ps before the mean arrival against 53.6 ps, all on whole leaf nets of lane 0's and
# lane 3's gate clones. A leaf net of the first kind has its loads grouped by place, each group behind a buffer of
# its own at the group's centre; one of the second kind gets one buffer in front of all its loads, which delays them
# by that buffer. Either way every register of the net gets the same one extra buffer.

proc eco_name {pin} {
  return [string map {\\ ""} [get_full_name $pin]]
}

proc eco_dbu {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

# The register clock pins: CLK pins of cells that are neither macros nor clock gates.
proc eco_register_clock_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    lappend pins $pin
  }
  return $pins
}

# The port registers, as the own measure counts them: registers that capture a clocked path from an input port or
# launch a path to an output port (specification, section Clocking).
proc eco_port_register_pins {} {
  set port_pins {}
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000000 \
                 -endpoint_path_count 1] {
    if {[$end is_check] && ![$end is_path_delay]} {
      dict set port_pins [eco_name [get_property $end endpoint_clock_pin]] 1
    }
  }
  set timed_outputs {}
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000000 \
                 -endpoint_path_count 1] {
    if {[$end is_output_delay]} { lappend timed_outputs [$end pin] }
  }
  foreach pin [get_fanin -to $timed_outputs -startpoints_only -flat] {
    dict set port_pins [eco_name $pin] 1
  }
  return $port_pins
}

# Late arrival at the slow corner and the mean over the core clock's registers.
proc eco_core_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne "core"} continue
    dict set arrivals [eco_name $pin] [get_property $pin arrival_max_rise]
  }
  if {![dict size $arrivals]} { error "no register of clock core has an arrival" }
  return $arrivals
}

proc eco_mean {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [expr {$sum / [llength $values]}]
}

proc eco_clock_report {} {
  set pins [eco_register_clock_pins]
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew; set worst_pin [eco_name $pin] }
    if {$slew > $::env(ECO_CLOCK_SLEW_TARGET)} { incr over }
  }
  puts [format "ECO clock slew: worst %.1f ps at %s, %d of %d register clock pins over %s ps (slow corner)" $worst \
    $worst_pin $over [llength $pins] $::env(ECO_CLOCK_SLEW_TARGET)]
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $::env(ECO_CLOCK_SLEW_TARGET)} {
      set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
      puts [format "ECO clock slew over: %.1f ps at %s, driven by %s" $slew [eco_name $pin] [eco_name $driver]]
    }
  }
  set arrivals [eco_core_arrivals $pins]
  set mean [eco_mean [dict values $arrivals]]
  set early 0.0
  set late 0.0
  set over 0
  set counted 0
  set ports [eco_port_register_pins]
  foreach name [dict keys $ports] {
    if {![dict exists $arrivals $name]} continue
    incr counted
    set deviation [expr {[dict get $arrivals $name] - $mean}]
    set early [expr {min($early, $deviation)}]
    set late [expr {max($late, $deviation)}]
    if {abs($deviation) > $::env(ECO_PORT_SKEW_TARGET)} { incr over }
  }
  puts [format "ECO port registers: mean arrival %.1f ps, %+.1f to %+.1f ps about it, %d of %d beyond %s ps (slow corner)" \
    $mean $early $late $over $counted $::env(ECO_PORT_SKEW_TARGET)]
}

# Groups of places: single linkage at the given distance (um, Manhattan). Returns lists of indices.
proc eco_clusters {points distance} {
  set count [llength $points]
  set group {}
  for {set i 0} {$i < $count} {incr i} { lappend group $i }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] xi yi
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $points $j] xj yj
      if {abs($xi - $xj) + abs($yi - $yj) <= $distance} {
        set from [lindex $group $j]
        set to [lindex $group $i]
        if {$from == $to} continue
        for {set k 0} {$k < $count} {incr k} {
          if {[lindex $group $k] == $from} { lset group $k $to }
        }
      }
    }
  }
  set clusters {}
  for {set i 0} {$i < $count} {incr i} { dict lappend clusters [lindex $group $i] $i }
  return [dict values $clusters]
}

proc eco_pin_place {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  set dbu [eco_dbu]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Puts one buffer in front of each group of the given load pins of one net, at the group's centre, and returns
# the new nets.
set ::eco_buffers 0
proc eco_buffer_groups {pins cell distance kind} {
  set points {}
  foreach pin $pins { lappend points [eco_pin_place $pin] }
  set added {}
  foreach cluster [eco_clusters $points $distance] {
    set loads {}
    set sx 0.0
    set sy 0.0
    foreach i $cluster {
      lappend loads [lindex $pins $i]
      lassign [lindex $points $i] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set n [llength $cluster]
    set name "eco_${kind}_[incr ::eco_buffers]"
    insert_buffer -buffer_cell $cell -load_pins $loads -location [list [expr {$sx / $n}] [expr {$sy / $n}]] \
      -buffer_name $name -net_name ${name}_net
    # The command may number the names that it is given, so the new net is read from a load.
    set net [sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]]
    set driver [lindex [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction==output"] 0]
    if {![regexp "^${name}\[0-9\]*\$" [get_full_name [get_cells -of_objects $driver]]]} {
      error "the buffer inserted as $name does not drive [get_full_name [lindex $loads 0]]"
    }
    lappend added $net
  }
  return $added
}

proc eco_clock_nets {slew_target skew_target distance} {
  set block [ord::get_db_block]
  set pins [eco_register_clock_pins]
  set register_pins {}
  foreach pin $pins { dict set register_pins [eco_name $pin] 1 }
  set arrivals [eco_core_arrivals $pins]
  set mean [eco_mean [dict values $arrivals]]
  set ports [eco_port_register_pins]
  # Per leaf net: its worst register pin slew, the earliest port register and the latest register about the mean.
  set nets {}
  foreach pin $pins {
    set net [get_nets -of_objects $pin]
    set key [get_full_name $net]
    set name [eco_name $pin]
    if {![dict exists $nets $key]} {
      dict set nets $key [dict create net $net slew 0.0 early 1e9 late -1e9]
    }
    set pin_slew [get_property $pin slew_max]
    if {$pin_slew > [dict get $nets $key slew]} { dict set nets $key slew $pin_slew }
    if {[dict exists $arrivals $name]} {
      set deviation [expr {[dict get $arrivals $name] - $mean}]
      if {$deviation > [dict get $nets $key late]} { dict set nets $key late $deviation }
      if {[dict exists $ports $name] && $deviation < [dict get $nets $key early]} {
        dict set nets $key early $deviation
      }
    }
  }
  # Each corner has its own library, so the name matches one cell a corner; the first serves.
  set cell [lindex [get_lib_cells */$::env(ECO_CLOCK_BUFFER)] 0]
  set split 0
  set delayed 0
  dict for {key data} $nets {
    set by_slew [expr {[dict get $data slew] > $slew_target}]
    set by_skew [expr {[dict get $data early] < -$skew_target}]
    if {!$by_slew && !$by_skew} continue
    set net [dict get $data net]
    # Loads of the net other than the tree builder's dummy loads.
    # Only the register clock pins move behind the new buffer: a clock gate, macro or clock buffer on the same net
    # would carry registers that the choice above did not weigh (on R11 the 60 new buffers took 267 loads, all
    # registers).
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      if {[dict exists $register_pins [eco_name $pin]]} { lappend loads $pin }
    }
    if {$by_slew} {
      set added [eco_buffer_groups $loads $cell $distance clock_slew]
      incr split
    } else {
      # The buffer takes the whole leaf load, so it is the leaf driver's own kind (run R11's trial with a BUFx6f
      # there left lane 0's head registers at 115.6 ps of slew).
      set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
      set driver_cell [get_lib_cells -of_objects [get_cells -of_objects $driver]]
      set skew_cell $cell
      if {[string match BUF* [get_name $driver_cell]]} { set skew_cell [lindex $driver_cell 0] }
      set added [eco_buffer_groups $loads $skew_cell 1e9 clock_skew]
      incr delayed
    }
    foreach new_net $added {
      $new_net setSigType CLOCK
    }
    set early [expr {[dict get $data early] > 1e8 ? "none" : [format %+.1f [dict get $data early]]}]
    puts [format "ECO clock net %s: slew %.1f ps, earliest port register %s ps, latest register %+.1f ps: %d buffer(s)" \
      $key [dict get $data slew] $early [dict get $data late] [llength $added]]
  }
  puts "ECO clock nets: $split split by place for slew, $delayed delayed for port-register skew"
}

# Data pins within margin percent of their slew limit get a buffer in front of them, grouped by place.
proc eco_split_slow_loads {margin distance} {
  set file [file join $::env(REPORTS_DIR) ${::eco_name}_slew_pins.rpt]
  set limit_ps [expr {$::env(ECO_DATA_SLEW_LIMIT) * (1.0 - $margin / 100.0)}]
  set_max_transition $limit_ps [current_design]
  report_check_types -max_slew -violators > $file
  set_max_transition $::env(ECO_DATA_SLEW_LIMIT) [current_design]
  set stream [open $file]
  set by_net {}
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
    # The report prints names plain; brackets would match as a pattern. Ports are left to the design repair.
    set pattern [string map {[ \\[ ] \\]} $name]
    set pin [get_pins -quiet $pattern]
    if {![llength $pin] && [llength [get_ports -quiet $pattern]]} continue
    if {![llength $pin]} { error "the slew report names $name, which the ECO cannot find" }
    if {[get_property $pin direction] ne "input"} continue
    set net [get_nets -of_objects $pin]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    dict lappend by_net [get_full_name $net] $pin
  }
  close $stream
  set cell [lindex [get_lib_cells */$::env(ECO_DATA_BUFFER)] 0]
  set added 0
  dict for {key pins} $by_net {
    set names [eco_buffer_groups $pins $cell $distance slew]
    incr added [llength $names]
    puts "ECO slew net $key: [llength $pins] pins within $margin% of the limit, [llength $names] buffer(s)"
  }
  puts "ECO slew: [dict size $by_net] nets, $added buffers"
}

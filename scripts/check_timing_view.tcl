set work $::env(CHECK_WORK)

read_liberty $::env(CHECK_LIB)
set cell [get_lib_cells -quiet */backstay_mmu]
if {[llength $cell] != 1} {
  error "the Liberty file holds no cell backstay_mmu"
}

# WRAPPER
# The view is a cell, so a one-instance top is written from its ports and timed through it.
set names {}
set declarations {}
set connections {}
set inputs {}
set outputs {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set name [$port name]
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    error "port $name has direction $direction"
  }
  set bits {}
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend bits [[$members next] name]
    }
    $members finish
    regexp {\[(\d+)\]$} [lindex $bits 0] -> first
    regexp {\[(\d+)\]$} [lindex $bits end] -> last
    lappend declarations "  $direction \[$first:$last\] $name;"
  } else {
    lappend bits $name
    lappend declarations "  $direction $name;"
  }
  lappend names $name
  lappend connections "    .$name\($name\)"
  lappend [expr {$direction eq "input" ? "inputs" : "outputs"}] {*}$bits
}
$ports finish

set wrapper [open $work/views_top.v w]
puts $wrapper "module views_top ([join $names ", "]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  backstay_mmu block (\n[join $connections ,\n]\n  );"
puts $wrapper "endmodule"
close $wrapper

read_verilog $work/views_top.v
link_design views_top

# CONSTRAINTS
# Zero port delays and clocks with no latency of their own, so that every figure is the view's own arc. The
# clocks are propagated, as at a top whose tree is built, because with ideal clocks OpenSTA takes the view's
# clock tree path off every arc.
set_cmd_units -time ps -capacitance fF
create_clock -name core -period 1071.8 [get_ports core_clk]
create_clock -name fabric -period 5000 [get_ports fabric_clk]
set_propagated_clock [all_clocks]

proc port_clock {port} {
  if {[string match ahb_* $port] || $port in {fault_irq fabric_rst_n scan_in[7] scan_out[7]}} {
    return fabric
  }
  return core
}

foreach port $inputs {
  if {$port in {core_clk fabric_clk}} continue
  set_input_delay 0 -clock [port_clock $port] [get_ports $port]
}
foreach port $outputs {
  set_output_delay 0 -clock [port_clock $port] [get_ports $port]
  set_load [expr {[string match bin*_ready $port] ? 4 : 10}] [get_ports $port]
}

# FIGURES
proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc path_end {side to} {
  set ends [sta::find_timing_paths -path_delay $side -to $to -group_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  return [lindex $ends 0]
}

proc figure {name value} {
  puts "VIEW $name $value"
}

# Clock to output. The port has a zero output delay, so its arrival is the view's arc.
foreach clock {core fabric} {
  set count($clock) 0
}
foreach port $outputs {
  set clock [port_clock $port]
  foreach side {max min} {
    set end [path_end $side [get_ports $port]]
    if {$end eq "" || [$end is_unconstrained]} continue
    set arrival [$end data_arrival_time]
    if {$side eq "max"} {
      incr count($clock)
    }
    if {![info exists worst($clock,$side)] || ($side eq "max" ? $arrival > $worst($clock,$side) : $arrival < $worst($clock,$side))} {
      set worst($clock,$side) $arrival
      set worst_port($clock,$side) $port
    }
    if {$port in {axi_wr0_awvalid bin0_ready axi_pt_arvalid ahb_hreadyout}} {
      figure clock_to_output_$side:$port [ps $arrival]
    }
  }
}
foreach clock {core fabric} {
  figure clocked_outputs:$clock $count($clock)
  foreach side {max min} {
    if {[info exists worst($clock,$side)]} {
      figure clock_to_output_$side:$clock [ps $worst($clock,$side)]
      figure clock_to_output_$side:$clock:port $worst_port($clock,$side)
    }
  }
}

# Setup and hold at the block's pins, as the margins of the view's checks.
foreach clock {core fabric} {
  set count($clock) 0
}
foreach port $inputs {
  if {$port in {core_clk fabric_clk}} continue
  set clock [port_clock $port]
  foreach side {max min} {
    set end [path_end $side [get_pins block/$port]]
    if {$end eq "" || ![$end is_check]} continue
    set margin [$end margin]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {$side eq "max"} {
      incr count($clock)
    }
    if {![info exists widest($clock,$check)] || $margin > $widest($clock,$check)} {
      set widest($clock,$check) $margin
      set widest_port($clock,$check) $port
    }
    if {$port in {bin0_addr[26] bin0_valid axi_wr0_awready ahb_hwdata[0]}} {
      figure $check:$port [ps $margin]
    }
  }
}
foreach clock {core fabric} {
  figure checked_inputs:$clock $count($clock)
  foreach check {setup hold} {
    if {[info exists widest($clock,$check)]} {
      figure ${check}_max:$clock [ps $widest($clock,$check)]
      figure ${check}_max:$clock:port $widest_port($clock,$check)
    }
  }
}

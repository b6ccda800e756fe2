# SCAN CHAINS
# Eight chains by location: chain 7 holds the fabric-domain flops, chains 0 to 6 the core domain, balanced by
# length. SDFH has only QN, so the shifted value inverts at every flop and once more at scan_out. Every chain
# ends on a flop that reset makes known, because scan_out follows that flop in functional mode.
# The flow sources this hook inside a procedure, so the names that the procedures below share are declared global.
global block functions order registers reset_nets input_nets scan_enable_net level memo state
set block [ord::get_db_block]
set core_chains 7

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The register or asynchronous reset pin that a data pin follows through buffers and inverters.
proc source_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {core_rst_n fabric_rst_n}} { return port }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { return $inst }
    if {![regexp {^(BUF|INV)} $master]} { return "" }
    set net [[lindex [lmap pin [$inst getITerms] {
      if {![$pin isInputSignal]} continue
      set pin
    }] 0] getNet]
  }
  return ""
}

# The flops whose data pin follows QN through a few gates (an inverter, the second stage's reset gate).
proc followers_of {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match SDFH* [[$load getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} { lappend found $load }
          continue
        }
        foreach pin [$load getITerms] {
          if {[$pin isOutputSignal]} { lappend next [$pin getNet] }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

# DOMAINS
set fabric {}
foreach cell [all_registers -cells -clock fabric] {
  dict set fabric [[sta::sta_to_db_inst $cell] getName] 1
}
set flops [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set inst
}]

# SYNCHRONIZER FIRST STAGES
# A first stage takes its data from the other domain or a pin. It shifts straight into its second stage, so
# that QN feeds only that flop and no chain ends on it.
set first_of {}
foreach inst $flops {
  set source [source_of [$inst findITerm D]]
  if {$source eq ""} continue
  set own [dict exists $fabric [$inst getName]]
  if {$source ne "port" && [dict exists $fabric [$source getName]] == $own} continue
  set second [followers_of $inst]
  if {[llength $second] != 1} {
    error "synchronizer first stage [$inst getName] feeds [llength $second] flops"
  }
  dict set first_of [[lindex $second 0] getName] $inst
}
set firsts [lmap {second first} $first_of {$first getName}]

# LEVEL SETS
# A net carries the set of levels that it can take: 1 for 0, 2 for 1, 4 for x. Each gate's Liberty function is
# evaluated term by term. The kit's simulation models may write a function otherwise and so differ on x, which
# leaves the four-state simulation of the netlist as the check.
proc tcl::mathfunc::level_not {a} {
  expr {(($a & 1) << 1) | (($a & 2) >> 1) | ($a & 4)}
}

proc tcl::mathfunc::level_and {a b} {
  set unknown [expr {(($a & 4) && ($b & 6)) || (($b & 4) && ($a & 6))}]
  expr {(($a | $b) & 1) | ($a & $b & 2) | ($unknown << 2)}
}

proc tcl::mathfunc::level_or {a b} {
  set unknown [expr {(($a & 4) && ($b & 5)) || (($b & 4) && ($a & 5))}]
  expr {($a & $b & 1) | (($a | $b) & 2) | ($unknown << 2)}
}

proc tcl::mathfunc::level_xor {a b} {
  set low [expr {(($a & 1) && ($b & 1)) || (($a & 2) && ($b & 2))}]
  set high [expr {(($a & 1) && ($b & 2)) || (($a & 2) && ($b & 1))}]
  expr {$low | ($high << 1) | (($a | $b) & 4)}
}

# Liberty function text to a Tcl expression over the pin names. XOR binds tighter than AND, as in Liberty.
proc parse_function {text} {
  set ::function_tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01!'*&+|^()]} $text]
  if {[join $::function_tokens ""] ne [regsub -all {\s} $text ""]} {
    error "cell function $text not understood"
  }
  set ::function_position 0
  set expression [parse_or]
  if {$::function_position != [llength $::function_tokens]} {
    error "cell function $text not understood"
  }
  return $expression
}

proc next_token {} {
  return [lindex $::function_tokens $::function_position]
}

proc parse_or {} {
  set left [parse_and]
  while {[next_token] in {+ |}} {
    incr ::function_position
    set left "level_or($left,[parse_and])"
  }
  return $left
}

proc parse_and {} {
  set left [parse_xor]
  while {[next_token] ni {"" + | )}} {
    if {[next_token] in {* &}} { incr ::function_position }
    set left "level_and($left,[parse_xor])"
  }
  return $left
}

proc parse_xor {} {
  set left [parse_unary]
  while {[next_token] eq "^"} {
    incr ::function_position
    set left "level_xor($left,[parse_unary])"
  }
  return $left
}

proc parse_unary {} {
  set token [next_token]
  incr ::function_position
  if {$token eq "!"} {
    return "level_not([parse_unary])"
  }
  if {$token eq "("} {
    set term [parse_or]
    if {[next_token] ne ")"} { error "cell function: no closing parenthesis" }
    incr ::function_position
  } elseif {$token in {0 1}} {
    set term [expr {$token + 1}]
  } elseif {[regexp {^[A-Za-z_]} $token]} {
    set term "\$$token"
  } else {
    error "cell function: unexpected '$token'"
  }
  while {[next_token] eq "'"} {
    incr ::function_position
    set term "level_not($term)"
  }
  return $term
}

# NETLIST MODEL
# Every combinational output is a gate: its function, its net and its input nets. Undriven nets stay x.
proc net_id {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? -1 : [$net getId]}]
}

set gates {}
set driver_gate {}
set functions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICG* $master]} continue
  set cell [sta::find_liberty_cell $master]
  if {$cell eq "NULL"} continue
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set text [$port function]
    if {$text eq "" || [$inst findITerm [$port bus_name]] eq "NULL"} continue
    set key $master/[$port bus_name]
    if {![dict exists $functions $key]} {
      set expression [parse_function $text]
      set pins [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} [regsub -all {level_[a-z]+} $expression ""]]]
      dict set functions $key [list $pins [list $pins [list expr $expression]]]
    }
    set output [net_id [$inst findITerm [$port bus_name]]]
    if {$output < 0} continue
    set inputs [lmap pin [lindex [dict get $functions $key] 0] { net_id [$inst findITerm $pin] }]
    dict set driver_gate $output [llength $gates]
    lappend gates [list $key $output $inputs]
  }
}

# Gates in order of evaluation, each after the gates that drive it.
set waiting {}
set fanout {}
for {set index 0} {$index < [llength $gates]} {incr index} {
  set gate [lindex $gates $index]
  set count 0
  foreach input [lsort -unique [lindex $gate 2]] {
    if {[dict exists $driver_gate $input]} {
      incr count
      dict lappend fanout [dict get $driver_gate $input] $index
    }
  }
  lappend waiting $count
}
set ready [lsearch -all -exact $waiting 0]
set order {}
while {[llength $ready]} {
  set next {}
  foreach index $ready {
    lappend order [lindex $gates $index]
    if {![dict exists $fanout $index]} continue
    foreach load [dict get $fanout $index] {
      lset waiting $load [expr {[lindex $waiting $load] - 1}]
      if {[lindex $waiting $load] == 0} { lappend next $load }
    }
  }
  set ready $next
}
if {[llength $order] != [llength $gates]} {
  error "[expr {[llength $gates] - [llength $order]}] gates sit in combinational loops"
}

# The clock enables of a flop: the enable and test pins of every clock gate between it and a clock port. A flop
# whose clock comes from anything else is never counted as known.
proc clock_enables {net} {
  set enables {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return $enables }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return unknown }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend enables [list [net_id [$inst findITerm ENA]] [net_id [$inst findITerm SE]]]
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set cell [sta::find_liberty_cell $master]
    if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} { return unknown }
    set net [[lindex [lmap pin [$inst getITerms] {
      if {![$pin isInputSignal]} continue
      set pin
    }] 0] getNet]
  }
  return unknown
}

set registers {}
foreach inst $flops {
  set enables [clock_enables [[$inst findITerm CLK] getNet]]
  if {$enables eq "unknown"} {
    set enables {{-1 -1}}
  }
  set domain [expr {[dict exists $fabric [$inst getName]] ? "fabric" : "core"}]
  lappend registers [list [$inst getName] $domain [net_id [$inst findITerm D]] [net_id [$inst findITerm QN]] $enables]
}

set reset_nets {}
foreach name {core_rst_n fabric_rst_n} {
  lappend reset_nets [[[$block findBTerm $name] getNet] getId]
}
set input_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  lappend input_nets [[$bterm getNet] getId]
}
set scan_enable_net [[[$block findBTerm scan_en] getNet] getId]

proc evaluate_gates {} {
  upvar #0 level level memo memo
  foreach gate $::order {
    lassign $gate key output inputs
    set values [lmap input $inputs { expr {$input < 0 ? 4 : $level($input)} }]
    set memo_key $key,[join $values ,]
    if {![info exists memo($memo_key)]} {
      set memo($memo_key) [apply [lindex [dict get $::functions $key] 1] {*}$values]
    }
    set level($output) $memo($memo_key)
  }
}

# The next level of a flop: its D level where the clock always pulses, its own where it never does.
proc next_level {register own} {
  upvar #0 level level
  lassign $register name domain data output enables
  set pulse 2
  foreach pair $enables {
    lassign $pair enable test
    if {$enable < 0} { return 4 }
    set gate [expr {level_or($level($enable), $test < 0 ? 4 : $level($test))}]
    set pulse [expr {level_and($pulse, $gate)}]
  }
  set data_level [expr {$data < 0 ? 4 : $level($data)}]
  expr {(($pulse & 2) ? $data_level : 0) | (($pulse & 1) ? $own : 0) | (($pulse & 4) ? 4 | $data_level | $own : 0)}
}

proc set_register {register value} {
  upvar #0 level level state state
  set state([lindex $register 0]) $value
  if {[lindex $register 3] >= 0} {
    set level([lindex $register 3]) [expr {level_not($value)}]
  }
}

# Flops known at the third edge of their own clock with the reset pins at reset_level, the other domain's flops
# unknown, and then known for good: the set shrinks until, with the reset pins and its members of any known
# level, every member's next level is known again.
proc known_registers {reset_level} {
  upvar #0 level level state state
  array unset level
  foreach net [$::block getNets] { set level([$net getId]) 4 }
  foreach net $::input_nets { set level($net) 3 }
  set level($::scan_enable_net) 1

  set known {}
  foreach domain {core fabric} {
    foreach register $::registers { set_register $register 4 }
    foreach net $::reset_nets { set level($net) $reset_level }
    for {set edge 1} {$edge <= 3} {incr edge} {
      evaluate_gates
      set updates {}
      foreach register $::registers {
        if {[lindex $register 1] ne $domain} continue
        lappend updates $register [next_level $register $state([lindex $register 0])]
      }
      foreach {register value} $updates { set_register $register $value }
    }
    foreach register $::registers {
      if {[lindex $register 1] eq $domain && !($state([lindex $register 0]) & 4)} {
        dict set known [lindex $register 0] 1
      }
    }
  }

  foreach net $::reset_nets { set level($net) 3 }
  foreach register $::registers {
    set_register $register [expr {[dict exists $known [lindex $register 0]] ? 3 : 4}]
  }
  while 1 {
    evaluate_gates
    set dropped {}
    foreach register $::registers {
      if {[dict exists $known [lindex $register 0]] && ([next_level $register 3] & 4)} {
        lappend dropped $register
      }
    }
    if {![llength $dropped]} break
    foreach register $dropped {
      dict unset known [lindex $register 0]
      set_register $register 4
    }
  }
  return $known
}

# KNOWN AFTER RESET
# Every scan_out is checked from the third core edge of a reset on. Core chains end on a flop known by then. A
# fabric flop that reset clears is known only at the third fabric edge, some fourteen core cycles later, so the
# fabric chain ends on a flop that is known whatever the reset pins do (a reset synchronizer stage, for example).
set known_after_reset [known_registers 1]
set known_always [known_registers 3]
foreach domain {core fabric} {
  set total [llength [lsearch -all -index 1 $registers $domain]]
  set after_reset [llength [lmap register $registers {
    if {[lindex $register 1] ne $domain || ![dict exists $known_after_reset [lindex $register 0]]} continue
    set register
  }]]
  set always [llength [lmap register $registers {
    if {[lindex $register 1] ne $domain || ![dict exists $known_always [lindex $register 0]]} continue
    set register
  }]]
  puts "Flops known after reset ($domain): $after_reset of $total, $always whatever the reset pins do"
}

# UNITS BY DOMAIN
# A unit is a flop, or a first stage with its second stage, placed where the last flop of the unit sits.
set units {core {} fabric {}}
foreach inst $flops {
  if {[$inst getName] in $firsts} continue
  set members [list $inst]
  if {[dict exists $first_of [$inst getName]]} {
    set members [list [dict get $first_of [$inst getName]] $inst]
  }
  lassign [$inst getLocation] x y
  set domain [expr {[dict exists $fabric [$inst getName]] ? "fabric" : "core"}]
  dict lappend units $domain [list $x $y $members]
}

# Each chain runs east along the lower half of its band and back west along the upper half, so that both
# of its ends lie at the west edge beside the scan ports and neighbours in the chain are neighbours on the die.
proc out_and_back {units} {
  set by_height [lsort -integer -index 1 $units]
  set half [expr {[llength $by_height] / 2}]
  set out [lsort -integer -index 0 [lrange $by_height 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 0 [lrange $by_height $half end]]
  return [concat $out $back]
}

# Core flops are cut south to north into bands of equal length, one a chain.
set chains {}
set core_units [lsort -integer -index 1 [dict get $units core]]
set total [tcl::mathop::+ 0 {*}[lmap unit $core_units {llength [lindex $unit 2]}]]
set band {}
set length 0
foreach unit $core_units {
  lappend band $unit
  incr length [llength [lindex $unit 2]]
  if {[llength $chains] < $core_chains - 1 && $length >= $total * ([llength $chains] + 1) / double($core_chains)} {
    lappend chains [out_and_back $band]
    set band {}
  }
}
lappend chains [out_and_back $band]
lappend chains [out_and_back [dict get $units fabric]]

# CHAIN ENDS
# The unit nearest the end that closes on a known flop moves to the end. A unit never closes on a first stage.
# Few flops are known, so a core band may hold none. That chain then takes the nearest known unit of another
# core chain that keeps one of its own, and the two chains differ in length by one more unit.
proc known_units {chain known} {
  set found {}
  for {set index 0} {$index < [llength $chain]} {incr index} {
    if {[dict exists $known [[lindex [lindex $chain $index 2] end] getName]]} { lappend found $index }
  }
  return $found
}

proc nearest {chain indices x y} {
  set best -1
  set best_distance ""
  foreach index $indices {
    lassign [lindex $chain $index] unit_x unit_y
    set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

set micron [$block getDbUnitsPerMicron]
set old_ends [lmap chain $chains {lindex $chain end}]
set lacking {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  set known [expr {$index == $core_chains ? $known_always : $known_after_reset}]
  lassign [lindex $chain end] end_x end_y
  set best [lindex [nearest $chain [known_units $chain $known] $end_x $end_y] 0]
  if {$best < 0} {
    if {$index == $core_chains} {
      error "scan chain $index holds no flop that reset makes known"
    }
    lappend lacking $index
    continue
  }
  lset chains $index [concat [lreplace $chain $best $best] [list [lindex $chain $best]]]
}
foreach index $lacking {
  lassign [lindex $chains $index end] end_x end_y
  set best {}
  for {set other 0} {$other < $core_chains} {incr other} {
    if {$other in $lacking} continue
    set candidates [lrange [known_units [lindex $chains $other] $known_after_reset] 0 end-1]
    lassign [nearest [lindex $chains $other] $candidates $end_x $end_y] position distance
    if {$position >= 0 && ($best eq "" || $distance < [lindex $best 2])} {
      set best [list $other $position $distance]
    }
  }
  if {$best eq ""} {
    error "scan chain $index holds no flop that reset makes known, and no other core chain has one to spare"
  }
  lassign $best other position
  set unit [lindex $chains $other $position]
  lset chains $other [lreplace [lindex $chains $other] $position $position]
  lset chains $index [concat [lindex $chains $index] [list $unit]]
}
for {set index 0} {$index < [llength $chains]} {incr index} {
  lassign [lindex $old_ends $index] old_x old_y
  lassign [lindex $chains $index end] new_x new_y members
  puts [format "Scan chain %d ends on %s, %.1f um from the unit placed last by location" $index \
    [[lindex $members end] getName] [expr {(abs($new_x - $old_x) + abs($new_y - $old_y)) / double($micron)}]]
}

# STITCHING
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  return $bterm
}

set report {}
foreach chain $chains index {0 1 2 3 4 5 6 7} {
  set scan_in [port_net "scan_in\[$index\]"]
  set scan_out [port_net "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $previous
  }
  set cells {}
  foreach unit $chain {
    foreach inst [lindex $unit 2] {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $previous
      }
      lappend cells [string map {\\ ""} [$inst getName]]
    }
  }

  # scan_out is tied low in the RTL, and the floorplan puts a port buffer after the tie. Both go once nothing
  # else uses them. A database stitched before has a flop there, which stays.
  set net [$scan_out getNet]
  $scan_out disconnect
  set unused {}
  set from ""
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $from} continue
      set iterm
    }]
    set driver [driver_of $net]
    if {[llength $loads] || $driver eq ""} break
    set from [$driver getInst]
    lappend unused $from $net
    set master [[$from getMaster] getName]
    if {[string match TIE* $master]} {
      foreach {inst dead} $unused {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $dead
      }
      break
    }
    if {![regexp {^BUF} $master]} break
    set net [[lindex [lmap pin [$from getITerms] {
      if {![$pin isInputSignal]} continue
      set pin
    }] 0] getNet]
  }
  $scan_out connect $previous

  set domain [expr {$index == 7 ? "fabric" : "core"}]
  lappend report [format {    {"index": %d, "domain": "%s", "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "length": %d,
     "cells": [%s]}} $index $domain $index $index [llength $cells] [join [lmap cell $cells {format {"%s"} $cell}] ", "]]
  puts [format "Scan chain %d (%s): %d flops" $index $domain [llength $cells]]
}

# CHAIN LIST
# Read by the scan shift simulation and by the sign-off configuration.
set stream [open [file join $::env(RESULTS_DIR) scan_chains.json] w]
puts $stream "\{\n  \"scan_enable\": \"scan_en\",\n  \"inverts_per_flop\": true,\n  \"first_stages\": [llength $firsts],"
puts $stream "  \"chains\": \[\n[join $report ",\n"]\n  \]\n\}"
close $stream

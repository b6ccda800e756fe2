# DATABASE
if {[info exists ::env(HOLD_DEF)]} {
  foreach lef $::env(HOLD_LEFS) { read_lef $lef }
  read_def $::env(HOLD_DEF)
} else {
  read_db $::env(HOLD_DB)
}
set block [ord::get_db_block]

# HOLD CELLS
# The repair names its cells hold<n>, and the flow's mending after it hold_mend_<round>_<n>.
set hold_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^hold(_mend_[0-9]+_)?[0-9]+$} [$inst getName]]} {
    lappend hold_cells [$inst getName]
  }
}
puts "HOLD cells [llength $hold_cells]"
if {![llength $hold_cells]} exit

# TIMING AT BOTH CORNERS
define_corners slow fast
foreach lib $::env(HOLD_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(HOLD_FAST_LIBS) { read_liberty -corner fast $lib }
read_sdc $::env(HOLD_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -min

# ENDS OF A PATH
proc start_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  return [expr {[$master isBlock] ? "sram" : "register"}]
}

proc end_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock]} {
    return sram
  }
  if {[string match SDF* [$master getName]] && [get_property $pin lib_pin_name] eq "SI"} {
    return scan_in
  }
  if {[string match ICG* [$master getName]]} {
    return gate
  }
  return register
}

# WORST HOLD PATH TO EVERY ENDPOINT
set worst {}
foreach end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack] {
  set end_pin [get_property $end endpoint]
  set key [get_full_name $end_pin]
  if {![dict exists $worst $key]} {
    dict set worst $key [list [get_property $end slack] [get_property $end startpoint] $end_pin]
  }
}

# CAUSE OF EACH CELL
# A cell is charged to the endpoint in its fanout with the least hold slack over both corners, and to the
# start of that endpoint's path.
foreach name $hold_cells {
  set chosen {}
  foreach pin [get_fanout -from [get_pins $name/Y] -endpoints_only -flat] {
    set key [get_full_name $pin]
    if {[dict exists $worst $key] && ($chosen eq "" || [lindex [dict get $worst $key] 0] < [lindex $chosen 0])} {
      set chosen [dict get $worst $key]
    }
  }
  if {$chosen eq ""} {
    puts "HOLD cell $name none none - -"
    continue
  }
  lassign $chosen slack start_pin end_pin
  puts "HOLD cell $name [start_kind $start_pin] [end_kind $end_pin] [get_full_name $start_pin] [get_full_name $end_pin]"
}

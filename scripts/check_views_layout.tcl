set views $::env(CHECK_DIR)

proc figure {name value} {
  puts "VIEW $name $value"
}

# ABSTRACT
read_lef $::env(CHECK_TECH_LEF)
foreach lef $::env(CHECK_CELL_LEFS) {
  read_lef -library $lef
}
read_lef -library $views/backstay_mmu.lef

set master [[ord::get_db] findMaster backstay_mmu]
if {$master eq "NULL"} {
  error "the LEF holds no macro backstay_mmu"
}
figure lef_class [$master getType]
figure lef_size_um [format "%.3fx%.3f" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]

set lef_pins {}
set pins_without_shape 0
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    set layers [lsort -unique [lmap box [[lindex [$mterm getMPins] 0] getGeometry] { [$box getTechLayer] getName }]]
    figure lef_supply:[$mterm getName] "$type [join $layers ,]"
    continue
  }
  lappend lef_pins [$mterm getName]
  set boxes 0
  foreach mpin [$mterm getMPins] {
    incr boxes [llength [$mpin getGeometry]]
  }
  if {!$boxes} {
    incr pins_without_shape
  }
}
figure lef_signal_pins [llength $lef_pins]
figure lef_pins_without_shape $pins_without_shape
set obstructed [lsort -unique -dictionary [lmap box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
  $layer getName
}]]
figure lef_obstructed_layers [join $obstructed ,]

# NETLIST WITH THE KIT'S LEF AND LIBERTY
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $views/backstay_mmu.v
link_design backstay_mmu

set block [ord::get_db_block]
figure netlist_instances [llength [$block getInsts]]
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
figure netlist_ports [llength $ports]
set missing 0
foreach port $ports {
  if {$port ni $lef_pins} {
    incr missing
  }
}
figure netlist_ports_not_in_lef $missing
set missing 0
foreach pin $lef_pins {
  if {$pin ni $ports} {
    incr missing
  }
}
figure lef_pins_not_in_netlist $missing
set unlinked 0
foreach inst [$block getInsts] {
  if {[sta::find_liberty_cell [[$inst getMaster] getName]] eq ""} {
    incr unlinked
  }
}
figure instances_without_liberty $unlinked

# PARASITICS
# Each corner's file is read on its own against the netlist. A driver left bare counts only where its net has a
# load: unread inputs, unused SRAM outputs and the tree's dummy loads have no wire.
proc loads {driver} {
  set pin [get_pins -quiet $driver]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $driver]
  }
  if {$net in {"" NULL}} {
    return 0
  }
  set count 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      incr count
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      incr count
    }
  }
  return $count
}

foreach corner $::env(CHECK_CORNERS) {
  read_spef $views/backstay_mmu_$corner.spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  figure loads_of_bin0_valid:$corner [loads bin0_valid]
  if {![regexp {Found (\d+) unannotated drivers} $report -> bare]} {
    error "report_parasitic_annotation gave no count of unannotated drivers"
  }
  set bare_with_loads 0
  foreach line [split $report \n] {
    set driver [string trim $line]
    if {$driver eq "" || [string match "Found *" $driver]} continue
    if {[loads $driver]} {
      incr bare_with_loads
      puts "unannotated driver with loads: $driver"
    }
  }
  figure spef_unannotated_drivers:$corner $bare
  figure spef_unannotated_drivers_with_loads:$corner $bare_with_loads
}

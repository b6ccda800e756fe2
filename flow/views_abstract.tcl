set views $::env(VIEWS_DIR)

read_db $::env(VIEWS_ODB)

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/backstay_mmu.lef

# NETLIST
# Taps, fillers and decaps have no signal pins and no timing view, so they stay out of the netlist, and so do the
# supply pins.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set mterm
    }]
    if {![llength $signal_pins]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views/backstay_mmu.v

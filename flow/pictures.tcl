# LAYOUT PICTURES
# Runs in the GUI, offscreen: QT_QPA_PLATFORM=offscreen openroad -no_splash -no_settings -gui -exit pictures.tcl,
# with PICTURES_DB and PICTURES_DIR set.
read_db $::env(PICTURES_DB)
file mkdir $::env(PICTURES_DIR)
set width [expr {[info exists ::env(PICTURES_WIDTH)] ? $::env(PICTURES_WIDTH) : 2400}]
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]

gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# PLACEMENT
# Supply nets are hidden, so that the channels can be seen.
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -width $width [file join $::env(PICTURES_DIR) placement.png]

# POWER GRID
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
save_image -area $area -width $width [file join $::env(PICTURES_DIR) power_grid.png]
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# ROUTING
# Signal wires on every layer, supply nets hidden. Before routing this shows the placement again.
gui::set_display_controls "Shape Types/Routing/*" visible true
save_image -area $area -width $width [file join $::env(PICTURES_DIR) routing.png]
gui::set_display_controls "Shape Types/Routing/*" visible false

# CONGESTION
# Before global routing the congestion is the RUDY estimate from the placed pins.
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY ShowLegend 1
save_image -area $area -width $width [file join $::env(PICTURES_DIR) congestion_rudy.png]
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible false


# CLOCK TREE
# Clock nets only, with the tree's buffers and clock gates highlighted. Before routing only the cells show.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(clkbuf|clock_|delaybuf|scan_en_gates)} [$inst getName]] || [string match ICG* $master]} {
    gui::highlight_inst [$inst getName] 1
  }
}
save_image -area $area -width $width [file join $::env(PICTURES_DIR) clock_tree.png]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The supply enters on the M9 straps. The M8 and M9 mesh carried 60% of the worst drop with 1.6 um straps at
# 21.6 um (trial I1), so both layers take the widest strap that M8 allows at a pitch that divides the bump grid.
# M7, the top signal layer, gets a strap pair every 10.8 um to join M6 to the mesh.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core_grid -layer M8 -width 2.0 -spacing 1.2 -pitch 7.2 -offset 4.0
add_pdn_stripe -grid core_grid -layer M9 -width 2.0 -spacing 1.2 -pitch 7.2 -offset 6.0

# The rails take a cut every 0.432 um, not every 36 nm. The dense arrays gave 3.16 million V1 cuts, the most
# numerous fixed shapes that the detailed router reads in every window, for a drop that a sparser row does not change.
add_pdn_connect -grid core_grid -layers {M1 M2} -cut_pitch {0.432 0.432}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# Stock via arrays between these straps break the V6 spacing rule and the M9 layout check, so cuts are spread.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The macros have VDD and VSS on M4 across their width. The core grid's M5 straps run over them and take the
# supply down, so every macro orientation in use gets the M4 to M5 connection.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} \
  -cells {fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeram7_64x256}
add_pdn_connect -grid sram_grid -layers {M4 M5}

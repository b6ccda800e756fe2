# Bad case for split_rail_vias.tcl: one M1 to M2 rail via of 201 cuts at a cut pitch of 37 nm (18 nm cuts, 19 nm
# apart). Its first piece of 64 cuts would be centred half a database unit off the grid, so the split must stop.
# Written for the project; the technology comes from the kit at run time.
read_lef $::env(CASE_TECH_LEF)
set tech [ord::get_db_tech]
set chip [odb::dbChip_create [ord::get_db] $tech]
set block [odb::dbBlock_create $chip rail_case]
$block setDieArea [odb::new_Rect 0 0 20000 2000]
set net [odb::dbNet_create $block VDD]
$net setSpecial
$net setSigType POWER
odb::dbNet_create $block VSS
set swire [odb::dbSWire_create $net ROUTED]
set params [odb::dbViaParams]
$params setCutLayer [$tech findLayer V1]
$params setBottomLayer [$tech findLayer M1]
$params setTopLayer [$tech findLayer M2]
$params setXCutSize 18
$params setYCutSize 18
$params setXCutSpacing 19
$params setYCutSpacing 18
$params setNumCutCols [expr {$::env(CASE_CUTS)}]
$params setNumCutRows 1
set via [odb::dbVia_create $block rail_case_via]
$via setViaParams $params
odb::dbSBox_create $swire $via 10000 1000 FOLLOWPIN
source [file join $::env(CASE_FLOW) split_rail_vias.tcl]
split_rail_vias 64

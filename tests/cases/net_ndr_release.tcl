# Case for release_routed_ndrs and restore_ndrs (route_steps.tcl): three buffers and two nets under one
# non-default rule, case_wired with an M2 wire and case_open without wires. release_routed_ndrs must take the rule
# off case_wired alone. With CASE_RESTORE=1 restore_ndrs puts it back and its check passes; with CASE_RESTORE=0
# the rule stays off and the check must stop.
# Written for the project; the technology and the cell come from the kit at run time.
read_lef $::env(CASE_TECH_LEF)
read_lef $::env(CASE_CELL_LEF)
set db [ord::get_db]
set tech [ord::get_db_tech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip ndr_case]
$block setDieArea [odb::new_Rect 0 0 12000 2160]
set master [$db findMaster BUFx2_ASAP7_75t_R]
foreach {name x} {case_a 1000 case_b 5000 case_c 9000} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x 0
  $inst setPlacementStatus PLACED
}
set rule [odb::dbTechNonDefaultRule_create $block case_rule]
foreach {name from to} {case_wired case_a case_b case_open case_b case_c} {
  set net [odb::dbNet_create $block $name]
  odb::dbITerm_connect [[$block findInst $from] findITerm Y] $net
  odb::dbITerm_connect [[$block findInst $to] findITerm A] $net
  $net setNonDefaultRule $rule
}
set wire [odb::dbWire_create [$block findNet case_wired]]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M2] ROUTED
$encoder addPoint 1500 540
$encoder addPoint 5500 540
$encoder end

source [file join $::env(CASE_FLOW) route_steps.tcl]
if {[release_routed_ndrs] != 1 || [[$block findNet case_wired] getNonDefaultRule] ne "NULL" ||
    [[$block findNet case_open] getNonDefaultRule] eq "NULL"} {
  error "release_routed_ndrs did not take the rule off the wired net alone"
}
restore_ndrs $::env(CASE_RESTORE)
puts "restore_ndrs passed"

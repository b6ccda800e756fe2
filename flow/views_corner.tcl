set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# PARASITICS
# The kit's via resistances, as the flow sets them before its own extraction.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
write_spef $views/backstay_mmu_$corner.spef
read_spef $views/backstay_mmu_$corner.spef

# TIMING MODEL
# The constraints are read after the parasitics, because the port budgets refer to the mean clock arrival.
set ::clock_tree_built 1
set sdc_mode func
source $::env(VIEWS_SDC)
report_checks -path_delay min_max -format end -group_path_count 3
write_timing_model -library_name backstay_mmu_$corner -cell_name backstay_mmu $views/backstay_mmu_$corner.lib

set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# The mode's constraints pick their reference registers from the parasitics read above, so the written file
# names those registers' clock pins and no longer needs the helper that the source files call.
set ::clock_tree_built 1
source $::env(VIEWS_SDC_SOURCE)
write_sdc -no_timestamp -digits 3 $views/backstay_mmu_$mode.sdc

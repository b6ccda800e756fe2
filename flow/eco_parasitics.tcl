# PARASITICS
# The final report extracts one SPEF from the platform's rules, and each corner reads it. The resizer needs a
# source of its own for the nets that it changes: placement estimates, made first and then replaced by the SPEF on
# every net that the SPEF holds. Without them it falls back to wire load models (run R11's ECO try). The router's
# wires cannot serve as that source: a global route in this session takes the wires as its routes, and the design
# repair then stops on a net whose route reaches one of five pins (RSZ-0074, trial on R11). With the placement
# estimates and the SPEF, the flow's figures before any change equal the final report's (setup -41.59 ps, hold
# -33.26 ps on R11).
#
# ECO_SPEF_DIR, where set, names a folder of sign-off's extractions, one SPEF a corner, and ECO_SPEF_CORNERS pairs
# each of the flow's corners with one of them ("slow SS fast FF"). The round then judges every untouched net on
# sign-off's extraction, which sets the cut resistances. On run R13's database both gave the same worst slacks.
estimate_parasitics -placement
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  set spef_corners [dict create {*}$::env(ECO_SPEF_CORNERS)]
  foreach scene [sta::scenes] {
    set name $scene
    if {![dict exists $spef_corners $name]} {
      error "ECO_SPEF_CORNERS names no sign-off corner for the flow's corner $name"
    }
    read_spef -corner $scene [file join $::env(ECO_SPEF_DIR) [dict get $spef_corners $name].spef]
  }
} else {
  foreach scene [sta::scenes] {
    read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
  }
}

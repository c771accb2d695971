# ============================================================================
# global_place.tcl         Timing-driven global placement
# ============================================================================

source flow/stage.tcl
open_stage 3_scan

set place_density [expr {[info exists env(PLACE_DENSITY)] ? $env(PLACE_DENSITY) : 0.62}]
global_placement -timing_driven -density $place_density

save_stage 4_global_place

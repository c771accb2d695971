# ============================================================================
# report_place.tcl         Timing and size of the saved placed database
# ============================================================================

source flow/stage.tcl
open_stage 6_place
report_stage 6_place

# ============================================================================
# kit_lef.tcl              Physical views of the run-time kit
# ============================================================================

# SRAM macro of the level being built
set sram_macro [expr {[info exists ::env(SRAM_MACRO)] ? $::env(SRAM_MACRO) : "fakeram_256x64"}]

foreach lef [list asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a $sram_macro] {
    read_lef build/kit/lef/$lef.lef
}

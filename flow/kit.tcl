# ============================================================================
# kit.tcl                  Timing corners of the run-time kit
# ============================================================================

set kit build/kit

# SRAM macro of the level being built
set sram_macro [expr {[info exists ::env(SRAM_MACRO)] ? $::env(SRAM_MACRO) : "fakeram_256x64"}]

# Corners: setup at SS, hold at FF
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach flavour {LVT SLVT} {
        foreach family {SEQ INVBUF SIMPLE AO OA} {
            read_liberty -corner $corner [glob $kit/lib/asap7sc7p5t_${family}_${flavour}_${tag}_nldm_*]
        }
    }
}
read_liberty -corner slow $kit/lib/$sram_macro.lib
read_liberty -corner fast $kit/lib/${sram_macro}_fast.lib

# Wire parasitics before extraction
source $kit/rcx/setRC.tcl

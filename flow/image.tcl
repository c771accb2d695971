# ============================================================================
# image.tcl                Layout picture of a placed or routed DEF
# ============================================================================

set def_file $env(IMAGE_DEF)
set png_file $env(IMAGE_PNG)
set resolution [expr {[info exists env(IMAGE_RESOLUTION)] ? $env(IMAGE_RESOLUTION) : 0.1}]

source flow/kit_lef.tcl
read_def $def_file

# Cells with their M3 and M4 wiring: the rails and the supply grid hide
# them otherwise.
set hidden {}
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution $resolution {*}$hidden $png_file

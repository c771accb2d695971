# ============================================================================
# image.tcl                Layout picture of a placed or routed DEF
# ============================================================================

set def_file $env(IMAGE_DEF)
set png_file $env(IMAGE_PNG)
set resolution [expr {[info exists env(IMAGE_RESOLUTION)] ? $env(IMAGE_RESOLUTION) : 0.1}]

read_lef build/kit/lef/asap7_tech_1x_201209.lef
read_lef build/kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef build/kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef build/kit/lef/fakeram_256x64.lef
read_def $def_file

# Cells with their M3 and M4 wiring: the rails and the supply grid hide
# them otherwise.
set hidden {}
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution $resolution {*}$hidden $png_file

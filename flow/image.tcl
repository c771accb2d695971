# ============================================================================
# image.tcl                Layout picture of a placed DEF
# ============================================================================

set def_file $env(IMAGE_DEF)
set png_file $env(IMAGE_PNG)

read_lef build/kit/lef/asap7_tech_1x_201209.lef
read_lef build/kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef build/kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef build/kit/lef/fakeram_256x64.lef
read_def $def_file

# Cells only: the supply grid above M4 hides them otherwise.
set hidden {}
foreach layer {M5 M6 M7 M8 M9} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.1 {*}$hidden $png_file

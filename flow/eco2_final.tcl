# ============================================================================
# eco2_final.tcl           Database, netlist and parasitics of revision 1.4
# ============================================================================

source flow/stage.tcl
set final_dir $build_dir/final

foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64} {
    read_lef build/kit/lef/$lef.lef
}
read_def $final_dir/sod_top.def
source flow/kit.tcl
set antenna [check_antennas -report_file $report_dir/eco_antenna.rpt]

# The database is written before extraction, which drops the router's
# patches.
write_db $build_dir/8_eco.odb
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L DECAP* FILLER*} $final_dir/sod_top.v
extract_parasitics -ext_model_file build/kit/rcx/rcx_patterns.rules
write_spef $final_dir/sod_top.spef

puts "eco_final: $antenna antenna violations"
if {$antenna} {
    error "the changed nets break the antenna rule ($antenna violations)"
}

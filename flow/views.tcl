# ============================================================================
# views.tcl                Hand-off timing view and abstract of one corner
# ============================================================================

source flow/stage.tcl
set corner   $env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# One corner a session: with several loaded, a fast view takes the slow
# clock-to-output and hides hold misses at the level above.
read_db $build_dir/8_route.odb
foreach flavour {LVT SLVT} {
    foreach family {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob build/kit/lib/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_*]
    }
}
read_liberty build/kit/lib/fakeram_256x64.lib

set clock_tree_built 1
read_sdc constraints/sod_func.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final/sod_top.spef

write_timing_model -library_name sod_top_${corner} $view_dir/sod_top_${corner}.lib

# The abstract does not change with the corner, so the slow session writes it.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/sod_top.lef
}

# ============================================================================
# sod_common.sdc           Port drive, load and derates for every mode
# ============================================================================

# Port drive and load. The block's timing models leave them to the level
# above, which drives and loads the ports with its own cells and wires.
if {![info exists ::skip_port_environment]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
    set_load 5 [all_outputs]
    set_load 5 [all_inputs]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have one characterized corner, which the slow and fast analyses
# both use, so they carry a 10% derate in place of the usual 5%. The pattern
# takes fakeram_256x64 or fakeram7_128x64, whichever the level uses.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# Transition limits, binding at SS. The data limit sits below Liberty's
# 320 ps so that repair leaves margin on long nets; the clock limit keeps
# the trees' edges sharp enough for the 30 ps port-register spread.
set_max_transition 200 [current_design]
set_max_transition -clock_path 60 [all_clocks]

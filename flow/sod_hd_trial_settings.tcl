# ============================================================================
# sod_hd_trial_settings.tcl  Layout settings of sod_hd's trunk-beside-root trial
# ============================================================================

# The level's settings, with the SRAM branch's trunk beside the register
# tree's root, as in the stacked floorplan, so that the repeaters on its
# long wires go in ahead of the tap search (design review DR-67). The trial
# builds in its own folder and leaves the level's released layout as it is.
source flow/sod_hd_settings.tcl

set sram_trunk_beside_root 1

# The input port path that sign-off found 9.6 ps short of hold at FF in the
# first such run, reported at each step of the tree and route stages
set hold_trace_ports {luma_in_tuser[5]}

# Slew and capacitance repaired ahead of the route stage's hold repair, so
# that no later step resizes a cell that hold repair sized for its delay
# (runs/hd_hold_trace.rst)
set route_hold_after_design 1

# ============================================================================
# sod_views.sdc            Functional mode for the block timing models
# ============================================================================

# The functional constraints without port drive and load, which the level
# above supplies with its own cells and wires.
#
# The model writer drops exceptions given with -to. The scan_out ports keep
# plain clock-to-output arcs, without their one-period bound and hold waiver,
# so the level above times them as ordinary outputs in function. The clock
# crossings lie inside the block, where a model has no paths anyway.
set ::skip_port_environment 1
source constraints/sod_func.sdc

# ============================================================================
# unmatched.sdc            Deliberately bad: a budget on no port
# ============================================================================

source constraints/sod_func.sdc
set_output_delay 100 -clock core_clk [get_ports state_output_data*]

# ============================================================================
# clocks_only.sdc          Deliberately bad: clocks without port budgets
# ============================================================================

create_clock -name core_clk -period 961.5 [get_ports core_clk]
create_clock -name hclk     -period 2500  [get_ports hclk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

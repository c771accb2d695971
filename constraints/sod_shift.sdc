# ============================================================================
# sod_shift.sdc            Scan shift mode constraints
# ============================================================================

# Clocks from the tester (ps)
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk     -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 300 [get_clocks {core_clk hclk}]
set_clock_uncertainty -hold  8   [get_clocks {core_clk hclk}]

# Shift: every scan flop loads SI, every clock gate is held open and the
# raw reset pins bypass their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/sod_common.sdc

# ----------------------------------------------------------------------------
# Tester budgets, 40% of the shift period
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ahb_edge  [at_mean_arrival hclk]

# Scan chains 14 and 15 and the AHB-Lite port belong to hclk.
set hclk_in  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn scan_in[14] scan_in[15]}]
set hclk_out [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[14] scan_out[15]}]
set core_in  [get_ports {state_in_tdata* state_in_tvalid state_in_tuser* state_in_tlast state_out_tready
                         luma_in_tdata* luma_in_tvalid luma_in_tuser* luma_in_tlast
                         class_out_tready tile_out_tready core_rst_n scan_in[0] scan_in[1] scan_in[2]
                         scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                         scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_out [get_ports {state_in_tready state_out_tdata* state_out_tvalid state_out_tuser* state_out_tlast
                         luma_in_tready class_out_tdata* class_out_tvalid class_out_tuser class_out_tlast
                         tile_out_tdata* tile_out_tvalid tile_out_tuser tile_out_tlast scan_out[0] scan_out[1]
                         scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]
                         scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]

set_input_delay  {*}$core_edge -max 4000 $core_in
set_input_delay  {*}$core_edge -min 0    $core_in
set_output_delay {*}$core_edge -max 4000 $core_out
set_output_delay {*}$core_edge -min 0    $core_out

set_input_delay  {*}$ahb_edge -max 4000 $hclk_in
set_input_delay  {*}$ahb_edge -min 0    $hclk_in
set_output_delay {*}$ahb_edge -max 4000 $hclk_out
set_output_delay {*}$ahb_edge -min 0    $hclk_out

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# The tester clocks are independent, as core_clk and hclk are in function,
# and no chain crosses between them. Crossings keep a bound of one period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# The receiving synchronizer absorbs any arrival, so no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# The same bound from hclk into the core_clk domain.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# The receiving synchronizer absorbs any arrival, so no hold check.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

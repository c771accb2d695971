# ============================================================================
# sod_func.sdc             Functional mode constraints
# ============================================================================

# Clocks (ps)
create_clock -name core_clk -period 961.5 [get_ports core_clk]
create_clock -name hclk     -period 2500  [get_ports hclk]

set_clock_uncertainty -setup 28.85 [get_clocks core_clk]
set_clock_uncertainty -setup 75    [get_clocks hclk]
set_clock_uncertainty -hold  8     [get_clocks {core_clk hclk}]

# Test controls held off: scan shift and the raw-reset bypass exist only in
# the shift mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/sod_common.sdc

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the port registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ahb_edge  [at_mean_arrival hclk]

# State streams
set state_in  [get_ports -filter "direction == input"  state_*]
set state_out [get_ports -filter "direction == output" state_*]
set_input_delay  {*}$core_edge -max 625 $state_in
set_input_delay  {*}$core_edge -min 0   $state_in
set_output_delay {*}$core_edge -max 625 $state_out
set_output_delay {*}$core_edge -min 0   $state_out

# Luma stream
set luma_in  [get_ports -filter "direction == input"  luma_*]
set luma_out [get_ports -filter "direction == output" luma_*]
set_input_delay  {*}$core_edge -max 430 $luma_in
set_input_delay  {*}$core_edge -min 0   $luma_in
set_output_delay {*}$core_edge -max 430 $luma_out
set_output_delay {*}$core_edge -min 0   $luma_out

# Class and tile streams
set dsp_in  [get_ports -filter "direction == input"  {class_* tile_*}]
set dsp_out [get_ports -filter "direction == output" {class_* tile_*}]
set_input_delay  {*}$core_edge -max 385 $dsp_in
set_input_delay  {*}$core_edge -min 0   $dsp_in
set_output_delay {*}$core_edge -max 385 $dsp_out
set_output_delay {*}$core_edge -min 0   $dsp_out

# AHB-Lite
set ahb_in  [get_ports -filter "direction == input"  ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set_input_delay  {*}$ahb_edge -max 1250 $ahb_in
set_input_delay  {*}$ahb_edge -min 0    $ahb_in
set_output_delay {*}$ahb_edge -max 1250 $ahb_out
set_output_delay {*}$ahb_edge -min 0    $ahb_out

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# core_rst_n is asynchronous and enters only the core two-flop synchronizer,
# so its path is bounded to one core_clk period.
set_max_delay 961.5 -from [get_ports core_rst_n]
# The synchronizer absorbs any arrival, so core_rst_n has no hold check.
set_false_path -hold -from [get_ports core_rst_n]

# hresetn enters only the hclk two-flop synchronizer; one hclk period.
set_max_delay 2500 -from [get_ports hresetn]
# The synchronizer absorbs any arrival, so hresetn has no hold check.
set_false_path -hold -from [get_ports hresetn]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set scan_core_in  {}
set scan_core_out {}
for {set chain 0} {$chain < 14} {incr chain} {
    lappend scan_core_in  "scan_in\[$chain\]"
    lappend scan_core_out "scan_out\[$chain\]"
}
set scan_core_in  [get_ports $scan_core_in]
set scan_core_out [get_ports $scan_core_out]
set scan_hclk_in  [get_ports {scan_in[14] scan_in[15]}]
set scan_hclk_out [get_ports {scan_out[14] scan_out[15]}]

# With scan_en low, scan_in reaches only SI pins that the flops ignore, so
# it is no timed interface in function; one core_clk period bounds it.
set_max_delay 961.5 -from $scan_core_in
# The SI pins are ignored in function, so scan_in has no hold check.
set_false_path -hold -from $scan_core_in
# scan_out repeats the last flop of its chain and is read only in shift;
# one core_clk period bounds it in function.
set_max_delay 961.5 -to $scan_core_out
# scan_out is not observed in function, so it has no hold check.
set_false_path -hold -to $scan_core_out

# The hclk chains, bounded to one hclk period for the same reason.
set_max_delay 2500 -from $scan_hclk_in
# The SI pins are ignored in function, so scan_in has no hold check.
set_false_path -hold -from $scan_hclk_in
# scan_out of the hclk chains, read only in shift.
set_max_delay 2500 -to $scan_hclk_out
# scan_out is not observed in function, so it has no hold check.
set_false_path -hold -to $scan_hclk_out

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# core_clk and hclk are asynchronous. Status crosses to hclk by a
# synchronized request and acknowledge, bounded to one hclk period.
set_max_delay 2500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# The receiving synchronizer absorbs any arrival, so no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Settings cross to core_clk by the same handshake; one core_clk period.
set_max_delay 961.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# The receiving synchronizer absorbs any arrival, so no hold check.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

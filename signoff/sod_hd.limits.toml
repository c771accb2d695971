# sod_hd.limits.toml - sign-off limits of the derivative with 1,920-pixel line stores
kind = "block"
kit = "asap7"
cells = 51000                      # ceiling: twice the planned size, corrected to 25,500 placed cells
                                   # (LT_MODES = 3, full function) from the 47,000 estimate

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
macro_mw.fakeram7_128x64 = 3.0     # each SRAM at full access rate

# Clocks, by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9615                 # 1.04 GHz pixel clock
uncertainty_ns = [0.008, 0.02885]  # hold 8 ps, setup 3% of the period

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5                    # 400 MHz AHB-Lite clock
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.008, 0.3]

# Port budgets, by interface
[[timing.port]]
name = "state_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "luma_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "class_*"
modes = ["func"]
input_ns = [0.0, 0.385]
output_ns = [0.0, 0.385]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "tile_*"
modes = ["func"]
input_ns = [0.0, 0.385]
output_ns = [0.0, 0.385]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]              # tester budget, 40% of the shift period
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"                         # clocks, resets and test ports in every mode
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Throughput and latency of the sustained workload
[[goal]]
figure = "bench_line_pixels_per_cycle"
min = 1.0

[[goal]]
figure = "pixel_rate_gpix_s"
value = "bench_line_pixels_per_cycle / period_ns"
min = 1.04

[[goal]]
figure = "bench_state_latency_cycles"
max = 14

[[goal]]
figure = "bench_class_latency_cycles"
max = 20

# Die of the 1,920-pixel variant: core 1.4:1 at 54% of its own netlist
# with eleven fakeram7_128x64, about 151.5 x 109.4 um (16,570 um2)
[[goal]]
figure = "die_area_um2"
max = 16900

# Power on the sustained workload, with each SRAM taken at 3 mW as above
[[goal]]
figure = "power_mw"
max = 60.0

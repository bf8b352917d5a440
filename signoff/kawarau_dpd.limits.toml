kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 4.0, fakeram_256x128 = 6.0 }

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fb_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["dac_lclk*"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# COMBINER, WEST
[[timing.port]]
name = ["cmb_in_*"]
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["cmb_st_*"]
modes = ["func"]
output_ns = [0.0, 0.65]

# FEEDBACK, SOUTH
[[timing.port]]
name = ["fb_data*", "fb_valid"]
modes = ["func"]
input_ns = [0.3, 0.7]
against = "pin"

# DAC LANES, EAST
[[timing.port]]
name = ["dac*_data*"]
modes = ["func"]
output_ns = [0.03, -0.03]
against = "pin"

# RESET AND SCAN, NORTH
[[timing.port]]
name = ["core_rst_n", "scan_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# EVERY PORT
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT, LATENCY, ADAPTATION
[[goal]]
figure = "bench_samples_per_cycle"
min = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 15

[[goal]]
figure = "bench_iteration_cycles"
max = 16000

# OUTLINE
# Fixed at RTL freeze (743bd84): 53% of the frozen RTL's placed area with its clock
# tree (17,361 um2 of cells, taps and macros), as a 3:2 rectangle whose long edges
# face east and west.
[[goal]]
figure = "die_area_um2"
min = 33300
max = 33800

[[goal]]
figure = "die_aspect_ratio"
value = "die_height_um / die_width_um"
min = 1.48
max = 1.52

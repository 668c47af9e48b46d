kind = "block"
kit = "sky130hd"
cells = 58000                        # twice the specification's 29,000

[limits]
ir_drop_pct = 3                      # per rail

[routing]
top_layer = "met4"                   # signals on met1 to met4
top_supply_layer = "met5"            # grid on met4 and met5

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# CLOCKS
# Scan shift runs every clock at 20 MHz.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.475                   # 80.16 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 50.0                     # 20 MHz
uncertainty_ns = [0.05, 0.2]

# PORT BUDGETS
# Neighbours are clocked system-synchronously, so functional budgets are absolute and hold in both modes.
[[timing.port]]
name = ["adc_*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.2]

[[timing.port]]
name = ["fc_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = ["tp_*"]
modes = ["func", "shift"]
output_ns = [0.0, 2.8]

[[timing.port]]
name = ["ro_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_event_cycles"        # readout, one accepted event per 128 cycles
max = 128

[[goal]]
figure = "bench_max_capture_cycles"  # capture of one pretrigger
max = 64

[[goal]]
figure = "bench_max_trigger_latency" # last input word to trigger primitive
max = 14

# OUTLINE
# 46% start utilization at 1.4:1: 388,096 um2 of cells and taps over the core
# less 1,713,352 um2 of macros and the keep-outs, gaps and routing strips of
# the channels that route (runs/r09), which the floorplan solves at 2,934,019 um2.
[[goal]]
figure = "die_area_um2"
max = 2940000

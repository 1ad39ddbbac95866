kind = "block"
kit = "ihp-sg13g2"
cells = 100000

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times the workload's power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 9.009
uncertainty_ns = [0.05, 0.27]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 37.037
uncertainty_ns = [0.05, 0.27]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.27]

# PORT BUDGETS
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["fft_in*"]
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = ["win_*"]
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["fft_out*"]
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT
[[goal]]
figure = "bench_refresh_cycles"
max = 24576

[[goal]]
figure = "bench_offset_cycles"
max = 9

# OUTLINE
# The die at 64% utilization of the cells and macros placed at RTL freeze
# (4.966 mm2), 1.4:1, no denser than 66%.
[[goal]]
figure = "die_area_um2"
min = 7694700
max = 7932500

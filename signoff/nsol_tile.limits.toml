# nsol_tile: targets from the statement of work, SS 0.63 V 100 C, hold also at FF
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis
[power]
macro_mw = { fakeram_256x64 = 1.5, fakeregfile_128x64 = 1.5, fakeram7_64x256 = 3.0 }

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# port budgets
[[timing.port]]
name = ["load_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["bnd_in_*", "bnd_out_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.180]
output_ns = [0.0, 1.180]

[[timing.port]]
name = ["scan_*", "test_mode", "rst_n", "aresetn"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# throughput: an iteration over the full factor set within 3,200 cycles divided by the lane count
[[goal]]
figure = "iteration_cycles_times_lanes"
value = "bench_iteration_cycles * bench_lanes"
max = 3200

# outline of the base revision at RTL freeze: die 171.56 um wide and 257.31 um tall (aspect
# 1.5) at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 44150

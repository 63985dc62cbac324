# Barbacena-SLC specification limits, level slc_fast: the 105 MHz speed grade of revision A,
# judged on the same layout as slc
kind = "block"
kit = "sky130hd"

# ceiling on synthesized cells, twice the planned 80,000
cells = 160000

[limits]
size_ratio = 1.0
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# supply current taken for every macro
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0

# clocks: the core clock at 9.5 ns, the ring and scan shift as at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 9.5
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

# port budgets on the core clock keep their share of the period: 40/45% core, 50/50% DMA,
# 55/55% AXI, 50% timer
[[timing.port]]
name = ["core*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["dma_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

[[timing.port]]
name = ["tmr_*"]
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# scan shift at 25 MHz, every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# drivers and loads, clocks and resets included
[[timing.port]]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# workload figures
[[goal]]
figure = "bench_hit_latency_cycles"
max = 9

[[goal]]
figure = "bench_peak_lines_per_cycle"
min = 1.0

# a port sustains its queue depth in lines per nine cycles, at most one line every two
[[goal]]
figure = "port_throughput_margin"
value = "bench_port_lines_per_cycle - min(0.5, bench_queue_depth / 9)"
min = 0

# the outline of slc, fixed at RTL freeze: the 4:3 die at 55% utilization
[[goal]]
figure = "die_area_um2"
max = 6160000

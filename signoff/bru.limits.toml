# BRU specification limits (statement of work, Targets and Floorplan)
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the first estimate of 32,000 cells

[limits]
ir_drop_pct = 3                    # static IR drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

[timing]
max_slew_ns = 0.8                  # data nets; clock nets 0.4 ns in the SDC
max_delay_ns = 8.0                 # bound on pclk/core_clk crossings and asynchronous inputs

# Clocks: functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.6956                 # 115 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 25.0                   # 40 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.26]

# Clocks: scan shift
[[timing.clock]]
name = ["core_clk", "pclk"]
modes = ["shift"]
period_ns = 50.0                   # 20 MHz
uncertainty_ns = [0.05, 0.26]

# Port budgets: functional mode, by interface
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["dsc_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Port budgets: scan shift, every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Drivers and loads of clocks, resets and test ports
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput and latency (testbench FIGURE lines)
[[goal]]
figure = "bench_in_words_per_cycle"
min = 1.0

[[goal]]
figure = "bench_out_words_per_cycle"
min = 1.0

[[goal]]
figure = "bench_frag_cycles"
max = 2.0

[[goal]]
figure = "bench_eop_to_sop_cycles"
max = 14

# Outline (Floorplan): cells, scan flip-flops and macros at 52% of the core,
# sized from the synthesized netlist at RTL freeze; die 4251.84 um x 1077.30 um
[[goal]]
figure = "die_area_um2"
max = 4590000

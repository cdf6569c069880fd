# xeng_top: the X-engine with four xeng_tile partitions and eight 256x256 SRAMs
kind = "block"
kit = "asap7"
cells = 98000                  # twice the top's own planned 49,000 cells, as corrected at the first synthesis

[limits]
ir_drop_pct = 2.5              # the top's share of 3% per rail; each tile has 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 6.0   # at 1 GHz, for IR analysis

[timing]
max_delay_ns = 1.0             # crossings between clk and hclk, and the asynchronous resets

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "eg_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_cmacs_per_cycle"   # FIGURE cmacs_per_cycle, measured at the egress in the workload run
min = 64.0

[[goal]]
figure = "die_area_um2"            # the outline fixed at RTL freeze: 429.840 x 358.020 um
min = 153891.0
max = 153892.0

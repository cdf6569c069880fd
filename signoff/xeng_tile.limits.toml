# xeng_tile: the hardened partition, placed four times in xeng_top
kind = "block"
kit = "asap7"
cells = 48000                  # twice the tile's planned 24,000 cells

[limits]
ir_drop_pct = 0.5              # the tile's share of 3% per rail; the top has 2.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.0  # at 1 GHz, for IR analysis

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"            # the outline fixed at RTL freeze: 88.992 x 178.200 um, 53% starting utilization
min = 15858.0
max = 15859.0

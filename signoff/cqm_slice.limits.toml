kind = "block"
kit = "asap7"
# A ceiling on synthesis at twice the planned 22,000 cells, because synthesis
# settings alone move the count by half
cells = 44000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 4.0
fakeregfile_128x64 = 3.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# Outline fixed at RTL freeze, 63.504 x 128.520 um
[[goal]]
figure = "die_area_um2"
min = 8161
max = 8162

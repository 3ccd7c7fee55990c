kind = "block"
kit = "asap7"
# A ceiling on synthesis at twice the planned 17,000 cells of the top's own
# logic, because synthesis settings alone move the count by half
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_2048x39 = 6.0
fakeram7_256x32 = 2.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk_a", "scan_clk_b"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["rx_cmpl_*", "tx_cmpl_*", "db_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["wr0_*", "wr1_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "irq_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_dual_slice_events_per_kcycle"
min = 2000

[[goal]]
figure = "bench_single_ring_events_per_kcycle"
min = 1000

[[goal]]
figure = "bench_uncontended_latency_cycles"
max = 14

# Outline fixed at RTL freeze, 389.664 x 193.050 um
[[goal]]
figure = "die_area_um2"
min = 75224
max = 75225

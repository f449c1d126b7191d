kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 6.2375
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["core_clk", "apb_clk"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.21]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 2.85]

[[timing.port]]
name = ["out_*", "status_*"]
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["apb_*", "irq_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_trigger_cells_per_crossing"
min = 48

[[goal]]
figure = "bench_write_latency_cycles"
max = 8

[[goal]]
figure = "die_area_um2"
max = 4324680.0

kind = "block"
kit = "asap7"
# Twice the 26,683 cells synthesized at 128 region entries
cells = 54000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x34 = 2.5
macro_mw.fakeregfile_32x46 = 1.2

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.067
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.port]]
name = "lkp_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "pred_*"
modes = ["func"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.0, 0.535]
output_ns = [0.0, 0.535]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_lookup_rate_pct"
min = 100.0

[[goal]]
figure = "bench_latency_cycles"
max = 4

# The L outline drawn at 46% starting utilization, 162.43 x 162.00 um bounding box
[[goal]]
figure = "die_area_um2"
max = 26320.0

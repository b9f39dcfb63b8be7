# Revision E0: revision D1's function at speed grade C0's clock and port
# budgets, rebuilt with spare cells in an L whose bounding box is 10% smaller
# than A0's.
kind = "block"
kit = "asap7"
# Twice the 26,683 cells synthesized at 128 region entries, as for A0
cells = 54000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power scales with the clock: 2.5 and 1.2 mW at 937.5 MHz
[power]
macro_mw.fakeram7_256x34 = 2.85
macro_mw.fakeregfile_32x46 = 1.37

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9375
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

# Port budgets are speed grade C0's. Each keeps its share of the core cycle:
# 375, 425 and 535 ps of 1,067 ps are 329.5, 373.4 and 470.1 ps of 937.5 ps,
# taken as 330, 375 and 470 ps.
[[timing.port]]
name = "lkp_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "pred_*"
modes = ["func"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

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

# Area recovery: 10% below the 26,314 um2 bounding box of A0's L (162.43 x 162.00 um)
[[goal]]
figure = "die_area_um2"
max = 23680.0

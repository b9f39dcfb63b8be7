# Revision F0: a derivative of revision E0 with the tables in five two-port
# 128x64 register files (128 sets, both ways of a set in one 64-bit word) and
# 64 region entries, at speed grade C0's clock and port budgets.
kind = "block"
kit = "asap7"
# Twice the planned 19,000 cells: E0's 26,644 less about half of the region
# table's read, search and entries, which halve at 64 entries
cells = 38000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power at 937.5 MHz, scaled with the clock to 1,066.7 MHz. The 128x64
# register file's 3.0 mW is the plan's assumption for one 64-bit read every
# cycle and the table writes, against 2 x 2.5 mW for the two 256x34 macros of
# a table that it replaces.
[power]
macro_mw.fakeregfile_128x64 = 3.41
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

# Port budgets are speed grade C0's: 375, 425 and 535 ps of 1,067 ps are
# 329.5, 373.4 and 470.1 ps of 937.5 ps, taken as 330, 375 and 470 ps.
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

# With the table writes on their own port, no lookup gives a cycle to a write.
[[goal]]
figure = "bench_lookup_rate_pct"
min = 100.0

[[goal]]
figure = "bench_latency_cycles"
max = 4

# F0's outline follows from its starting utilization and its macro rows,
# which the floorplan check holds; no bounding-box figure is fixed before
# its trial synthesis.

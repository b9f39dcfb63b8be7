include = ["signoff/btb_c0.limits.toml", "signoff/btb_common.toml", "signoff/btb_response.toml", "signoff/btb_grade_c0.toml", "signoff/btb_bumps.toml"]
design = "d1/design.json"

[vars]
results = "build/flow/results/asap7/btb/d1"

[files]
synth = "build/d1/synth/btb.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# D1 is a metal-only ECO on the routed D0 database: its new registers and
# gates are D0's spare cells, rewired. The spare flops were on the clock
# trees' root nets and on the scan chains from D0 on.
[frozen]
start = "build/flow/results/asap7/btb/d0/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "V7", "V8", "M9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# region_multi plants one base in every region entry through scan_en, which
# only the RTL turns into a capture, so it runs here rather than among the
# design's bench runs, which the netlists repeat.
[[extra_bench]]
top = "btb_tb"
files = ["build/d1/tb/btb_model.sv", "build/d1/tb/btb_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=region_multi"]

# CROSSINGS
# D1's APB register and synchronizer are D0 spare flops, named as in D0.
[[crossing]]
scheme = "synchroniser"
from = ["spare_apb_flop_0"]
reason = "CTRL.ALT_DISABLE is a level held in its own APB register, the spare flop spare_apb_flop_0, and taken into the core through two spare core_clk flops in series that form a two-flop synchronizer"

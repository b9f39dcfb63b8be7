include = ["signoff/btb_f0.limits.toml", "signoff/btb_common.toml", "signoff/btb_response.toml", "signoff/btb_grade_c0.toml", "signoff/btb_f0_bumps.toml"]
design = "f0/design.json"

[vars]
results = "build/flow/results/asap7/btb/f0"

[files]
synth = "build/f0/synth/btb.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# region_multi plants one base in every region entry through scan_en, which
# only the RTL turns into a capture, so it runs here rather than among the
# design's bench runs, which the netlists repeat.
[[extra_bench]]
top = "btb_tb"
files = ["build/f0/tb/btb_model.sv", "build/f0/tb/btb_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=region_multi"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.alt_disable_q"]
reason = "CTRL.ALT_DISABLE is a level held in its own APB register and taken into the core through the two-flop synchronizer u_core_regs.u_sync_alt_disable"

include = ["signoff/btb_c0.limits.toml", "signoff/btb_common.toml", "signoff/btb_response.toml", "signoff/btb_grade_c0.toml", "signoff/btb_bumps.toml"]
design = "d0/design.json"

[vars]
results = "build/flow/results/asap7/btb/d0"

[files]
synth = "build/d0/synth/btb.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# region_multi plants one base in every region entry through scan_en, which
# only the RTL turns into a capture, so it runs here rather than among the
# design's bench runs, which the netlists repeat.
[[extra_bench]]
top = "btb_tb"
files = ["build/d0/tb/btb_model.sv", "build/d0/tb/btb_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=region_multi"]

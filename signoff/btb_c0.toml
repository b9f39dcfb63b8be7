include = ["signoff/btb_c0.limits.toml", "signoff/btb_common.toml", "signoff/btb_response.toml", "signoff/btb_grade_c0.toml", "signoff/btb_bumps.toml"]
design = "c0/design.json"

[vars]
results = "build/flow/results/asap7/btb/c0_eco"

[files]
synth = "build/c0/synth/btb.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

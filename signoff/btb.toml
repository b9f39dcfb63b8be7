include = ["signoff/btb.limits.toml", "signoff/btb_common.toml", "signoff/btb_response.toml", "signoff/btb_shift_ports.toml", "signoff/btb_bumps.toml"]
design = "design.json"

[vars]
results = "build/flow/results/asap7/btb/base"

[files]
synth = "build/synth/btb.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/btb.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/btb.sdc"]

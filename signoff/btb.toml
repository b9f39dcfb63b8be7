include = "signoff/btb.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[files]
synth = "build/synth/btb.v"
def = "build/flow/results/asap7/btb/base/3_place.def"

[[mode]]
name = "func"
sdc = ["flow/btb.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/btb.sdc"]

# Port budgets of the functional mode hold in shift mode too.
[[timing.port]]
name = "lkp_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "pred_*"
modes = ["shift"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "upd_*"
modes = ["shift"]
input_ns = [0.0, 0.535]
output_ns = [0.0, 0.535]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# The scan ports face the tester's own registers beside the block.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

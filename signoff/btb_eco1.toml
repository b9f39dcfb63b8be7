include = ["signoff/btb.limits.toml", "signoff/btb_common.toml", "signoff/btb_response.toml", "signoff/btb_shift_ports.toml", "signoff/btb_bumps.toml"]
design = "eco/eco1_design.json"

[vars]
results = "build/flow/results/asap7/btb/eco1"

[files]
synth = "build/eco1/synth/btb.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# With ECO 1 in, bit 90 carries the select mux control and is timed to the
# clock, so the A0 provision bound is left out.
[[mode]]
name = "func"
sdc = ["flow/btb.sdc"]
vars = { eco1_in = "1" }

[[mode]]
name = "shift"
sdc = ["flow/btb.sdc"]
vars = { eco1_in = "1" }

# ECO 1 is placed and routed on the routed A0 database.
[frozen]
start = "build/flow/results/asap7/btb/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "V7", "V8", "M9"]
except = [
  "u_update.use_alternate_q*", "u_update.u3_train_q*", "u_update.u3_alternate_used_q*",
  "u_update.u2_meta_q[86]*", "u_update.u2_meta_q[87]*", "u_update.u2_meta_q[88]*",
]
reason = "the new registers of ECO 1 join existing leaf nets of the core clock tree"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400

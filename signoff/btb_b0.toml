include = ["signoff/btb.limits.toml", "signoff/btb_common.toml", "signoff/btb_response.toml", "signoff/btb_shift_ports.toml", "signoff/btb_bumps.toml"]
design = "eco/b0_design.json"

[vars]
results = "build/flow/results/asap7/btb/b0"

[files]
synth = "build/b0/synth/btb.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# ECO 1 is in, so the A0 provision bound is left out.
[[mode]]
name = "func"
sdc = ["flow/btb.sdc"]
vars = { eco1_in = "1" }

[[mode]]
name = "shift"
sdc = ["flow/btb.sdc"]
vars = { eco1_in = "1" }

# ECO 2 is placed and routed on the routed ECO 1 database.
[frozen]
start = "build/flow/results/asap7/btb/eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "V7", "V8", "M9"]
except = ["u_apb.region_block_q*", "u_core_regs.u_sync_region_block.*"]
reason = "the new registers of ECO 2 join existing leaf nets of the core and APB clock trees"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.region_block_q"]
reason = "CTRL.REGION_BLOCK is a level held in its own APB register and taken into the core through the two-flop synchronizer u_core_regs.u_sync_region_block"

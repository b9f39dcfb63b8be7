include = ["signoff/btb_e0.limits.toml", "signoff/btb_common.toml", "signoff/btb_grade_c0.toml", "signoff/btb_e0_bumps.toml"]
design = "e0/design.json"

[vars]
results = "build/flow/results/asap7/btb/e0"

[files]
synth = "build/e0/synth/btb.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# region_multi plants one base in every region entry through scan_en, which
# only the RTL turns into a capture, so it runs here rather than among the
# design's bench runs, which the netlists repeat.
[[extra_bench]]
top = "btb_tb"
files = ["build/e0/tb/btb_model.sv", "build/e0/tb/btb_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=region_multi"]

# CROSSINGS
[[crossing]]
scheme = "qualified"
from = ["u_core_regs.response_rdata", "u_core_regs.response_error"]
reason = "held from the acknowledge until the APB side has completed the access, since after a core reset the core takes no request until it has seen the request low, and taken by APB only after the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.alt_disable_q"]
reason = "CTRL.ALT_DISABLE is a level held in its own APB register and taken into the core through the two-flop synchronizer u_core_regs.u_sync_alt_disable"

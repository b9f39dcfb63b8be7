# Speed grade C0's modes, shift-mode port budgets and ECO 2's crossing,
# shared by every revision built at 937.5 ps: C0, D0 and D1.

# Each holds ECO 1, so the A0 provision bound is left out, and runs the core
# clock of speed grade C0.
[[mode]]
name = "func"
sdc = ["flow/btb.sdc"]
vars = { eco1_in = "1", speed_grade = "c0" }

[[mode]]
name = "shift"
sdc = ["flow/btb.sdc"]
vars = { eco1_in = "1", speed_grade = "c0" }

# Port budgets of the functional mode hold in shift mode too.
[[timing.port]]
name = "lkp_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "pred_*"
modes = ["shift"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "upd_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.region_block_q"]
reason = "CTRL.REGION_BLOCK is a level held in its own APB register and taken into the core through the two-flop synchronizer u_core_regs.u_sync_region_block"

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

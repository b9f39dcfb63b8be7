[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
  "lkp_addr[18]", "lkp_addr[19]", "lkp_addr[20]", "lkp_addr[21]", "lkp_addr[22]", "lkp_addr[23]",
  "lkp_addr[24]", "lkp_addr[25]", "lkp_addr[26]", "lkp_addr[27]", "lkp_addr[28]", "lkp_addr[29]",
  "lkp_addr[30]", "lkp_addr[31]", "lkp_addr[32]", "lkp_addr[33]", "lkp_addr[34]", "lkp_addr[35]",
  "lkp_addr[36]", "lkp_addr[37]", "lkp_addr[38]", "lkp_addr[39]", "lkp_addr[40]", "lkp_addr[41]",
  "lkp_addr[42]", "lkp_addr[43]", "lkp_addr[44]", "lkp_addr[45]", "lkp_addr[46]", "lkp_addr[47]",
  "lkp_addr[0]", "lkp_addr[1]",
]
reason = "the lookup hashes address bits 17:2 only, and instructions are 4-byte aligned"

[[allow]]
what = "unread_input"
names = ["upd_target[0]", "upd_target[1]"]
reason = "instructions are 4-byte aligned"

[[allow]]
what = "unread_input"
names = [
  "apb_paddr[0]", "apb_paddr[1]", "apb_penable",
  "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]",
  "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
  "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
  "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "registers sit at word addresses, an access starts in its first psel cycle, and no register has a writable bit above 12"

[[allow]]
what = "constant_output"
names = ["pred_target[0]", "pred_target[1]"]
reason = "targets are 4-byte aligned"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "the reset synchronizers are on no chain, so in shift mode they act as in functional mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q", "u_core_regs.acknowledge_q", "u_apb.ctrl_q", "u_lookup_ctrl.init_done_q", "u_core_reset.stage2_q"]
reason = "four-phase request and acknowledge, the two control bits, and the initialization and core reset status, each a level through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_addr", "u_apb.request_write", "u_apb.request_wdata"]
reason = "held from the request until its acknowledge, and taken by the core only after the synchronized request"

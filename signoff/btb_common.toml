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

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.response_rdata", "u_core_regs.response_error"]
reason = "held from the acknowledge until the request falls, and taken by APB only after the synchronized acknowledge"

# POWER
# Bumps are 16 um pads on a 25 um checkerboard, so that each rail's bumps
# stand 50 um apart. Each feeds its rail's M9 straps under it at three points
# 6 um apart.
[power]
sources.VDD = [
  ["M9", 15.66, 11.0], ["M9", 15.66, 17.0], ["M9", 15.66, 23.0], ["M9", 22.86, 11.0],
  ["M9", 22.86, 17.0], ["M9", 22.86, 23.0], ["M9", 15.66, 61.0], ["M9", 15.66, 67.0],
  ["M9", 15.66, 73.0], ["M9", 22.86, 61.0], ["M9", 22.86, 67.0], ["M9", 22.86, 73.0],
  ["M9", 15.66, 111.0], ["M9", 15.66, 117.0], ["M9", 15.66, 123.0], ["M9", 22.86, 111.0],
  ["M9", 22.86, 117.0], ["M9", 22.86, 123.0], ["M9", 37.26, 36.0], ["M9", 37.26, 42.0],
  ["M9", 37.26, 48.0], ["M9", 44.46, 36.0], ["M9", 44.46, 42.0], ["M9", 44.46, 48.0],
  ["M9", 37.26, 86.0], ["M9", 37.26, 92.0], ["M9", 37.26, 98.0], ["M9", 44.46, 86.0],
  ["M9", 44.46, 92.0], ["M9", 44.46, 98.0], ["M9", 37.26, 136.0], ["M9", 37.26, 142.0],
  ["M9", 37.26, 148.0], ["M9", 44.46, 136.0], ["M9", 44.46, 142.0], ["M9", 44.46, 148.0],
  ["M9", 66.06, 11.0], ["M9", 66.06, 17.0], ["M9", 66.06, 23.0], ["M9", 73.26, 11.0],
  ["M9", 73.26, 17.0], ["M9", 73.26, 23.0], ["M9", 66.06, 61.0], ["M9", 66.06, 67.0],
  ["M9", 66.06, 73.0], ["M9", 73.26, 61.0], ["M9", 73.26, 67.0], ["M9", 73.26, 73.0],
  ["M9", 66.06, 111.0], ["M9", 66.06, 117.0], ["M9", 66.06, 123.0], ["M9", 73.26, 111.0],
  ["M9", 73.26, 117.0], ["M9", 73.26, 123.0], ["M9", 87.66, 36.0], ["M9", 87.66, 42.0],
  ["M9", 87.66, 48.0], ["M9", 94.86, 36.0], ["M9", 94.86, 42.0], ["M9", 94.86, 48.0],
  ["M9", 109.26, 11.0], ["M9", 109.26, 17.0], ["M9", 109.26, 23.0], ["M9", 116.46, 11.0],
  ["M9", 116.46, 17.0], ["M9", 116.46, 23.0], ["M9", 123.66, 11.0], ["M9", 123.66, 17.0],
  ["M9", 123.66, 23.0], ["M9", 109.26, 61.0], ["M9", 109.26, 67.0], ["M9", 109.26, 73.0],
  ["M9", 116.46, 61.0], ["M9", 116.46, 67.0], ["M9", 116.46, 73.0], ["M9", 123.66, 61.0],
  ["M9", 123.66, 67.0], ["M9", 123.66, 73.0], ["M9", 138.06, 36.0], ["M9", 138.06, 42.0],
  ["M9", 138.06, 48.0], ["M9", 145.26, 36.0], ["M9", 145.26, 42.0], ["M9", 145.26, 48.0],
]
sources.VSS = [
  ["M9", 12.06, 36.0], ["M9", 12.06, 42.0], ["M9", 12.06, 48.0], ["M9", 19.26, 36.0],
  ["M9", 19.26, 42.0], ["M9", 19.26, 48.0], ["M9", 12.06, 86.0], ["M9", 12.06, 92.0],
  ["M9", 12.06, 98.0], ["M9", 19.26, 86.0], ["M9", 19.26, 92.0], ["M9", 19.26, 98.0],
  ["M9", 12.06, 136.0], ["M9", 12.06, 142.0], ["M9", 12.06, 148.0], ["M9", 19.26, 136.0],
  ["M9", 19.26, 142.0], ["M9", 19.26, 148.0], ["M9", 40.86, 11.0], ["M9", 40.86, 17.0],
  ["M9", 40.86, 23.0], ["M9", 48.06, 11.0], ["M9", 48.06, 17.0], ["M9", 48.06, 23.0],
  ["M9", 40.86, 61.0], ["M9", 40.86, 67.0], ["M9", 40.86, 73.0], ["M9", 48.06, 61.0],
  ["M9", 48.06, 67.0], ["M9", 48.06, 73.0], ["M9", 40.86, 111.0], ["M9", 40.86, 117.0],
  ["M9", 40.86, 123.0], ["M9", 48.06, 111.0], ["M9", 48.06, 117.0], ["M9", 48.06, 123.0],
  ["M9", 62.46, 36.0], ["M9", 62.46, 42.0], ["M9", 62.46, 48.0], ["M9", 69.66, 36.0],
  ["M9", 69.66, 42.0], ["M9", 69.66, 48.0], ["M9", 62.46, 86.0], ["M9", 62.46, 92.0],
  ["M9", 62.46, 98.0], ["M9", 69.66, 86.0], ["M9", 69.66, 92.0], ["M9", 69.66, 98.0],
  ["M9", 62.46, 136.0], ["M9", 62.46, 142.0], ["M9", 62.46, 148.0], ["M9", 69.66, 136.0],
  ["M9", 69.66, 142.0], ["M9", 69.66, 148.0], ["M9", 84.06, 11.0], ["M9", 84.06, 17.0],
  ["M9", 84.06, 23.0], ["M9", 91.26, 11.0], ["M9", 91.26, 17.0], ["M9", 91.26, 23.0],
  ["M9", 98.46, 11.0], ["M9", 98.46, 17.0], ["M9", 98.46, 23.0], ["M9", 84.06, 61.0],
  ["M9", 84.06, 67.0], ["M9", 84.06, 73.0], ["M9", 91.26, 61.0], ["M9", 91.26, 67.0],
  ["M9", 91.26, 73.0], ["M9", 98.46, 61.0], ["M9", 98.46, 67.0], ["M9", 98.46, 73.0],
  ["M9", 112.86, 36.0], ["M9", 112.86, 42.0], ["M9", 112.86, 48.0], ["M9", 120.06, 36.0],
  ["M9", 120.06, 42.0], ["M9", 120.06, 48.0], ["M9", 134.46, 11.0], ["M9", 134.46, 17.0],
  ["M9", 134.46, 23.0], ["M9", 141.66, 11.0], ["M9", 141.66, 17.0], ["M9", 141.66, 23.0],
  ["M9", 148.86, 11.0], ["M9", 148.86, 17.0], ["M9", 148.86, 23.0], ["M9", 134.46, 61.0],
  ["M9", 134.46, 67.0], ["M9", 134.46, 73.0], ["M9", 141.66, 61.0], ["M9", 141.66, 67.0],
  ["M9", 141.66, 73.0], ["M9", 148.86, 61.0], ["M9", 148.86, 67.0], ["M9", 148.86, 73.0],
]

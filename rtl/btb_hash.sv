// Index and tag hash of the five prediction tables.
module btb_hash (
  input  logic [15:0] pc,
  input  logic [29:0] history,
  output logic [39:0] index,
  output logic [34:0] tag
);

  logic [7:0] pc_index;
  logic [6:0] pc_tag;

  logic [7:0] fold8_l4;
  logic [7:0] fold8_l8;
  logic [7:0] fold8_l16;
  logic [7:0] fold8_l30;
  logic [6:0] fold7_l4;
  logic [6:0] fold7_l8;
  logic [6:0] fold7_l16;
  logic [6:0] fold7_l30;

  assign pc_index = pc[7:0] ^ pc[15:8];
  assign pc_tag   = pc[14:8];

  // HISTORY FOLDS
  assign fold8_l4  = {4'd0, history[3:0]};
  assign fold8_l8  = history[7:0];
  assign fold8_l16 = history[7:0] ^ history[15:8];
  assign fold8_l30 = history[7:0] ^ history[15:8] ^ history[23:16] ^ {2'd0, history[29:24]};

  assign fold7_l4  = {3'd0, history[3:0]};
  assign fold7_l8  = history[6:0] ^ {6'd0, history[7]};
  assign fold7_l16 = history[6:0] ^ history[13:7] ^ {5'd0, history[15:14]};
  assign fold7_l30 = history[6:0] ^ history[13:7] ^ history[20:14] ^ history[27:21] ^ {5'd0, history[29:28]};

  // INDICES
  assign index[7:0]   = pc[7:0];
  assign index[15:8]  = pc_index ^ fold8_l4;
  assign index[23:16] = pc_index ^ fold8_l8;
  assign index[31:24] = pc_index ^ fold8_l16;
  assign index[39:32] = pc_index ^ fold8_l30;

  // TAGS
  assign tag[6:0]   = pc_tag;
  assign tag[13:7]  = pc_tag ^ fold7_l4;
  assign tag[20:14] = pc_tag ^ fold7_l8;
  assign tag[27:21] = pc_tag ^ fold7_l16;
  assign tag[34:28] = pc_tag ^ fold7_l30;

endmodule

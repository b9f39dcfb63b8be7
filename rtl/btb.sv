// Region-compressed branch target predictor, top level.
module btb #(
  parameter int REGION_ENTRIES = 128
) (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // LOOKUP
  input  logic        lkp_valid,
  output logic        lkp_ready,
  input  logic [47:0] lkp_addr,
  input  logic        lkp_restart,
  input  logic [4:0]  lkp_restart_qtag,
  input  logic        lkp_restart_taken,

  // PREDICTION
  output logic        pred_valid,
  output logic        pred_hit,
  output logic [47:0] pred_target,
  output logic [4:0]  pred_qtag,

  // UPDATE
  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [4:0]  upd_qtag,
  input  logic        upd_taken,
  input  logic [47:0] upd_target,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // SCAN
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  assign lkp_ready   = 1'b0;
  assign pred_valid  = 1'b0;
  assign pred_hit    = 1'b0;
  assign pred_target = '0;
  assign pred_qtag   = '0;
  assign upd_ready   = 1'b0;
  assign apb_prdata  = '0;
  assign apb_pready  = 1'b0;
  assign apb_pslverr = 1'b0;
  assign scan_out    = '0;

endmodule

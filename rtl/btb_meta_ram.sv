// Metadata queue storage, two register-file macros side by side.
module btb_meta_ram (
  input  logic        clk,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [91:0] wdata,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [91:0] rdata
);

  // LOW HALF
  fakeregfile_32x46 u_ram_lo (
    .rdata_out (rdata[45:0]),
    .wdata_in  (wdata[45:0]),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wmask_in  ({46{1'b1}}),
    .wen_in    (wen),
    .ren_in    (ren),
    .wclk      (clk),
    .rclk      (clk)
  );

  // HIGH HALF
  fakeregfile_32x46 u_ram_hi (
    .rdata_out (rdata[91:46]),
    .wdata_in  (wdata[91:46]),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wmask_in  ({46{1'b1}}),
    .wen_in    (wen),
    .ren_in    (ren),
    .wclk      (clk),
    .rclk      (clk)
  );

endmodule

// Writes, masked writes and reads of the 128x64 register-file model.
`timescale 1ns/1ps
module register_file_tb;

  logic        clk = 1'b0;
  logic        ren = 1'b0;
  logic        wen = 1'b0;
  logic [6:0]  raddr = '0;
  logic [6:0]  waddr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] wmask = '1;
  logic [63:0] rdata;
  logic        rclk;
  logic        wclk;
  int          collide;

  // The write clock lags the read clock as a gated clock's tree may.
  always #0.46875 clk = ~clk;
  assign rclk = clk;
  assign #0.1 wclk = clk;

  fakeregfile_128x64 u_ram (
    .rdata_out (rdata),
    .wdata_in  (wdata),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wmask_in  (wmask),
    .wen_in    (wen),
    .ren_in    (ren),
    .wclk      (wclk),
    .rclk      (rclk)
  );

  task automatic expect_word(logic [63:0] expected);
    if (rdata !== expected) begin
      $error("read %h, expected %h", rdata, expected);
    end
  endtask

  initial begin
    if (!$value$plusargs("collide=%d", collide)) begin
      collide = 0;
    end

    // WRITES AND A MASKED WRITE
    @(negedge clk);
    wen = 1'b1; waddr = 7'd5; wdata = 64'h1234_5678_9abc_def0;
    @(negedge clk);
    waddr = 7'd5; wmask = {32'h0, 32'hffff_ffff}; wdata = 64'h0;
    @(negedge clk);
    wen = 1'b0; ren = 1'b1; raddr = 7'd5;
    @(negedge clk);
    expect_word(64'h1234_5678_0000_0000);

    // A READ AND A WRITE OF OTHER WORDS IN ONE CYCLE
    wen = 1'b1; waddr = 7'd6; wmask = '1; wdata = 64'h55;
    @(negedge clk);
    wen = 1'b0; raddr = 7'd6;
    @(negedge clk);
    expect_word(64'h55);

    // A READ AND A WRITE OF ONE WORD, WHICH THE MODEL MUST FLAG
    raddr = 7'd9; wen = 1'b1; waddr = collide ? 7'd9 : 7'd10;
    @(negedge clk);
    ren = 1'b0; wen = 1'b0;
    @(negedge clk);
    $display("register file bench done");
    $finish;
  end

endmodule

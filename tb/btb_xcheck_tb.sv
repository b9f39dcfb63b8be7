`timescale 1ns/1ps

module btb_xcheck_tb;

  localparam int CYCLES = 1200;

  // CLOCKS AND RESETS
  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b1;
  logic presetn = 1'b1;

  always #0.5335 clk = !clk;
  always #5.0 pclk = !pclk;

  // PORTS
  logic        lkp_valid = 1'b0;
  logic        lkp_ready;
  logic [47:0] lkp_addr = '0;
  logic        pred_valid;
  logic        pred_hit;
  logic [47:0] pred_target;
  logic [4:0]  pred_qtag;
  logic        upd_valid = 1'b0;
  logic        upd_ready;
  logic [4:0]  upd_qtag = '0;
  logic        upd_taken = 1'b0;
  logic [47:0] upd_target = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  btb dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .lkp_valid         (lkp_valid),
    .lkp_ready         (lkp_ready),
    .lkp_addr          (lkp_addr),
    .lkp_restart       (1'b0),
    .lkp_restart_qtag  (5'd0),
    .lkp_restart_taken (1'b0),
    .pred_valid        (pred_valid),
    .pred_hit          (pred_hit),
    .pred_target       (pred_target),
    .pred_qtag         (pred_qtag),
    .upd_valid         (upd_valid),
    .upd_ready         (upd_ready),
    .upd_qtag          (upd_qtag),
    .upd_taken         (upd_taken),
    .upd_target        (upd_target),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  // CONTROL OUTPUTS MUST BE KNOWN ONCE THEIR RESET HAS ACTED
  bit core_checked;
  bit apb_checked;
  int unknowns;

  always @(negedge clk)
    if (core_checked && $isunknown({lkp_ready, upd_ready, pred_valid, pred_hit, pred_qtag})) begin
      unknowns++;
      $error("core control output unknown after reset: lkp_ready %b upd_ready %b pred_valid %b pred_hit %b pred_qtag %b",
             lkp_ready, upd_ready, pred_valid, pred_hit, pred_qtag);
    end

  always @(negedge pclk)
    if (apb_checked && $isunknown({apb_pready, apb_pslverr})) begin
      unknowns++;
      $error("APB control output unknown after reset: apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr);
    end

  // FOUR BLOCKS THAT ALL BRANCH TO THE SECOND, EACH PREDICTION UPDATED IN ORDER
  logic [47:0] loop_block [4] = '{48'h0000_1234_5600, 48'h0000_2345_6740, 48'h0000_3456_7880, 48'h0000_1234_59c0};
  logic [4:0]  pending_tag [$];
  int          step;
  int          deliveries;
  int          hits;

  always @(negedge clk) begin
    if (core_checked) begin
      lkp_valid = 1'b1;
      lkp_addr = loop_block[step % 4];
      upd_valid = pending_tag.size() > 0;
      if (upd_valid) begin
        upd_qtag = pending_tag[0];
        upd_taken = 1'b1;
        upd_target = loop_block[1];
      end
    end
  end

  always @(posedge clk) begin
    if (lkp_valid && lkp_ready) step <= step + 1;
    if (upd_valid && upd_ready) void'(pending_tag.pop_front());
    if (pred_valid === 1'b1) begin
      pending_tag.push_back(pred_qtag);
      deliveries++;
      if (pred_hit === 1'b1) hits++;
    end
  end

  // APB ACCESSES
  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] data);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    for (int waits = 0; waits < 50; waits++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge clk);
    core_checked = 1'b1;
    repeat (2) @(posedge pclk);
    apb_checked = 1'b1;
    #2 presetn = 1'b1;
    apb_access(1'b0, 12'h004, 32'd0);
    apb_access(1'b0, 12'h014, 32'd0);
    #0.3 rst_n = 1'b1;

    repeat (300) @(posedge clk);
    apb_access(1'b0, 12'h000, 32'd0);
    apb_access(1'b1, 12'h010, 32'd0);
    apb_access(1'b0, 12'h014, 32'd0);
    apb_access(1'b0, 12'h00C, 32'd0);
    apb_access(1'b0, 12'h008, 32'd0);
    apb_access(1'b0, 12'h040, 32'd0);
    repeat (CYCLES - 300) @(posedge clk);
    lkp_valid = 1'b0;
    repeat (40) @(posedge clk);
    apb_access(1'b1, 12'h030, 32'h0000_0200);
    apb_access(1'b0, 12'h034, 32'd0);
    apb_access(1'b1, 12'h030, 32'h0000_1000);
    apb_access(1'b0, 12'h034, 32'd0);

    $display("%0d predictions, %0d hits", deliveries, hits);
    if (deliveries < 500 || hits < 100) $error("too little traffic to judge");
    if (unknowns == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d unknown control outputs", unknowns);
    $finish;
  end

endmodule

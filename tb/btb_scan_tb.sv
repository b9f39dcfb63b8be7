`timescale 1ns/1ps

module btb_scan_tb;

  localparam int CHAINS = 8;
  localparam int CHECKED = 256;  // cycles compared after each chain is full

  // CLOCKS
  // Both clocks shift at 100 MHz, in step, because no chain mixes them.
  logic clk  = 1'b0;
  logic pclk = 1'b0;

  always #5.0 clk = !clk;
  always #5.0 pclk = !pclk;

  // PORTS
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        lkp_ready;
  logic        pred_valid;
  logic        pred_hit;
  logic [47:0] pred_target;
  logic [4:0]  pred_qtag;
  logic        upd_ready;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  btb dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .pclk              (pclk),
    .presetn           (1'b1),
    .lkp_valid         (1'b0),
    .lkp_ready         (lkp_ready),
    .lkp_addr          (48'd0),
    .lkp_restart       (1'b0),
    .lkp_restart_qtag  (5'd0),
    .lkp_restart_taken (1'b0),
    .pred_valid        (pred_valid),
    .pred_hit          (pred_hit),
    .pred_target       (pred_target),
    .pred_qtag         (pred_qtag),
    .upd_valid         (1'b0),
    .upd_ready         (upd_ready),
    .upd_qtag          (5'd0),
    .upd_taken         (1'b0),
    .upd_target        (48'd0),
    .apb_psel          (1'b0),
    .apb_penable       (1'b0),
    .apb_pwrite        (1'b0),
    .apb_paddr         (12'd0),
    .apb_pwdata        (32'd0),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // SHIFT AND COMPARE
  // Every link of a chain inverts (the scan flops have QN only), so a bit
  // leaves a chain of L flops L edges after it entered, inverted when L is odd.
  int length [CHAINS];
  bit sent [CHAINS][$];
  int cycles;
  int errors;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan chain %0d: no +length%0d given", chain, chain);
      end
      cycles = (length[chain] + CHECKED > cycles) ? length[chain] + CHECKED : cycles;
    end

    errors = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
        sent[chain].push_back(scan_in[chain]);
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        entered = cycle - length[chain] + 1;
        if (entered >= 0 && entered < CHECKED) begin
          if (scan_out[chain] !== (sent[chain][entered] ^ 1'(length[chain] % 2))) begin
            errors++;
            if (errors <= 10) begin
              $error("scan chain %0d: bit %0d left as %b after %0d flops, sent %b",
                chain, entered, scan_out[chain], length[chain], sent[chain][entered]);
            end
          end
        end
      end
    end

    if (errors > 0) begin
      $error("SCAN FAIL: %0d bits wrong", errors);
    end else begin
      $display("SCAN PASS: %0d bits through each of %0d chains (%0d to %0d flops)", CHECKED, CHAINS,
        length.min()[0], length.max()[0]);
    end
    $finish;
  end

endmodule

// Simulation model of the 128x64 two-port register-file macro.
module fakeregfile_128x64 (
  rdata_out,
  wdata_in,
  raddr_in,
  waddr_in,
  wmask_in,
  wen_in,
  ren_in,
  wclk,
  rclk
);

  output reg [63:0] rdata_out;
  input      [63:0] wdata_in;
  input      [6:0]  raddr_in;
  input      [6:0]  waddr_in;
  input      [63:0] wmask_in;
  input             wen_in;
  input             ren_in;
  input             wclk;
  input             rclk;

  // A quarter of the 937.5 ps core period. Two edges closer than this fall
  // in one core cycle, whatever skew the two gated clocks have.
  parameter real CYCLE_QUARTER_NS = 0.234;

  reg [63:0] mem [0:127];

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // SAME-WORD CHECK
  // The macro does not define a read and a write of one word in one cycle.
  // Each enabled edge is stamped, and the later edge of a pair compares the
  // stamps, so the order of the two blocks in a time step does not matter.
  // Blocking assignments let the second block of a time step see the first.
  realtime   read_time;
  realtime   write_time;
  reg        read_seen;
  reg        write_seen;
  reg  [6:0] read_addr;
  reg  [6:0] write_addr;
  realtime   cycle_quarter;

  initial begin
    read_seen     = 1'b0;
    write_seen    = 1'b0;
    cycle_quarter = CYCLE_QUARTER_NS * 1.0ns;
  end

  /* verilator lint_off BLKSEQ */
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      read_seen = 1'b1;
      read_time = $realtime;
      read_addr = raddr_in;
      if (write_seen && $realtime - write_time < cycle_quarter && write_addr == raddr_in) begin
        $error("fakeregfile_128x64 %m: read and write of word %0d in one cycle at %0t", raddr_in, $time);
      end
    end
  end

  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      write_seen = 1'b1;
      write_time = $realtime;
      write_addr = waddr_in;
      if (read_seen && $realtime - read_time < cycle_quarter && read_addr == waddr_in) begin
        $error("fakeregfile_128x64 %m: read and write of word %0d in one cycle at %0t", waddr_in, $time);
      end
    end
  end
  /* verilator lint_on BLKSEQ */

endmodule

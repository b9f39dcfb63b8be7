// Simulation model of the 256x34 single-port table macro.
module fakeram7_256x34 (
  rd_out,
  wd_in,
  addr_in,
  we_in,
  ce_in,
  clk
);

  output reg [33:0] rd_out;
  input      [33:0] wd_in;
  input      [7:0]  addr_in;
  input             we_in;
  input             ce_in;
  input             clk;

  reg [33:0] mem [0:255];

  // A read in a write cycle returns the old word.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {34{1'bx}};
    end
  end

endmodule

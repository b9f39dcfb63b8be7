// Speculative path history with restart repair.
module btb_history (
  input  logic        clk,
  input  logic        rst_n,

  // S2 PUSH
  input  logic        push,
  input  logic [3:0]  push_offset,       // delivered target offset bits 3:0

  // RESTART
  input  logic        restart,           // accepted in this cycle
  input  logic        restart_taken,
  input  logic [3:0]  restart_addr,      // lkp_addr bits 5:2
  input  logic [29:0] checkpoint,        // metadata read data, the cycle after the restart

  output logic [29:0] history
);

  logic [29:0] history_q;
  logic        repair_q;
  logic        repair_taken_q;
  logic [3:0]  repair_addr_q;
  logic [29:0] repaired;
  logic [29:0] base;

  // RESTART CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repair_q       <= 1'b0;
      repair_taken_q <= 1'b0;
      repair_addr_q  <= '0;
    end else begin
      repair_q <= restart;
      if (restart) begin
        repair_taken_q <= restart_taken;
        repair_addr_q  <= restart_addr;
      end
    end
  end

  // REPAIR
  assign repaired = repair_taken_q
                  ? {checkpoint[27:0], repair_addr_q[3] ^ repair_addr_q[1], repair_addr_q[2] ^ repair_addr_q[0]}
                  : checkpoint;
  assign base = repair_q ? repaired : history_q;

  // PUSH
  // The push of the lookup in S2 lands on top of a repair in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_q <= '0;
    end else if (push) begin
      history_q <= {base[27:0], push_offset[3] ^ push_offset[1], push_offset[2] ^ push_offset[0]};
    end else begin
      history_q <= base;
    end
  end

  assign history = history_q;

endmodule

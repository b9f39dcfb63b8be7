// Merging queue of table writes waiting for a write slot.
module btb_write_queue (
  input  logic        clk,
  input  logic        rst_n,

  // PUSH
  input  logic [1:0]  write_push,
  input  logic [2:0]  write_table0,
  input  logic        write_way0,
  input  logic [7:0]  write_index0,
  input  logic [33:0] write_word0,
  input  logic [2:0]  write_table1,
  input  logic        write_way1,
  input  logic [7:0]  write_index1,
  input  logic [33:0] write_word1,

  // LEVELS
  input  logic [4:0]  write_reserved,
  output logic [4:0]  write_occupancy,
  output logic        write_force_next,

  // DRAIN
  output logic        write_head_valid,
  output logic [2:0]  write_head_table,
  output logic        write_head_way,
  output logic [7:0]  write_head_index,
  output logic [33:0] write_head_word,
  input  logic        write_pop
);

  localparam int DEPTH = 16;

  logic [11:0] key_q [DEPTH];   // table, way and index
  logic [33:0] word_q [DEPTH];
  logic [DEPTH-1:0] valid_q;
  logic [3:0]  head_q;
  logic [3:0]  tail_q;
  logic [4:0]  count_q;

  logic [11:0] key0;
  logic [11:0] key1;
  logic [DEPTH-1:0] remain;
  logic [DEPTH-1:0] hit0;
  logic [DEPTH-1:0] hit1;
  logic        append0;
  logic        append1;
  logic [3:0]  slot0;
  logic [3:0]  slot1;
  logic [4:0]  count_after_pop;
  logic        force_kept;
  logic        force_popped;

  assign key0 = {write_table0, write_way0, write_index0};
  assign key1 = {write_table1, write_way1, write_index1};

  // MERGE
  // Both pushes of one cycle never share a key, because the allocation is
  // always in a table above the provider, so hit0 and hit1 never overlap.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      remain[i] = valid_q[i] && !(write_pop && head_q == 4'(i));
      hit0[i]   = remain[i] && key_q[i] == key0;
      hit1[i]   = remain[i] && key_q[i] == key1;
    end
  end

  assign append0 = write_push[0] && hit0 == '0;
  assign append1 = write_push[1] && hit1 == '0;
  assign slot0   = tail_q;
  assign slot1   = tail_q + 4'(append0);

  // ENTRIES
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!rst_n) begin
        key_q[i]  <= '0;
        word_q[i] <= '0;
      end else if (append0 && slot0 == 4'(i)) begin
        key_q[i]  <= key0;
        word_q[i] <= write_word0;
      end else if (append1 && slot1 == 4'(i)) begin
        key_q[i]  <= key1;
        word_q[i] <= write_word1;
      end else if (write_push[0] && hit0[i]) begin
        word_q[i] <= write_word0;
      end else if (write_push[1] && hit1[i]) begin
        word_q[i] <= write_word1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!rst_n) begin
        valid_q[i] <= 1'b0;
      end else if ((append0 && slot0 == 4'(i)) || (append1 && slot1 == 4'(i))) begin
        valid_q[i] <= 1'b1;
      end else if (write_pop && head_q == 4'(i)) begin
        valid_q[i] <= 1'b0;
      end
    end
  end

  // POINTERS
  assign count_after_pop = count_q - 5'(write_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q  <= '0;
      tail_q  <= '0;
      count_q <= '0;
    end else begin
      head_q  <= head_q + 4'(write_pop);
      tail_q  <= tail_q + 4'(append0) + 4'(append1);
      count_q <= count_after_pop + 5'(append0) + 5'(append1);
    end
  end

  // HEAD
  assign write_head_valid = count_q != '0;
  assign write_head_table = key_q[head_q][11:9];
  assign write_head_way   = key_q[head_q][8];
  assign write_head_index = key_q[head_q][7:0];
  assign write_head_word  = word_q[head_q];

  // FORCED DRAIN
  // Both counts are taken at the start of the cycle. The pop arrives late,
  // so both outcomes are formed first and the pop only selects.
  assign force_kept       = count_q >= 5'd1 && 6'(count_q) + 6'(write_reserved) >= 6'd10;
  assign force_popped     = count_q >= 5'd2 && 6'(count_q) + 6'(write_reserved) >= 6'd11;
  assign write_occupancy  = count_q;
  assign write_force_next = write_pop ? force_popped : force_kept;

endmodule

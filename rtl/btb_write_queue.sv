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
  logic [DEPTH-1:0] head_select;
  logic [DEPTH-1:0] match0;
  logic [DEPTH-1:0] match1;

  assign key0 = {write_table0, write_way0, write_index0};
  assign key1 = {write_table1, write_way1, write_index1};

  // MATCH
  // Keys in the queue are unique, so a write matches one entry at most. The
  // two writes of one cycle never share a key, because the allocation is
  // always in a table above the provider.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      head_select[i] = head_q == 4'(i);
      match0[i]      = valid_q[i] && key_q[i] == key0;
      match1[i]      = valid_q[i] && key_q[i] == key1;
    end
  end

  // PLANS
  // The pop and the pushes arrive late, so the targets of both writes are
  // formed for a kept head (plan 0) and a popped head (plan 1) first, and
  // those signals only pick one. A write that matches the popped head is
  // appended, because the head leaves in this cycle.
  logic [DEPTH-1:0] at_tail;
  logic [DEPTH-1:0] after_tail;
  logic [DEPTH-1:0] remain [2];
  logic [DEPTH-1:0] merge0 [2];
  logic [DEPTH-1:0] merge1 [2];
  logic [1:0]       append0;
  logic [1:0]       append1;
  logic [DEPTH-1:0] target0 [2];
  logic [DEPTH-1:0] target1_alone [2];
  logic [DEPTH-1:0] target1_behind [2];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      at_tail[i]    = tail_q == 4'(i);
      after_tail[i] = tail_q + 4'd1 == 4'(i);
    end
    for (int plan = 0; plan < 2; plan++) begin
      remain[plan]         = plan == 1 ? ~head_select : '1;
      merge0[plan]         = match0 & remain[plan];
      merge1[plan]         = match1 & remain[plan];
      append0[plan]        = merge0[plan] == '0;
      append1[plan]        = merge1[plan] == '0;
      target0[plan]        = merge0[plan] | (append0[plan] ? at_tail : '0);
      target1_alone[plan]  = merge1[plan] | (append1[plan] ? at_tail : '0);
      target1_behind[plan] = merge1[plan] | (append1[plan] ? (append0[plan] ? after_tail : at_tail) : '0);
    end
  end

  logic [DEPTH-1:0] take0;
  logic [DEPTH-1:0] take1;
  logic [DEPTH-1:0] leave;
  logic [1:0]       appended;

  assign take0    = write_push[0] ? target0[write_pop] : '0;
  assign take1    = !write_push[1] ? '0 : write_push[0] ? target1_behind[write_pop] : target1_alone[write_pop];
  assign leave    = write_pop ? head_select : '0;
  assign appended = 2'(write_push[0] && append0[write_pop]) + 2'(write_push[1] && append1[write_pop]);

  // ENTRIES
  // A merge rewrites the key with its own value, so key and word share
  // their selects.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!rst_n) begin
        valid_q[i] <= 1'b0;
        key_q[i]   <= '0;
        word_q[i]  <= '0;
      end else begin
        valid_q[i] <= take0[i] || take1[i] || (valid_q[i] && !leave[i]);
        if (take0[i]) begin
          key_q[i]  <= key0;
          word_q[i] <= write_word0;
        end else if (take1[i]) begin
          key_q[i]  <= key1;
          word_q[i] <= write_word1;
        end
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q  <= '0;
      tail_q  <= '0;
      count_q <= '0;
    end else begin
      head_q  <= head_q + 4'(write_pop);
      tail_q  <= tail_q + 4'(appended);
      count_q <= count_q - 5'(write_pop) + 5'(appended);
    end
  end

  // HEAD
  assign write_head_valid = count_q != '0;
  assign write_head_table = key_q[head_q][11:9];
  assign write_head_way   = key_q[head_q][8];
  assign write_head_index = key_q[head_q][7:0];
  assign write_head_word  = word_q[head_q];

  // DRAIN TIMEOUT
  // A lookup offered in every cycle leaves no open slot, and writes below the
  // threshold would never drain. They are forced out after 32 cycles.
  logic [5:0] drain_wait_q;
  logic [5:0] drain_wait_next;

  always_comb begin
    if (write_pop || count_q == '0) begin
      drain_wait_next = '0;
    end else if (drain_wait_q == 6'd32) begin
      drain_wait_next = drain_wait_q;
    end else begin
      drain_wait_next = drain_wait_q + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_wait_q <= '0;
    end else begin
      drain_wait_q <= drain_wait_next;
    end
  end

  // FORCED DRAIN
  // Both counts are taken at the start of the cycle, less this cycle's pop. The
  // timeout applies to the kept head alone, because a pop clears it.
  logic force_kept;
  logic force_popped;

  assign force_kept       = count_q >= 5'd1 && (6'(count_q) + 6'(write_reserved) >= 6'd10 || drain_wait_next == 6'd32);
  assign force_popped     = count_q >= 5'd2 && 6'(count_q) + 6'(write_reserved) >= 6'd11;
  assign write_occupancy  = count_q;
  assign write_force_next = write_pop ? force_popped : force_kept;

endmodule

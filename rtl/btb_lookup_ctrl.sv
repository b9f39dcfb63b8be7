// Slot plan, queue pointers, restarts and table macro pins of the lookup pipeline.
module btb_lookup_ctrl (
  input  logic         clk,
  input  logic         rst_n,

  // LOOKUP PORT
  input  logic         lkp_valid,
  output logic         lkp_ready,
  input  logic [15:0]  lkp_pc,             // lkp_addr bits 17:2
  input  logic         lkp_restart,
  input  logic [4:0]   lkp_restart_qtag,

  // S1
  output logic         s1_start,
  output logic         s1_restart,
  output logic [15:0]  s1_pc,
  input  logic [39:0]  s1_index,

  // S2 AND S3
  input  logic         s2_live,
  input  logic         s2_hit,
  input  logic         s3_valid,
  input  logic         s3_hit,
  input  logic [15:0]  s3_offset,

  // METADATA QUEUE
  output logic [4:0]   queue_tail,
  output logic [4:0]   queue_occupancy,
  output logic         meta_wen,
  output logic [4:0]   meta_waddr,
  output logic         meta_ren,
  output logic [4:0]   meta_raddr,
  input  logic         meta_read_request,
  input  logic [4:0]   meta_read_qtag,
  output logic         meta_read_grant,
  output logic         meta_read_tag_ok,

  // WRITE QUEUE
  input  logic         write_force_next,
  input  logic         write_head_valid,
  input  logic [2:0]   write_head_table,
  input  logic         write_head_way,
  input  logic [7:0]   write_head_index,
  input  logic [33:0]  write_head_word,
  output logic         write_pop,

  // ARRAY READS
  input  logic         array_read_request,
  input  logic [12:0]  array_read_select,
  output logic         array_read_done,
  output logic [33:0]  array_read_data,
  output logic [6:0]   region_array_index,
  input  logic [31:0]  region_array_entry,

  // TABLE MACROS
  output logic [9:0]   table_ce,
  output logic [9:0]   table_we,
  output logic [79:0]  table_addr,          // way 2t+w in bits 8(2t+w)+7 to 8(2t+w)
  output logic [33:0]  table_wdata,
  input  logic [339:0] table_rdata,

  // STATUS AND EVENTS
  output logic         init_done,
  output logic         event_lookup,
  output logic         event_hit,
  output logic         event_write,
  output logic         event_restart,
  output logic         error_restart
);

  typedef enum logic [2:0] {
    PLAN_SWEEP,
    PLAN_TARGET,
    PLAN_WRITE,
    PLAN_ARRAY,
    PLAN_PORT
  } plan_e;

  plan_e       plan_q;
  plan_e       plan_next;
  logic        lkp_ready_q;
  logic        lookup_allowed_q;
  logic [7:0]  sweep_index_q;
  logic        init_done_q;
  logic [4:0]  head_q;
  logic [4:0]  tail_q;
  logic [4:0]  array_wait_q;
  logic        array_done_q;
  logic [9:0]  array_way_q;
  logic        array_region_q;
  logic [31:0] region_entry_q;

  // SLOT OF THIS CYCLE
  logic lookup_start;
  logic restart_offered;
  logic restart_accept;
  logic sweep_slot;
  logic target_slot;
  logic open_slot;
  logic array_pending;
  logic array_choice;
  logic array_slot;
  logic write_slot;

  assign sweep_slot      = plan_q == PLAN_SWEEP;
  assign target_slot     = plan_q == PLAN_TARGET;
  assign restart_offered = lkp_valid & lkp_restart;
  assign restart_accept  = lkp_ready_q & restart_offered;
  assign array_pending   = array_read_request & ~array_done_q;

  // A restart is taken only in a port slot, and a target lookup gives way to an
  // offered one. The pins pick between two flops to keep the macro select short.
  assign lookup_start = lkp_valid & (lkp_restart ? lkp_ready_q : lookup_allowed_q);

  // A port or target cycle that starts no lookup goes to an array read, else a write.
  assign open_slot    = (plan_q == PLAN_PORT || target_slot) & ~lookup_start;
  assign array_choice = (plan_q == PLAN_ARRAY) | ((plan_q == PLAN_PORT || target_slot) & array_pending);
  assign array_slot   = array_pending & ((plan_q == PLAN_ARRAY) | open_slot);
  assign write_slot   = write_head_valid & ((plan_q == PLAN_WRITE) | (open_slot & ~array_pending));

  assign s1_start   = lookup_start;
  assign s1_restart = restart_accept;
  assign s1_pc      = target_slot ? s3_offset : lkp_pc;

  // TABLE MACRO PINS
  logic [9:0] write_way;
  logic [9:0] array_way;
  logic [7:0] other_addr;

  always_comb begin
    for (int m = 0; m < 10; m++) begin
      write_way[m] = (write_head_table == 3'(m / 2)) & (write_head_way == m[0]);
      array_way[m] = ~array_read_select[12] & (array_read_select[11:9] == 3'(m / 2)) & (array_read_select[8] == m[0]);
    end
  end

  // The non-lookup address comes from registers alone. Only the last mux waits for lkp_valid.
  always_comb begin
    if (sweep_slot) begin
      other_addr = sweep_index_q;
    end else if (array_choice) begin
      other_addr = array_read_select[7:0];
    end else begin
      other_addr = write_head_index;
    end
  end

  always_comb begin
    for (int m = 0; m < 10; m++) begin
      table_ce[m]          = lookup_start | sweep_slot | (write_slot & write_way[m]) | (array_slot & array_way[m]);
      table_we[m]          = sweep_slot | (write_slot & write_way[m]);
      table_addr[8*m +: 8] = lookup_start ? s1_index[8*(m/2) +: 8] : other_addr;
    end
  end

  assign table_wdata = sweep_slot ? '0 : write_head_word;
  assign write_pop   = write_slot;

  // SWEEP
  logic sweep_next;

  assign sweep_next = sweep_slot & (sweep_index_q != 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_index_q <= '0;
      init_done_q   <= 1'b0;
    end else begin
      if (sweep_slot) begin
        sweep_index_q <= sweep_index_q + 8'd1;
      end
      if (sweep_slot & ~sweep_next) begin
        init_done_q <= 1'b1;
      end
    end
  end

  assign init_done = init_done_q;

  // METADATA QUEUE
  // The sweep also clears the metadata entries. A restart that names an entry never
  // written since reset then repairs the history with zeros.
  logic [4:0] restart_distance;
  logic       restart_live;
  logic       s3_write;
  logic       head_advance;
  logic [4:0] head_next;
  logic [4:0] tail_next;

  assign queue_occupancy  = tail_q - head_q;
  assign restart_distance = lkp_restart_qtag - head_q;
  assign restart_live     = (restart_distance < queue_occupancy) | (lkp_restart_qtag == head_q - 5'd1);
  assign s3_write         = s3_valid & ~restart_accept;

  assign meta_wen   = sweep_slot | s3_write;
  assign meta_waddr = sweep_slot ? sweep_index_q[4:0] : tail_q;
  assign meta_ren   = restart_accept | meta_read_request;
  assign meta_raddr = restart_accept ? lkp_restart_qtag : meta_read_qtag;

  assign meta_read_grant  = meta_read_request & ~restart_accept;
  assign meta_read_tag_ok = (head_q != tail_q) & (meta_read_qtag == head_q);
  assign head_advance     = meta_read_grant & meta_read_tag_ok;

  assign head_next = head_q + 5'(head_advance);

  always_comb begin
    if (restart_accept) begin
      tail_next = restart_live ? lkp_restart_qtag + 5'd1 : head_q;
    end else begin
      tail_next = tail_q + 5'(s3_write);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
    end else begin
      head_q <= head_next;
      tail_q <= tail_next;
    end
  end

  assign queue_tail = tail_q;

  // CREDITS
  // The count is formed for every outcome of a restart, and the lookup pins only
  // steer the last select. A live restart keeps the entries up to N and adds its
  // own lookup. Port and target lookups stop at 30, and the 31st credit is kept
  // for a restart that was offered and not accepted. Without it a held target
  // can take every freed credit while the restart waits.
  logic [4:0] occupancy_next;
  logic [5:0] credit_count;
  logic       credit_ok_port;
  logic       credit_ok_offered;
  logic       credit_ok_restart;
  logic       credit_ok_next;

  assign occupancy_next    = tail_q + 5'(s3_valid) - head_q - 5'(meta_read_request & meta_read_tag_ok);
  assign credit_count      = 6'(occupancy_next) + 6'(lookup_start) + 6'(s2_live);
  assign credit_ok_port    = credit_count <= 6'd29;
  assign credit_ok_offered = credit_count <= 6'd30;
  assign credit_ok_restart = (restart_distance >= queue_occupancy) | (restart_distance <= 5'd27);

  always_comb begin
    if (restart_accept) begin
      credit_ok_next = credit_ok_restart;
    end else if (restart_offered) begin
      credit_ok_next = credit_ok_offered;
    end else begin
      credit_ok_next = credit_ok_port;
    end
  end

  // ARRAY READS
  logic [4:0] array_wait_next;
  logic       array_force_next;

  always_comb begin
    if (array_slot | ~array_pending) begin
      array_wait_next = '0;
    end else if (array_wait_q == 5'd16) begin
      array_wait_next = array_wait_q;
    end else begin
      array_wait_next = array_wait_q + 5'd1;
    end
  end

  assign array_force_next   = array_wait_next == 5'd16;
  assign region_array_index = array_read_select[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      array_wait_q   <= '0;
      array_done_q   <= 1'b0;
      array_way_q    <= '0;
      array_region_q <= 1'b0;
      region_entry_q <= '0;
    end else begin
      array_wait_q   <= array_wait_next;
      array_done_q   <= array_slot;
      array_way_q    <= array_way & {10{array_slot}};
      array_region_q <= array_slot & array_read_select[12];
      region_entry_q <= region_array_entry;   // the entry at the start of the slot
    end
  end

  // Tables 5 to 7 select no macro and read as zero.
  logic [9:0][33:0] word;

  assign word = table_rdata;

  always_comb begin
    array_read_data = {2'b00, region_entry_q & {32{array_region_q}}};
    for (int m = 0; m < 10; m++) begin
      array_read_data = array_read_data | (word[m] & {34{array_way_q[m]}});
    end
  end

  assign array_read_done = array_done_q;

  // SLOT PLAN
  logic target_next;
  logic lookup_plan_next;

  assign target_next = s2_hit | (target_slot & ~lookup_start & ~restart_offered);

  always_comb begin
    if (sweep_next) begin
      plan_next = PLAN_SWEEP;
    end else if (target_next) begin
      plan_next = PLAN_TARGET;
    end else if (write_force_next) begin
      plan_next = PLAN_WRITE;
    end else if (array_force_next) begin
      plan_next = PLAN_ARRAY;
    end else begin
      plan_next = PLAN_PORT;
    end
  end

  assign lookup_plan_next = (plan_next == PLAN_PORT) | (plan_next == PLAN_TARGET);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_q           <= PLAN_SWEEP;
      lkp_ready_q      <= 1'b0;
      lookup_allowed_q <= 1'b0;
    end else begin
      plan_q           <= plan_next;
      lkp_ready_q      <= (plan_next == PLAN_PORT) & credit_ok_next;
      lookup_allowed_q <= lookup_plan_next & credit_ok_next;
    end
  end

  assign lkp_ready = lkp_ready_q;

  // EVENTS
  assign event_lookup  = lookup_start;
  assign event_hit     = s3_hit;
  assign event_write   = write_slot;
  assign event_restart = restart_accept;
  assign error_restart = restart_accept & ~restart_live;

endmodule

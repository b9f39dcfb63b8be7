module btb_model #(
  parameter int REGION_ENTRIES = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lkp_valid,
  input  logic [47:0] lkp_addr,
  input  logic        lkp_restart,
  input  logic [4:0]  lkp_restart_qtag,
  input  logic        lkp_restart_taken,
  input  logic        upd_valid,
  input  logic [4:0]  upd_qtag,
  input  logic        upd_taken,
  input  logic [47:0] upd_target,
  output logic        lkp_ready,
  output logic        upd_ready,
  output logic        pred_valid,
  output logic        pred_hit,
  output logic [47:0] pred_target,
  output logic [4:0]  pred_qtag
);

  // SLOT PLANS
  localparam int PLAN_SWEEP  = 0;
  localparam int PLAN_TARGET = 1;
  localparam int PLAN_WRITE  = 2;
  localparam int PLAN_PORT   = 3;
  localparam int PLAN_ARRAY  = 4;

  localparam int SWEEP_CYCLES      = 256;
  localparam int WRITE_QUEUE_DEPTH = 16;
  localparam int DRAIN_THRESHOLD   = 10;
  localparam int DRAIN_TIMEOUT     = 32;
  localparam int CREDIT_LIMIT      = 29;   // one more for a restart that was turned away
  localparam int HISTORY_CYCLES    = 65536;
  localparam logic [15:0] LFSR_SEED = 16'hACE1;

  // CONTROL, WRITTEN BY THE TESTBENCH IN QUIET MOMENTS
  bit predict_en = 1'b1;
  bit alloc_en   = 1'b1;

  // RESET SYNCHRONIZER
  logic [1:0] core_sync = 2'b00;
  wire        in_reset  = !core_sync[1];

  // TABLE MACROS AND REGION TABLE
  logic [33:0] table_word [5][2][256];
  logic [29:0] region_base  [REGION_ENTRIES];
  bit          region_valid [REGION_ENTRIES];
  bit          region_ref   [REGION_ENTRIES];
  int          hand;

  // METADATA QUEUE
  logic [91:0] meta_word  [32];
  bit          meta_known [32];
  logic [4:0]  head;
  logic [4:0]  tail;

  // LOOKUP PIPELINE
  int          cycle;
  int          plan;
  bit          credit_ok;
  bit          credit_kept;
  bit          target_pending;
  logic [15:0] target_offset;
  logic [29:0] history;

  bit          s2_valid;
  logic [15:0] s2_pc;
  logic [29:0] s2_checkpoint;
  logic [9:0][33:0] s2_read;

  bit          s3_valid;
  bit          s3_hit;
  logic [15:0] s3_offset;
  logic [6:0]  s3_pointer;
  logic [91:0] s3_meta;

  bit          repair_pending;
  logic [29:0] repair_checkpoint;
  bit          repair_taken;
  logic [47:0] repair_addr;

  // UPDATE ENGINE
  int          buffer_count;
  logic [4:0]  buffer_qtag   [2];
  bit          buffer_taken  [2];
  logic [47:0] buffer_target [2];
  bit          upd_ready_q;

  bit          u2_valid;
  bit          u2_taken;
  logic [47:0] u2_target;
  logic [91:0] u2_meta;

  bit          u3_valid;
  bit          u3_taken;
  logic [47:0] u3_target;
  logic [91:0] u3_meta;
  bit          u3_match [REGION_ENTRIES];

  logic [15:0] lfsr;

  // WRITE QUEUE
  int          pending_writes;
  int          drain_wait;
  int          pending_table [WRITE_QUEUE_DEPTH + 2];
  int          pending_way   [WRITE_QUEUE_DEPTH + 2];
  int          pending_index [WRITE_QUEUE_DEPTH + 2];
  logic [33:0] pending_word  [WRITE_QUEUE_DEPTH + 2];

  // ERROR FLAGS AND COUNTERS
  logic [2:0]  err;
  int unsigned lookups;
  int unsigned hits;
  int unsigned writes;
  int unsigned restarts;
  int unsigned updates;

  // PER-CYCLE RECORD FOR SNAPSHOT AND LEVEL CHECKS
  int unsigned count_record  [HISTORY_CYCLES][5];
  logic [12:0] levels_record [HISTORY_CYCLES];
  logic [2:0]  err_record    [HISTORY_CYCLES];

  // COVERAGE
  int          cover_table_alloc [5];
  int          cover_aging_draws;
  int          cover_aging_overwrites;
  int          cover_aging_into_upper;
  int          cover_region_allocs;
  int          cover_region_replacements;
  int          cover_bypass_same;
  int          cover_bypass_masked;
  int          cover_forced_writes;
  int          cover_timeout_writes;
  int          cover_forced_array_reads;
  int          cover_merges;
  int          cover_two_write_decisions;
  int          cover_stall_queue;
  int          cover_stall_hand;
  int          cover_held_cycles;
  int          cover_target_drops;
  int          cover_credit_fails;
  int          cover_kept_credit_restarts;
  int          cover_restart_dead;
  int          cover_restart_spare;
  int          cover_restart_blocks_issue;
  int          cover_tag_drops;
  int          cover_ref_races;
  int          cover_max_pending;
  int          cover_max_queue;
  int          cover_alternate_equal;
  int          cover_alternate_unequal;
  int          cover_new_alternate_equal;
  int          cover_new_alternate_unequal;
  bit          cover_pointer [10][REGION_ENTRIES];

  int          model_errors;

  // OUTPUTS
  assign lkp_ready   = !in_reset && plan == PLAN_PORT && credit_ok;
  assign upd_ready   = !in_reset && upd_ready_q;
  assign pred_valid  = !in_reset && s3_valid;
  assign pred_hit    = s3_valid && s3_hit;
  assign pred_target = pred_hit ? {region_base[s3_pointer], s3_offset, 2'b00} : 48'd0;
  assign pred_qtag   = tail;

  // HASH
  function automatic int history_length(int table_number);
    case (table_number)
      1: return 4;
      2: return 8;
      3: return 16;
      4: return 30;
      default: return 0;
    endcase
  endfunction

  function automatic logic [7:0] fold8(logic [29:0] value, int length);
    logic [7:0] folded = '0;
    for (int b = 0; b < length; b++) folded[b % 8] ^= value[b];
    return folded;
  endfunction

  function automatic logic [6:0] fold7(logic [29:0] value, int length);
    logic [6:0] folded = '0;
    for (int b = 0; b < length; b++) folded[b % 7] ^= value[b];
    return folded;
  endfunction

  function automatic logic [7:0] hash_index(int table_number, logic [15:0] pc, logic [29:0] path);
    if (table_number == 0) return pc[7:0];
    return pc[7:0] ^ pc[15:8] ^ fold8(path, history_length(table_number));
  endfunction

  function automatic logic [6:0] hash_tag(int table_number, logic [15:0] pc, logic [29:0] path);
    if (table_number == 0) return pc[14:8];
    return pc[14:8] ^ fold7(path, history_length(table_number));
  endfunction

  function automatic logic [29:0] push_history(logic [29:0] path, logic [15:0] offset);
    return {path[27:0], offset[3] ^ offset[1], offset[2] ^ offset[0]};
  endfunction

  function automatic logic [33:0] entry(bit valid, logic [6:0] tag, logic [1:0] confidence,
                                        bit useful, logic [15:0] offset, logic [6:0] pointer);
    return {valid, tag, confidence, useful, offset, pointer};
  endfunction

  function automatic bit useful_bit(logic [91:0] meta, int table_number, int way);
    if (table_number == 0) return meta[88 + way];
    return meta[80 + 2 * (table_number - 1) + way];
  endfunction

  task automatic model_error(string message);
    model_errors++;
    $display("BENCH FAIL in the model, cycle %0d: %s", cycle, message);
    $error("%s", message);
  endtask

  // QUERIES FROM THE TESTBENCH
  function automatic int queue_count();
    return int'((tail - head) & 5'h1f);
  endfunction

  function automatic logic [31:0] levels_now();
    return {19'd0, 5'(pending_writes), 3'd0, 5'(queue_count())};
  endfunction

  function automatic bit restart_live(logic [4:0] named);
    return int'((named - head) & 5'h1f) < queue_count() || named == head - 5'd1;
  endfunction

  // Provider of a lookup against the tables as they stand: {hit, table, way, offset, pointer}
  function automatic logic [27:0] provider_now(logic [15:0] pc, logic [29:0] path);
    logic [33:0] word;
    for (int t = 4; t >= 0; t--)
      for (int w = 0; w < 2; w++) begin
        word = table_word[t][w][hash_index(t, pc, path)];
        if (word[33] && word[32:26] == hash_tag(t, pc, path)) return {1'b1, 3'(t), 1'(w), word[22:7], word[6:0]};
      end
    return '0;
  endfunction

  function automatic int pointers_seen(int way);
    int count = 0;
    for (int r = 0; r < REGION_ENTRIES; r++) count += int'(cover_pointer[way][r]);
    return count;
  endfunction

  function automatic logic [31:0] region_word(int index);
    return {region_valid[index], region_ref[index], region_base[index]};
  endfunction

  function automatic bit engine_idle();
    return buffer_count == 0 && !u2_valid && !u3_valid && pending_writes == 0;
  endfunction

  function automatic bit lookups_idle();
    return !s2_valid && !s3_valid;
  endfunction

  function automatic bit hand_resting();
    return !(region_valid[hand] && region_ref[hand]);
  endfunction

  function automatic int unsigned count_at(int snapshot_cycle, int which);
    return count_record[snapshot_cycle % HISTORY_CYCLES][which];
  endfunction

  task automatic clear_errors(logic [2:0] mask);
    err &= ~mask;
  endtask

  // The crossing hides the cycle in which an array read reaches the core. The
  // testbench sees a forced read as lkp_ready low in a cycle planned as Port
  // and passes it on here.
  task automatic force_array_read();
    plan = PLAN_ARRAY;
    cover_forced_array_reads++;
  endtask

  // RESET
  task automatic reset_state();
    cycle          = 0;
    plan           = PLAN_SWEEP;
    credit_ok      = 1'b1;
    credit_kept    = 1'b0;
    target_pending = 1'b0;
    target_offset  = '0;
    history        = '0;
    s2_valid       = 1'b0;
    s3_valid       = 1'b0;
    s3_hit         = 1'b0;
    repair_pending = 1'b0;
    head           = '0;
    tail           = '0;
    buffer_count   = 0;
    upd_ready_q    = 1'b0;
    u2_valid       = 1'b0;
    u3_valid       = 1'b0;
    lfsr           = LFSR_SEED;
    pending_writes = 0;
    drain_wait     = 0;
    hand           = 0;
    for (int r = 0; r < REGION_ENTRIES; r++) begin
      region_base[r]  = '0;
      region_valid[r] = 1'b0;
      region_ref[r]   = 1'b0;
    end
    err      = '0;
    lookups  = 0;
    hits     = 0;
    writes   = 0;
    restarts = 0;
    updates  = 0;
  endtask

  // ONE CORE CYCLE
  task automatic step();
    int          now = cycle;
    bit          port_accept;
    bit          restart;
    bit          restart_offered;
    bit          target_start;
    bit          target_drop;
    bit          s1_start;
    bit          drain;
    int          occupancy;
    int          pending_start;
    int          reserved;
    logic [4:0]  next_head;
    logic [4:0]  next_tail;

    bit          next_s2_valid;
    logic [15:0] next_s2_pc;
    logic [29:0] next_s2_checkpoint;
    logic [9:0][33:0] next_s2_read;

    bit          cancel;
    bit          push;
    bit          due;
    logic [15:0] due_offset;
    bit          next_s3_valid;
    bit          next_s3_hit;
    logic [15:0] next_s3_offset;
    logic [6:0]  next_s3_pointer;
    logic [91:0] next_s3_meta;
    logic [29:0] next_history;

    bit          decided;
    int          write_count;
    int          push_table [2];
    int          push_way   [2];
    int          push_index [2];
    logic [33:0] push_word  [2];
    bit          region_alloc;
    logic [29:0] alloc_base;
    bit          ref_set;
    int          ref_index;
    bit          u2_moves;
    bit          issue;

    // record the state seen by a snapshot in this cycle
    occupancy = queue_count();
    count_record[now % HISTORY_CYCLES][0] = lookups;
    count_record[now % HISTORY_CYCLES][1] = hits;
    count_record[now % HISTORY_CYCLES][2] = writes;
    count_record[now % HISTORY_CYCLES][3] = restarts;
    count_record[now % HISTORY_CYCLES][4] = updates;
    levels_record[now % HISTORY_CYCLES] = levels_now()[12:0];
    err_record[now % HISTORY_CYCLES] = err;
    if (occupancy > cover_max_queue) cover_max_queue = occupancy;

    // SLOT
    restart_offered = lkp_valid && lkp_restart;
    port_accept     = plan == PLAN_PORT && credit_ok && lkp_valid;
    restart         = port_accept && lkp_restart;
    target_start    = plan == PLAN_TARGET && credit_ok && lkp_valid && !lkp_restart;
    target_drop     = plan == PLAN_TARGET && restart_offered;
    s1_start        = port_accept || target_start;
    drain           = 1'b0;
    pending_start   = pending_writes;
    reserved        = 2 * (buffer_count + int'(u2_valid) + int'(u3_valid));
    next_head       = head;
    next_tail       = tail;

    if (plan == PLAN_SWEEP) begin
      for (int t = 0; t < 5; t++)
        for (int w = 0; w < 2; w++)
          table_word[t][w][now] = '0;
      if (now < 32) begin
        meta_word[now] = '0;
        meta_known[now] = 1'b1;
      end
    end else if (!s1_start) begin
      if (plan == PLAN_WRITE) begin
        if (pending_writes == 0) model_error("forced write slot with an empty write queue");
        drain = 1'b1;
      end else if (plan != PLAN_ARRAY && pending_writes > 0) begin
        drain = 1'b1;
      end
    end
    if (plan == PLAN_PORT && !credit_ok) cover_credit_fails++;
    if (plan == PLAN_TARGET && !target_start && !target_drop) cover_held_cycles++;
    if (target_drop) cover_target_drops++;
    if (restart && credit_kept) cover_kept_credit_restarts++;
    if (plan == PLAN_WRITE) cover_forced_writes++;

    // S1
    next_s2_valid = s1_start;
    next_s2_pc = port_accept ? lkp_addr[17:2] : target_offset;
    next_s2_checkpoint = history;
    next_s2_read = '0;
    if (s1_start) begin
      for (int t = 0; t < 5; t++)
        for (int w = 0; w < 2; w++)
          next_s2_read[2 * t + w] = table_word[t][w][hash_index(t, next_s2_pc, history)];
    end

    // S2
    cancel = (s3_valid && s3_hit) || restart;
    push = 1'b0;
    due = 1'b0;
    due_offset = '0;
    next_s3_valid = 1'b0;
    next_s3_hit = 1'b0;
    next_s3_offset = '0;
    next_s3_pointer = '0;
    next_s3_meta = '0;
    if (s2_valid) begin
      int provider_table = 7;
      int provider_way = 0;
      int alternate_table = 7;
      int alternate_way = 0;
      bit way_hit [5][2];
      logic [33:0] word;
      logic [91:0] meta;

      for (int t = 0; t < 5; t++)
        for (int w = 0; w < 2; w++) begin
          word = s2_read[2 * t + w];
          way_hit[t][w] = word[33] && word[32:26] == hash_tag(t, s2_pc, s2_checkpoint);
        end
      for (int t = 4; t >= 0; t--) begin
        if (provider_table == 7 && (way_hit[t][0] || way_hit[t][1])) begin
          provider_table = t;
          provider_way = way_hit[t][0] ? 0 : 1;
        end else if (provider_table != 7 && alternate_table == 7 && (way_hit[t][0] || way_hit[t][1])) begin
          alternate_table = t;
          alternate_way = way_hit[t][0] ? 0 : 1;
        end
      end

      meta = '0;
      meta[15:0] = s2_pc;
      meta[45:16] = s2_checkpoint;
      meta[48:46] = 3'(provider_table);
      meta[78:76] = 3'(alternate_table);
      meta[79] = 1'(alternate_way);
      if (provider_table != 7) begin
        word = s2_read[2 * provider_table + provider_way];
        meta[49] = 1'(provider_way);
        meta[51:50] = word[25:24];
        meta[52] = word[23];
        meta[68:53] = word[22:7];
        meta[75:69] = word[6:0];
      end
      for (int t = 1; t < 5; t++)
        for (int w = 0; w < 2; w++)
          meta[80 + 2 * (t - 1) + w] = s2_read[2 * t + w][23];
      meta[88] = s2_read[0][23];
      meta[89] = s2_read[1][23];
      // ECO provisions: provider newly allocated (useful clear, confidence 0)
      // with an alternate hit, and provider and alternate offset and pointer
      // equal. Both are 0 without an alternate.
      if (provider_table != 7 && alternate_table != 7) begin
        logic [33:0] provider_word = s2_read[2 * provider_table + provider_way];
        logic [33:0] alternate_word = s2_read[2 * alternate_table + alternate_way];
        meta[90] = provider_word[25:23] == 3'b000;
        meta[91] = provider_word[22:0] == alternate_word[22:0];
      end

      if (!cancel) begin
        next_s3_valid = 1'b1;
        next_s3_hit = provider_table != 7 && predict_en;
        next_s3_offset = meta[68:53];
        next_s3_pointer = meta[75:69];
        next_s3_meta = meta;
        push = next_s3_hit;
        due = next_s3_hit;
        due_offset = meta[68:53];
      end
    end

    // S3
    if (s3_valid) begin
      if (s3_hit) begin
        hits++;
        cover_pointer[2 * int'(s3_meta[48:46]) + int'(s3_meta[49])][s3_pointer] = 1'b1;
      end
      if (!restart) begin
        meta_word[tail] = s3_meta;
        meta_known[tail] = 1'b1;
        next_tail = tail + 5'd1;
        if (s3_meta[78:76] != 3'd7) begin
          if (s3_meta[91]) cover_alternate_equal++;
          else cover_alternate_unequal++;
          if (s3_meta[90] && s3_meta[91]) cover_new_alternate_equal++;
          if (s3_meta[90] && !s3_meta[91]) cover_new_alternate_unequal++;
        end
      end
    end

    // RESTART
    if (restart) begin
      logic [4:0] named = lkp_restart_qtag;
      bit live = restart_live(named);
      restarts++;
      if (live) begin
        next_tail = named + 5'd1;
        if (named == head - 5'd1) cover_restart_spare++;
      end else begin
        next_tail = head;
        err[1] = 1'b1;
        cover_restart_dead++;
      end
      if (!meta_known[named]) model_error($sformatf("restart names queue entry %0d, never written", named));
      if (buffer_count > 0) cover_restart_blocks_issue++;
    end

    // HISTORY
    next_history = history;
    if (repair_pending)
      next_history = repair_taken ? push_history(repair_checkpoint, repair_addr[17:2]) : repair_checkpoint;
    if (push) next_history = push_history(next_history, due_offset);
    repair_pending = restart;
    if (restart) begin
      repair_checkpoint = meta_word[lkp_restart_qtag][45:16];
      repair_taken = lkp_restart_taken;
      repair_addr = lkp_addr;
    end

    // TARGET LOOKUP DUE OR HELD
    if (restart) begin
      target_pending = 1'b0;
    end else if (due) begin
      if (plan == PLAN_TARGET && !target_start) model_error("a target is due while another is held");
      target_pending = 1'b1;
      target_offset = due_offset;
    end else begin
      target_pending = plan == PLAN_TARGET && !target_start && !target_drop;
    end

    // U3 DECISION
    decided = 1'b0;
    write_count = 0;
    region_alloc = 1'b0;
    alloc_base = '0;
    ref_set = 1'b0;
    ref_index = 0;
    if (u3_valid) begin
      logic [15:0] pc = u3_meta[15:0];
      logic [29:0] checkpoint = u3_meta[45:16];
      int provider_table = int'(u3_meta[48:46]);
      int provider_way = int'(u3_meta[49]);
      logic [1:0] confidence = u3_meta[51:50];
      bit useful = u3_meta[52];
      logic [15:0] stored_offset = u3_meta[68:53];
      logic [6:0] stored_pointer = u3_meta[75:69];
      bit provider = provider_table <= 4;
      logic [29:0] target_base = u3_target[47:18];
      logic [15:0] new_offset = u3_target[17:2];
      bit found = 1'b0;
      int match_index = 0;
      int match_count = 0;
      bit right;
      bit allocate;
      bit need_region = 1'b0;
      bit draw = 1'b0;
      int alloc_table = -1;
      int alloc_way = 0;
      logic [6:0] new_pointer;
      bit stall;

      for (int r = REGION_ENTRIES - 1; r >= 0; r--)
        if (u3_match[r]) begin
          found = 1'b1;
          match_index = r;
          match_count++;
        end
      new_pointer = found ? 7'(match_index) : 7'(hand);
      right = found && 7'(match_index) == stored_pointer && stored_offset == new_offset;

      allocate = 1'b0;
      if (provider) begin
        logic [6:0] tag = hash_tag(provider_table, pc, checkpoint);
        logic [33:0] rebuilt;
        bit provider_write = 1'b1;
        if (u3_taken && right) begin
          logic [1:0] raised = confidence == 2'd3 ? 2'd3 : confidence + 2'd1;
          provider_write = raised != confidence || !useful;
          rebuilt = entry(1'b1, tag, raised, 1'b1, stored_offset, stored_pointer);
        end else if (u3_taken) begin
          allocate = 1'b1;
          if (confidence != 0) begin
            rebuilt = entry(1'b1, tag, confidence - 2'd1, useful, stored_offset, stored_pointer);
          end else if (found || alloc_en) begin
            rebuilt = entry(1'b1, tag, 2'd0, useful, new_offset, new_pointer);
            if (!found) need_region = 1'b1;
          end else begin
            provider_write = 1'b0;
          end
        end else if (confidence != 0) begin
          rebuilt = entry(1'b1, tag, confidence - 2'd1, useful, stored_offset, stored_pointer);
        end else begin
          rebuilt = entry(1'b0, tag, 2'd0, 1'b0, stored_offset, stored_pointer);
        end
        if (provider_write) begin
          push_table[write_count] = provider_table;
          push_way[write_count] = provider_way;
          push_index[write_count] = int'(hash_index(provider_table, pc, checkpoint));
          push_word[write_count] = rebuilt;
          write_count++;
        end
      end else begin
        allocate = u3_taken;
      end

      // A region is allocated only for a table write that carries its pointer.
      if (allocate && alloc_en) begin
        int first = provider ? provider_table + 1 : 0;
        for (int t = first; t < 5 && alloc_table < 0; t++)
          for (int w = 0; w < 2 && alloc_table < 0; w++)
            if (!useful_bit(u3_meta, t, w)) begin
              alloc_table = t;
              alloc_way = w;
            end
        if (first < 5 && alloc_table < 0) begin
          draw = 1'b1;
          if (lfsr[2:0] == 3'd0) begin
            alloc_table = first;
            alloc_way = int'(lfsr[3]);
          end
        end
        if (alloc_table >= 0) begin
          push_table[write_count] = alloc_table;
          push_way[write_count] = alloc_way;
          push_index[write_count] = int'(hash_index(alloc_table, pc, checkpoint));
          push_word[write_count] = entry(1'b1, hash_tag(alloc_table, pc, checkpoint), 2'd0, 1'b0,
                                         new_offset, new_pointer);
          write_count++;
          if (!found) need_region = 1'b1;
        end
      end

      stall = pending_start + write_count > WRITE_QUEUE_DEPTH;
      if (stall) cover_stall_queue++;
      if (!stall && need_region && !(!region_valid[hand] || !region_ref[hand])) begin
        stall = 1'b1;
        cover_stall_hand++;
      end

      if (!stall) begin
        decided = 1'b1;
        if (match_count > 1) err[2] = 1'b1;
        if (need_region) begin
          region_alloc = 1'b1;
          alloc_base = target_base;
          cover_region_allocs++;
          if (region_valid[hand]) cover_region_replacements++;
        end
        if (u3_taken && found) begin
          ref_set = 1'b1;
          ref_index = match_index;
        end
        // The LFSR is read before it shifts, and shifts only when the decision
        // completes, so a stalled decision draws the same value again.
        if (draw) begin
          cover_aging_draws++;
          if (alloc_table >= 0) begin
            cover_aging_overwrites++;
            if (alloc_table >= 1) cover_aging_into_upper++;
          end
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
        if (alloc_table >= 0) cover_table_alloc[alloc_table]++;
        if (write_count == 2) cover_two_write_decisions++;
      end else begin
        write_count = 0;
      end
    end

    // U2 SEARCH, WITH THE DECISION AHEAD BYPASSED
    u2_moves = u2_valid && (!u3_valid || decided);
    if (u2_moves) begin
      logic [29:0] base = u2_target[47:18];
      for (int r = 0; r < REGION_ENTRIES; r++)
        u3_match[r] = region_valid[r] && region_base[r] == base;
      if (region_alloc) begin
        if (alloc_base == base) cover_bypass_same++;
        else if (u3_match[hand]) cover_bypass_masked++;
        u3_match[hand] = alloc_base == base;
      end
      u3_valid  = 1'b1;
      u3_taken  = u2_taken;
      u3_target = u2_target;
      u3_meta   = u2_meta;
    end else if (decided) begin
      u3_valid = 1'b0;
    end

    // U1 ISSUE
    issue = buffer_count > 0 && !restart && (!u2_valid || u2_moves);
    if (issue) begin
      if (occupancy != 0 && buffer_qtag[0] == head) begin
        u2_valid  = 1'b1;
        u2_taken  = buffer_taken[0];
        u2_target = buffer_target[0];
        u2_meta   = meta_word[head];
        next_head = head + 5'd1;
      end else begin
        err[0] = 1'b1;
        cover_tag_drops++;
        if (u2_moves) u2_valid = 1'b0;
      end
      buffer_qtag[0]   = buffer_qtag[1];
      buffer_taken[0]  = buffer_taken[1];
      buffer_target[0] = buffer_target[1];
      buffer_count--;
    end else if (u2_moves) begin
      u2_valid = 1'b0;
    end

    // INPUT BUFFER
    if (upd_valid && upd_ready_q) begin
      if (buffer_count >= 2) model_error("update accepted into a full input buffer");
      buffer_qtag[buffer_count]   = upd_qtag;
      buffer_taken[buffer_count]  = upd_taken;
      buffer_target[buffer_count] = upd_target;
      buffer_count++;
      updates++;
    end
    upd_ready_q = now + 1 >= SWEEP_CYCLES && buffer_count <= 1;

    // WRITE QUEUE: DRAIN, THEN MERGE OR APPEND
    if (drain) begin
      table_word[pending_table[0]][pending_way[0]][pending_index[0]] = pending_word[0];
      for (int e = 1; e < pending_writes; e++) begin
        pending_table[e - 1] = pending_table[e];
        pending_way[e - 1]   = pending_way[e];
        pending_index[e - 1] = pending_index[e];
        pending_word[e - 1]  = pending_word[e];
      end
      pending_writes--;
      writes++;
    end
    for (int p = 0; p < write_count; p++) begin
      bit merged = 1'b0;
      for (int e = 0; e < pending_writes; e++)
        if (!merged && pending_table[e] == push_table[p] && pending_way[e] == push_way[p] && pending_index[e] == push_index[p]) begin
          pending_word[e] = push_word[p];
          merged = 1'b1;
          cover_merges++;
        end
      if (!merged) begin
        pending_table[pending_writes] = push_table[p];
        pending_way[pending_writes]   = push_way[p];
        pending_index[pending_writes] = push_index[p];
        pending_word[pending_writes]  = push_word[p];
        pending_writes++;
      end
    end
    if (pending_writes > WRITE_QUEUE_DEPTH) model_error($sformatf("write queue holds %0d entries", pending_writes));
    if (pending_writes > cover_max_pending) cover_max_pending = pending_writes;

    // REGION TABLE: ALLOCATION OR SECOND-CHANCE STEP, THEN REFERENCED BIT
    // No two valid entries may share a base. Bases and valid bits change only
    // at an allocation, so checking each one covers every cycle.
    if (region_alloc) begin
      for (int r = 0; r < REGION_ENTRIES; r++)
        if (r != hand && region_valid[r] && region_base[r] == alloc_base)
          model_error($sformatf("region %0d allocated with base %h, which valid region %0d holds", hand, alloc_base, r));
      region_base[hand]  = alloc_base;
      region_valid[hand] = 1'b1;
      region_ref[hand]   = 1'b1;
      hand = (hand + 1) % REGION_ENTRIES;
    end else if (region_valid[hand] && region_ref[hand]) begin
      if (ref_set && ref_index == hand) cover_ref_races++;
      region_ref[hand] = 1'b0;
      hand = (hand + 1) % REGION_ENTRIES;
    end
    if (ref_set) region_ref[ref_index] = 1'b1;

    // PIPELINE REGISTERS
    history = next_history;
    s3_valid = next_s3_valid;
    s3_hit = next_s3_hit;
    s3_offset = next_s3_offset;
    s3_pointer = next_s3_pointer;
    s3_meta = next_s3_meta;
    s2_valid = next_s2_valid;
    s2_pc = next_s2_pc;
    s2_checkpoint = next_s2_checkpoint;
    s2_read = next_s2_read;
    head = next_head;
    tail = next_tail;

    // COUNTERS
    if (s1_start) lookups++;

    // DRAIN TIMEOUT
    if (drain || pending_start == 0) drain_wait = 0;
    else if (drain_wait < DRAIN_TIMEOUT) drain_wait++;

    // PLAN AND CREDIT FOR THE NEXT CYCLE
    if (now + 1 < SWEEP_CYCLES) begin
      plan = PLAN_SWEEP;
    end else if (target_pending) begin
      plan = PLAN_TARGET;
    end else if (pending_start - int'(drain) >= 1 && pending_start - int'(drain) + reserved >= DRAIN_THRESHOLD) begin
      plan = PLAN_WRITE;
    end else if (pending_start - int'(drain) >= 1 && drain_wait == DRAIN_TIMEOUT) begin
      plan = PLAN_WRITE;
      cover_timeout_writes++;
    end else begin
      plan = PLAN_PORT;
    end
    begin
      int credits_used = queue_count() + int'(s1_start) + int'(next_s3_valid);
      credit_ok = credits_used <= CREDIT_LIMIT;
      credit_kept = !credit_ok && credits_used == CREDIT_LIMIT + 1 && restart_offered && !restart;
      credit_ok |= credit_kept;
    end

    cycle = now + 1;
  endtask

  // CLOCKING
  always @(posedge clk or negedge rst_n)
    if (!rst_n) core_sync <= 2'b00;
    else core_sync <= {core_sync[0], 1'b1};

  always @(posedge clk)
    if (in_reset) reset_state();
    else step();

endmodule

// Update engine: input buffer, metadata read, region search and table decision.
module btb_update_engine #(
  parameter int REGION_ENTRIES = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,
  input  logic        allocate_enable,

  // UPDATE PORT
  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [4:0]  upd_qtag,
  input  logic        upd_taken,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] upd_target,   // bits 1:0 are not used
  /* verilator lint_on UNUSEDSIGNAL */

  // METADATA READ
  output logic        meta_read_request,
  output logic [4:0]  meta_read_qtag,
  input  logic        meta_read_grant,
  input  logic        meta_read_tag_ok,
  input  logic [91:0] meta_read_data,

  // REGION TABLE
  output logic [29:0] region_search_base,
  input  logic [REGION_ENTRIES-1:0] region_match,
  input  logic [6:0]  region_hand,
  input  logic        region_hand_free,
  output logic        region_alloc,
  output logic [29:0] region_alloc_base,
  output logic        region_ref_set,
  output logic [6:0]  region_ref_index,

  // WRITE QUEUE
  output logic [1:0]  write_push,
  output logic [2:0]  write_table0,
  output logic        write_way0,
  output logic [7:0]  write_index0,
  output logic [33:0] write_word0,
  output logic [2:0]  write_table1,
  output logic        write_way1,
  output logic [7:0]  write_index1,
  output logic [33:0] write_word1,
  input  logic [4:0]  write_occupancy,
  output logic [4:0]  write_reserved,

  // EVENTS
  output logic        event_update,
  output logic        error_update_tag,
  output logic        error_region_multi
);

  // The metadata word is kept without the alternate and reserved fields,
  // which this revision does not use. The useful bits are reordered so that
  // bit 2t+w belongs to way w of table t.
  localparam int META_BITS = 86;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [META_BITS-1:0] meta_fields(input logic [91:0] word);
    meta_fields = {word[87:80], word[89:88], word[75:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [7:0] table_index(input logic [39:0] index, input logic [2:0] table_number);
    case (table_number)
      3'd1:    table_index = index[15:8];
      3'd2:    table_index = index[23:16];
      3'd3:    table_index = index[31:24];
      3'd4:    table_index = index[39:32];
      default: table_index = index[7:0];
    endcase
  endfunction

  function automatic logic [6:0] table_tag(input logic [34:0] tag, input logic [2:0] table_number);
    case (table_number)
      3'd1:    table_tag = tag[13:7];
      3'd2:    table_tag = tag[20:14];
      3'd3:    table_tag = tag[27:21];
      3'd4:    table_tag = tag[34:28];
      default: table_tag = tag[6:0];
    endcase
  endfunction

  // PIPELINE STATE
  logic        u2_valid_q;
  logic        u2_fresh_q;          // metadata is on the macro outputs this cycle
  logic        u2_taken_q;
  logic [47:2] u2_target_q;
  logic [META_BITS-1:0] u2_meta_q;
  logic [META_BITS-1:0] u2_meta;
  logic        u2_move;

  logic        u3_valid_q;
  logic        u3_taken_q;
  logic [47:2] u3_target_q;
  logic [29:0] u3_provider_q;       // metadata bits 75:46
  logic        u3_has_provider_q;
  logic [7:0]  u3_provider_index_q;
  logic [6:0]  u3_provider_tag_q;
  logic        u3_found_q;
  logic [6:0]  u3_match_index_q;
  logic        u3_multi_q;
  logic        u3_right_q;
  logic        u3_has_candidate_q;
  logic        u3_free_found_q;
  logic [2:0]  u3_free_table_q;
  logic        u3_free_way_q;
  logic [7:0]  u3_free_index_q;
  logic [6:0]  u3_free_tag_q;
  logic [2:0]  u3_first_table_q;
  logic [7:0]  u3_first_index_q;
  logic [6:0]  u3_first_tag_q;

  logic [15:0] lfsr_q;

  // INPUT BUFFER
  logic [1:0]  buffer_valid_q;      // entry 1 is held only behind entry 0
  logic [4:0]  buffer_qtag_q [2];
  logic        buffer_taken_q [2];
  logic [47:2] buffer_target_q [2];

  logic        accept;
  logic        issue;
  logic        to_u2;
  logic        load_entry0;
  logic        load_entry1;
  logic        u3_free;

  assign upd_ready = !buffer_valid_q[1] && init_done;
  assign accept    = upd_valid && upd_ready;
  assign issue     = meta_read_grant;
  assign to_u2     = meta_read_grant && meta_read_tag_ok;

  // An update is accepted only while entry 1 is free. A popped entry 0 is
  // refilled from entry 1 or from the port.
  assign load_entry0 = accept && (issue || !buffer_valid_q[0]);
  assign load_entry1 = accept && !issue && buffer_valid_q[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid_q <= '0;
    end else if (issue) begin
      buffer_valid_q[0] <= buffer_valid_q[1] || accept;
      buffer_valid_q[1] <= 1'b0;
    end else begin
      buffer_valid_q[0] <= buffer_valid_q[0] || accept;
      buffer_valid_q[1] <= buffer_valid_q[1] || load_entry1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_qtag_q[0]   <= '0;
      buffer_taken_q[0]  <= 1'b0;
      buffer_target_q[0] <= '0;
    end else if (issue && buffer_valid_q[1]) begin
      buffer_qtag_q[0]   <= buffer_qtag_q[1];
      buffer_taken_q[0]  <= buffer_taken_q[1];
      buffer_target_q[0] <= buffer_target_q[1];
    end else if (load_entry0) begin
      buffer_qtag_q[0]   <= upd_qtag;
      buffer_taken_q[0]  <= upd_taken;
      buffer_target_q[0] <= upd_target[47:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_qtag_q[1]   <= '0;
      buffer_taken_q[1]  <= 1'b0;
      buffer_target_q[1] <= '0;
    end else if (load_entry1) begin
      buffer_qtag_q[1]   <= upd_qtag;
      buffer_taken_q[1]  <= upd_taken;
      buffer_target_q[1] <= upd_target[47:2];
    end
  end

  // U1 ISSUE
  assign meta_read_request = buffer_valid_q[0] && (!u2_valid_q || u3_free);
  assign meta_read_qtag    = buffer_qtag_q[0];

  // U2 READ
  assign u2_move = u2_valid_q && u3_free;
  assign u2_meta = u2_fresh_q ? meta_fields(meta_read_data) : u2_meta_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u2_valid_q  <= 1'b0;
      u2_fresh_q  <= 1'b0;
      u2_taken_q  <= 1'b0;
      u2_target_q <= '0;
    end else begin
      u2_valid_q <= to_u2 || (u2_valid_q && !u2_move);
      u2_fresh_q <= to_u2;
      if (to_u2) begin
        u2_taken_q  <= buffer_taken_q[0];
        u2_target_q <= buffer_target_q[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u2_meta_q <= '0;
    end else if (u2_fresh_q) begin
      u2_meta_q <= u2_meta;
    end
  end

  // REGION SEARCH
  // The hand entry is taken out of the match vector and encoded on its own,
  // because the allocation that U3 makes in this cycle replaces its bit. The
  // late bypass then only selects between two encodings.
  logic [127:0] match_all;
  logic [127:0] hand_select;
  logic [127:0] below_hand;
  logic [127:0] match_rest;
  logic         rest_found;
  logic [6:0]   rest_index;
  logic         rest_multi;
  logic         rest_below_hand;
  logic         hand_match;
  logic         needs_region;
  logic         bypass_alloc;
  logic         bypass_equal;
  logic         hand_bit;
  logic         use_hand;
  logic         search_found;
  logic [6:0]   search_index;
  logic         search_multi;
  logic         region_right;
  logic         offset_right;

  assign region_search_base = u2_target_q[47:18];
  assign match_all          = 128'(region_match);

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      hand_select[i] = region_hand == 7'(i);
      below_hand[i]  = 7'(i) < region_hand;
    end
  end

  assign match_rest      = match_all & ~hand_select;
  assign hand_match      = (match_all & hand_select) != '0;
  assign rest_below_hand = (match_rest & below_hand) != '0;

  // Lowest set bit of match_rest by a tree of pairs
  for (genvar level = 0; level < 7; level++) begin : g_tree
    localparam int NODES = 64 >> level;
    logic [NODES-1:0] found;
    logic [NODES-1:0] multi;
    logic [6:0]       index [NODES];

    for (genvar node = 0; node < NODES; node++) begin : g_node
      if (level == 0) begin : g_leaf
        assign found[node] = match_rest[2*node] || match_rest[2*node+1];
        assign multi[node] = match_rest[2*node] && match_rest[2*node+1];
        assign index[node] = {6'd0, !match_rest[2*node]};
      end else begin : g_pair
        logic low_found;
        logic high_found;
        assign low_found   = g_tree[level-1].found[2*node];
        assign high_found  = g_tree[level-1].found[2*node+1];
        assign found[node] = low_found || high_found;
        assign multi[node] = g_tree[level-1].multi[2*node] || g_tree[level-1].multi[2*node+1] || (low_found && high_found);
        assign index[node] = low_found ? g_tree[level-1].index[2*node] : (g_tree[level-1].index[2*node+1] | 7'(1 << level));
      end
    end
  end

  assign rest_found = g_tree[6].found[0];
  assign rest_multi = g_tree[6].multi[0];
  assign rest_index = g_tree[6].index[0];

  // Bypass of this cycle's region allocation. U2 moves only when U3 is
  // empty or decides, so the allocation is real whenever it is registered.
  assign bypass_alloc = u3_valid_q && needs_region;
  assign bypass_equal = u3_target_q[47:18] == u2_target_q[47:18];
  assign hand_bit     = bypass_alloc ? bypass_equal : hand_match;
  assign use_hand     = hand_bit && !rest_below_hand;

  assign search_found = rest_found || hand_bit;
  assign search_index = use_hand ? region_hand : rest_index;
  assign search_multi = rest_multi || (rest_found && hand_bit);
  assign region_right = use_hand ? region_hand == u2_meta[75:69] : rest_found && rest_index == u2_meta[75:69];
  assign offset_right = u2_meta[68:53] == u2_target_q[17:2];

  // HASH
  // The indices and tags are recomputed in U2 and only the three that a
  // decision can write are registered, so the write keys leave U3 straight
  // from flip-flops.
  logic [39:0] hash_index;
  logic [34:0] hash_tag;

  btb_hash u_hash (
    .pc      (u2_meta[15:0]),
    .history (u2_meta[45:16]),
    .index   (hash_index),
    .tag     (hash_tag)
  );

  // ALLOCATION CHOICE
  // The candidate tables depend on the metadata alone, so they are chosen
  // here and the decision in U3 only picks between the results.
  logic [2:0] u2_provider_table;
  logic       u2_provider;
  logic [9:0] u2_useful;
  logic [4:0] candidate;
  logic [4:0] candidate_free;
  logic [2:0] first_candidate;
  logic [2:0] first_free;

  assign u2_provider_table = u2_meta[48:46];
  assign u2_provider       = u2_provider_table <= 3'd4;
  assign u2_useful         = u2_meta[85:76];

  always_comb begin
    for (int t = 0; t < 5; t++) begin
      candidate[t]      = !u2_provider || 3'(t) > u2_provider_table;
      candidate_free[t] = candidate[t] && !(u2_useful[2*t] && u2_useful[2*t+1]);
    end
  end

  always_comb begin
    first_candidate = 3'd0;
    first_free      = 3'd0;
    for (int t = 4; t >= 0; t--) begin
      if (candidate[t]) begin
        first_candidate = 3'(t);
      end
      if (candidate_free[t]) begin
        first_free = 3'(t);
      end
    end
  end

  // U3 REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u3_valid_q          <= 1'b0;
      u3_taken_q          <= 1'b0;
      u3_target_q         <= '0;
      u3_provider_q       <= '0;
      u3_has_provider_q   <= 1'b0;
      u3_provider_index_q <= '0;
      u3_provider_tag_q   <= '0;
      u3_found_q          <= 1'b0;
      u3_match_index_q    <= '0;
      u3_multi_q          <= 1'b0;
      u3_right_q          <= 1'b0;
      u3_has_candidate_q  <= 1'b0;
      u3_free_found_q     <= 1'b0;
      u3_free_table_q     <= '0;
      u3_free_way_q       <= 1'b0;
      u3_free_index_q     <= '0;
      u3_free_tag_q       <= '0;
      u3_first_table_q    <= '0;
      u3_first_index_q    <= '0;
      u3_first_tag_q      <= '0;
    end else if (u3_free) begin
      u3_valid_q <= u2_valid_q;
      if (u2_valid_q) begin
        u3_taken_q          <= u2_taken_q;
        u3_target_q         <= u2_target_q;
        u3_provider_q       <= u2_meta[75:46];
        u3_has_provider_q   <= u2_provider;
        u3_provider_index_q <= table_index(hash_index, u2_provider_table);
        u3_provider_tag_q   <= table_tag(hash_tag, u2_provider_table);
        u3_found_q          <= search_found;
        u3_match_index_q    <= search_index;
        u3_multi_q          <= search_multi;
        u3_right_q          <= region_right && offset_right;
        u3_has_candidate_q  <= candidate != '0;
        u3_free_found_q     <= candidate_free != '0;
        u3_free_table_q     <= first_free;
        u3_free_way_q       <= u2_useful[2*first_free];
        u3_free_index_q     <= table_index(hash_index, first_free);
        u3_free_tag_q       <= table_tag(hash_tag, first_free);
        u3_first_table_q    <= first_candidate;
        u3_first_index_q    <= table_index(hash_index, first_candidate);
        u3_first_tag_q      <= table_tag(hash_tag, first_candidate);
      end
    end
  end

  // U3 FIELDS
  logic [2:0]  provider_table;
  logic        provider_way;
  logic [1:0]  provider_confidence;
  logic        provider_useful;
  logic [15:0] provider_offset;
  logic [6:0]  provider_pointer;

  assign provider_table      = u3_provider_q[2:0];
  assign provider_way        = u3_provider_q[3];
  assign provider_confidence = u3_provider_q[5:4];
  assign provider_useful     = u3_provider_q[6];
  assign provider_offset     = u3_provider_q[22:7];
  assign provider_pointer    = u3_provider_q[29:23];

  // DECISION
  logic       provider;
  logic       taken;
  logic       right;
  logic       confidence_zero;
  logic       replace;
  logic       invalidate;
  logic       provider_write;
  logic [6:0] new_pointer;

  assign provider        = u3_has_provider_q;
  assign taken           = u3_taken_q;
  assign right           = u3_right_q;
  assign confidence_zero = provider_confidence == 2'd0;
  assign replace         = provider && taken && !right && confidence_zero;
  assign invalidate      = provider && !taken && confidence_zero;
  assign new_pointer     = u3_found_q ? u3_match_index_q : region_hand;

  // A replacement that needs a new region is dropped while allocation is off.
  always_comb begin
    if (!provider) begin
      provider_write = 1'b0;
    end else if (!taken) begin
      provider_write = 1'b1;
    end else if (right) begin
      provider_write = provider_confidence != 2'd3 || !provider_useful;
    end else if (!confidence_zero) begin
      provider_write = 1'b1;
    end else begin
      provider_write = u3_found_q || allocate_enable;
    end
  end

  // ALLOCATION
  logic       allocate_wanted;
  logic       age_draw;
  logic       table_alloc;

  assign allocate_wanted = taken && !(provider && right) && allocate_enable && u3_has_candidate_q;
  assign age_draw        = allocate_wanted && !u3_free_found_q;
  assign table_alloc     = allocate_wanted && (u3_free_found_q || lfsr_q[2:0] == 3'd0);
  assign needs_region    = allocate_enable && !u3_found_q && (table_alloc || replace);

  // STALL
  logic [1:0] write_count;
  logic       queue_full;
  logic       hand_busy;
  logic       decide;

  assign write_count = 2'(provider_write) + 2'(table_alloc);
  assign queue_full  = 6'(write_occupancy) + 6'(write_count) > 6'd16;
  assign hand_busy   = needs_region && !region_hand_free;
  assign decide      = u3_valid_q && !queue_full && !hand_busy;
  assign u3_free     = !u3_valid_q || decide;

  // LFSR
  // x^16 + x^14 + x^13 + x^11 + 1, shifted right once for every draw
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr_q <= 16'hACE1;
    end else if (decide && age_draw) begin
      lfsr_q <= {lfsr_q[0] ^ lfsr_q[2] ^ lfsr_q[3] ^ lfsr_q[5], lfsr_q[15:1]};
    end
  end

  // WRITES
  logic [1:0] provider_confidence_next;

  always_comb begin
    if (taken && right) begin
      provider_confidence_next = provider_confidence == 2'd3 ? 2'd3 : provider_confidence + 2'd1;
    end else if (confidence_zero) begin
      provider_confidence_next = 2'd0;
    end else begin
      provider_confidence_next = provider_confidence - 2'd1;
    end
  end

  assign write_push[0] = decide && provider_write;
  assign write_push[1] = decide && table_alloc;

  assign write_table0 = provider_table;
  assign write_way0   = provider_way;
  assign write_index0 = u3_provider_index_q;
  assign write_word0  = {!invalidate,
                         u3_provider_tag_q,
                         provider_confidence_next,
                         (provider_useful || (taken && right)) && !invalidate,
                         replace ? u3_target_q[17:2] : provider_offset,
                         replace ? new_pointer : provider_pointer};

  assign write_table1 = u3_free_found_q ? u3_free_table_q : u3_first_table_q;
  assign write_way1   = u3_free_found_q ? u3_free_way_q : lfsr_q[3];
  assign write_index1 = u3_free_found_q ? u3_free_index_q : u3_first_index_q;
  assign write_word1  = {1'b1,
                         u3_free_found_q ? u3_free_tag_q : u3_first_tag_q,
                         2'd0,
                         1'b0,
                         u3_target_q[17:2],
                         new_pointer};

  // REGIONS
  assign region_alloc      = decide && needs_region;
  assign region_alloc_base = u3_target_q[47:18];
  assign region_ref_set    = decide && taken && u3_found_q;
  assign region_ref_index  = u3_match_index_q;

  // RESERVATIONS AND EVENTS
  logic [2:0] held_updates;

  assign held_updates       = 3'(buffer_valid_q[0]) + 3'(buffer_valid_q[1]) + 3'(u2_valid_q) + 3'(u3_valid_q);
  assign write_reserved     = {1'b0, held_updates, 1'b0};
  assign event_update       = accept;
  assign error_update_tag   = issue && !meta_read_tag_ok;
  assign error_region_multi = decide && u3_multi_q;

endmodule

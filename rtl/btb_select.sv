// Tag compare, provider choice and delivered-target select of the lookup pipeline.
module btb_select #(
  parameter int REGION_ENTRIES = 128
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      predict_enable,

  // S1
  input  logic                      s1_start,
  input  logic [15:0]               s1_pc,
  input  logic [29:0]               s1_history,
  input  logic [34:0]               s1_tag,

  // S2
  input  logic [339:0]              table_rdata,       // way 2t+w in bits 34(2t+w)+33 to 34(2t+w)
  input  logic                      restart,           // accepted in this cycle
  output logic                      s2_live,           // valid and not cancelled
  output logic                      s2_hit,            // live, hits and prediction enabled
  output logic [3:0]                s2_push_offset,

  // S3
  output logic                      s3_valid,
  output logic                      s3_hit,
  output logic [REGION_ENTRIES-1:0] s3_pointer_select,
  output logic [15:0]               s3_offset,
  output logic [15:0]               pred_offset,
  output logic [91:0]               s3_meta
);

  // S1/S2 REGISTERS
  logic        s2_valid_q;
  logic [15:0] s2_pc_q;
  logic [29:0] s2_history_q;
  logic [34:0] s2_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q   <= 1'b0;
      s2_pc_q      <= '0;
      s2_history_q <= '0;
      s2_tag_q     <= '0;
    end else begin
      s2_valid_q <= s1_start;
      if (s1_start) begin
        s2_pc_q      <= s1_pc;
        s2_history_q <= s1_history;
        s2_tag_q     <= s1_tag;
      end
    end
  end

  // WAY FIELDS
  logic [9:0][33:0] word;
  logic [9:0]       way_hit;
  logic [9:0]       way_useful;
  logic [9:0]       way_new;           // confidence 0 and useful clear

  assign word = table_rdata;

  always_comb begin
    for (int m = 0; m < 10; m++) begin
      way_hit[m]    = word[m][33] & (word[m][32:26] == s2_tag_q[7*(m/2) +: 7]);
      way_useful[m] = word[m][23];
      way_new[m]    = word[m][25:23] == 3'b000;
    end
  end

  // POINTER PREDECODE
  // Every way splits its pointer into two short one-hots beside the compare, so that a
  // select line drives 24 pointer loads instead of 128. One AND per entry joins them.
  logic [9:0][7:0]  way_pointer_high;
  logic [9:0][15:0] way_pointer_low;

  always_comb begin
    for (int m = 0; m < 10; m++) begin
      for (int j = 0; j < 8; j++) begin
        way_pointer_high[m][j] = word[m][6:4] == 3'(j);
      end
      for (int k = 0; k < 16; k++) begin
        way_pointer_low[m][k] = word[m][3:0] == 4'(k);
      end
    end
  end

  // PROVIDER CHAIN
  logic [4:0] table_hit;
  logic [4:0] hit_above;
  logic [4:0] provider_table;
  logic [9:0] provider_select;
  logic       provider_found;

  always_comb begin
    for (int t = 0; t < 5; t++) begin
      table_hit[t] = way_hit[2*t] | way_hit[2*t+1];
    end
    for (int t = 0; t < 5; t++) begin
      hit_above[t] = 1'b0;
      for (int u = t + 1; u < 5; u++) begin
        hit_above[t] = hit_above[t] | table_hit[u];
      end
    end
    for (int t = 0; t < 5; t++) begin
      provider_table[t]      = table_hit[t] & ~hit_above[t];
      provider_select[2*t]   = way_hit[2*t] & ~hit_above[t];
      provider_select[2*t+1] = way_hit[2*t+1] & ~way_hit[2*t] & ~hit_above[t];
    end
  end

  assign provider_found = |table_hit;

  // ALTERNATE CHAIN
  logic [4:0] lower_hit;
  logic [4:0] lower_above;
  (* keep *)
  logic [4:0] alternate_table;       // ECO 1 point
  logic       alternate_found;
  logic       alternate_way;

  assign lower_hit = table_hit & hit_above;

  always_comb begin
    for (int t = 0; t < 5; t++) begin
      lower_above[t] = 1'b0;
      for (int u = t + 1; u < 5; u++) begin
        lower_above[t] = lower_above[t] | lower_hit[u];
      end
      alternate_table[t] = lower_hit[t] & ~lower_above[t];
    end
  end

  assign alternate_found = |lower_hit;

  // ALTERNATE SELECT
  logic [9:0] alternate_select;

  always_comb begin
    for (int t = 0; t < 5; t++) begin
      alternate_select[2*t]   = alternate_table[t] & way_hit[2*t];
      alternate_select[2*t+1] = alternate_table[t] & ~way_hit[2*t];
    end
  end

  assign alternate_way = |(alternate_select & 10'b1010101010);

  // NEWLY ALLOCATED CHAIN
  // Each table offers the new bit of the way it would provide from, and the provider
  // table picks one. This runs beside the provider select and never waits for it.
  logic [4:0] table_new;
  logic       provider_new;
  (* keep *)
  logic       new_with_alternate;    // ECO 1 point

  always_comb begin
    for (int t = 0; t < 5; t++) begin
      table_new[t] = way_hit[2*t] ? way_new[2*t] : way_new[2*t+1];
    end
  end

  assign provider_new       = |(provider_table & table_new);
  assign new_with_alternate = provider_new & alternate_found;

  // PROVIDER SELECT
  // Provider identity, confidence and useful bit for the metadata.
  logic [2:0] provider_number;
  logic       provider_way;
  logic [1:0] provider_confidence;
  logic       provider_useful;
  logic [2:0] alternate_number;

  always_comb begin
    provider_way        = 1'b0;
    provider_confidence = '0;
    provider_useful     = 1'b0;
    for (int m = 0; m < 10; m++) begin
      provider_way        = provider_way | (provider_select[m] & m[0]);
      provider_confidence = provider_confidence | (word[m][25:24] & {2{provider_select[m]}});
      provider_useful     = provider_useful | (word[m][23] & provider_select[m]);
    end
  end

  assign provider_number  = provider_found ? {provider_table[4], provider_table[3] | provider_table[2], provider_table[3] | provider_table[1]} : 3'd7;
  assign alternate_number = alternate_found ? {alternate_table[4], alternate_table[3] | alternate_table[2], alternate_table[3] | alternate_table[1]} : 3'd7;

  // TARGET COMPARE
  // Every pair of tables compares the offset and pointer of the ways they would provide
  // from, beside the chains. The result that the provider and alternate tables pick is
  // taken in S3, which keeps bit 91 out of S2 and away from the delivered select.
  logic [4:0][22:0] table_target;
  logic [9:0]       pair_equal;        // table u over table t at u(u-1)/2 + t

  always_comb begin
    for (int t = 0; t < 5; t++) begin
      table_target[t] = way_hit[2*t] ? word[2*t][22:0] : word[2*t+1][22:0];
    end
    for (int u = 1; u < 5; u++) begin
      for (int t = 0; t < u; t++) begin
        pair_equal[u*(u-1)/2 + t] = table_target[u] == table_target[t];
      end
    end
  end

  // DELIVERED SELECT
  // Driven by the provider chain in this revision. It stays a separate one-hot so that
  // a second chain can be muxed in front of it without touching the provider select.
  // The keep attributes hold it, the alternate table and the newly-allocated flag as
  // named nets through synthesis, which is where ECO 1 connects.
  (* keep *)
  logic [9:0]  deliver_select;       // ECO 1 point

  assign deliver_select = provider_select;

  // TARGET SELECT
  // The ways are paired by table, and the five table results are ORed as a tree. The
  // keep attributes stop synthesis from chaining the ways in the order their selects
  // settle in this revision. Behind the ECO 1 mux every select line settles at once.
  (* keep *)
  logic [4:0][15:0] table_offset;
  (* keep *)
  logic [4:0][6:0]  table_pointer;
  (* keep *)
  logic [4:0][7:0]  table_pointer_high;
  (* keep *)
  logic [4:0][15:0] table_pointer_low;
  logic [15:0]      deliver_offset;
  logic [6:0]       deliver_pointer;
  logic [7:0]       deliver_pointer_high;
  logic [15:0]      deliver_pointer_low;

  always_comb begin
    for (int t = 0; t < 5; t++) begin
      table_offset[t]       = (word[2*t][22:7] & {16{deliver_select[2*t]}}) | (word[2*t+1][22:7] & {16{deliver_select[2*t+1]}});
      table_pointer[t]      = (word[2*t][6:0] & {7{deliver_select[2*t]}}) | (word[2*t+1][6:0] & {7{deliver_select[2*t+1]}});
      table_pointer_high[t] = (way_pointer_high[2*t] & {8{deliver_select[2*t]}}) | (way_pointer_high[2*t+1] & {8{deliver_select[2*t+1]}});
      table_pointer_low[t]  = (way_pointer_low[2*t] & {16{deliver_select[2*t]}}) | (way_pointer_low[2*t+1] & {16{deliver_select[2*t+1]}});
    end
  end

  assign deliver_offset       = (table_offset[0] | table_offset[1]) | ((table_offset[2] | table_offset[3]) | table_offset[4]);
  assign deliver_pointer      = (table_pointer[0] | table_pointer[1]) | ((table_pointer[2] | table_pointer[3]) | table_pointer[4]);
  assign deliver_pointer_high = (table_pointer_high[0] | table_pointer_high[1]) | ((table_pointer_high[2] | table_pointer_high[3]) | table_pointer_high[4]);
  assign deliver_pointer_low  = (table_pointer_low[0] | table_pointer_low[1]) | ((table_pointer_low[2] | table_pointer_low[3]) | table_pointer_low[4]);

  // CANCELLATION AND HIT
  logic s3_hit_q;
  logic s2_open;

  assign s2_open        = s2_valid_q & ~s3_hit_q;
  assign s2_live        = s2_open & ~restart;
  assign s2_hit         = s2_live & provider_found & predict_enable;
  assign s2_push_offset = deliver_offset[3:0];

  // METADATA WORD
  logic [90:0] meta_next;

  assign meta_next[15:0]  = s2_pc_q;
  assign meta_next[45:16] = s2_history_q;
  assign meta_next[48:46] = provider_number;
  assign meta_next[49]    = provider_way;
  assign meta_next[51:50] = provider_confidence;
  assign meta_next[52]    = provider_useful;
  assign meta_next[68:53] = deliver_offset;
  assign meta_next[75:69] = deliver_pointer;
  assign meta_next[78:76] = alternate_number;
  assign meta_next[79]    = alternate_way;
  assign meta_next[87:80] = way_useful[9:2];
  assign meta_next[89:88] = way_useful[1:0];
  assign meta_next[90]    = new_with_alternate;

  // S2/S3 REGISTERS
  // The data registers load with every lookup that no hit cancels, and the offset of
  // a hit stays in place as the pc of a held target lookup. A restart clears every
  // target and is kept off their enables. The pointer enable goes in at the last AND
  // beside the two halves, not in series after them.
  logic                      pointer_enable;
  logic [REGION_ENTRIES-1:0] pointer_select_next;
  logic                      s3_valid_q;
  logic [REGION_ENTRIES-1:0] s3_pointer_select_q;
  logic [90:0]               s3_meta_q;
  logic [9:0]                s3_pair_equal_q;

  assign pointer_enable = s2_live & predict_enable;

  always_comb begin
    for (int i = 0; i < REGION_ENTRIES; i++) begin
      pointer_select_next[i] = deliver_pointer_high[i/16] & deliver_pointer_low[i%16] & pointer_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid_q          <= 1'b0;
      s3_hit_q            <= 1'b0;
      s3_pointer_select_q <= '0;
      s3_meta_q           <= '0;
      s3_pair_equal_q     <= '0;
    end else begin
      s3_valid_q          <= s2_live;
      s3_hit_q            <= s2_hit;
      s3_pointer_select_q <= pointer_select_next;
      if (s2_open) begin
        s3_meta_q       <= meta_next;
        s3_pair_equal_q <= pair_equal;
      end
    end
  end

  // TARGETS EQUAL
  // Picked by the provider and alternate tables as the metadata holds them (7 for none).
  logic s3_targets_equal;

  always_comb begin
    s3_targets_equal = 1'b0;
    for (int u = 1; u < 5; u++) begin
      for (int t = 0; t < u; t++) begin
        s3_targets_equal = s3_targets_equal | (s3_pair_equal_q[u*(u-1)/2 + t] & (s3_meta_q[48:46] == 3'(u)) & (s3_meta_q[78:76] == 3'(t)));
      end
    end
  end

  // S3 OUTPUTS
  assign s3_valid          = s3_valid_q;
  assign s3_hit            = s3_hit_q;
  assign s3_pointer_select = s3_pointer_select_q;
  assign s3_offset         = s3_meta_q[68:53];
  assign pred_offset       = s3_meta_q[68:53] & {16{s3_hit_q}};
  assign s3_meta           = {s3_targets_equal, s3_meta_q};

endmodule

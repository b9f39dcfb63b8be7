diff -ru a/rtl/btb.sv b/rtl/btb.sv
--- a/rtl/btb.sv
+++ b/rtl/btb.sv
@@ -144,6 +144,7 @@
   logic                      init_done;
   logic                      predict_enable;
   logic                      allocate_enable;
+  logic                      use_alternate;
   logic                      ctrl_predict_enable;
   logic                      ctrl_allocate_enable;
   logic                      request;
@@ -245,6 +246,7 @@
     .clk               (clk),
     .rst_n             (core_rst_n),
     .predict_enable    (predict_enable),
+    .use_alternate     (use_alternate),
     .s1_start          (s1_start),
     .s1_pc             (s1_pc),
     .s1_history        (history),
@@ -393,6 +395,7 @@
     .rst_n              (core_rst_n),
     .init_done          (init_done),
     .allocate_enable    (allocate_enable),
+    .use_alternate      (use_alternate),
     .upd_valid          (upd_valid),
     .upd_ready          (upd_ready_q),
     .upd_qtag           (upd_qtag),
diff -ru a/rtl/btb_select.sv b/rtl/btb_select.sv
--- a/rtl/btb_select.sv
+++ b/rtl/btb_select.sv
@@ -5,6 +5,7 @@
   input  logic                      clk,
   input  logic                      rst_n,
   input  logic                      predict_enable,
+  input  logic                      use_alternate,     // use-alternate counter bit 3
 
   // S1
   input  logic                      s1_start,
@@ -54,6 +55,7 @@
   logic [9:0][33:0] word;
   logic [9:0]       way_hit;
   logic [9:0]       way_useful;
+  logic [9:0]       way_new;
 
   assign word = table_rdata;
 
@@ -61,6 +63,7 @@
     for (int m = 0; m < 10; m++) begin
       way_hit[m]    = word[m][33] & (word[m][32:26] == s2_tag_q[7*(m/2) +: 7]);
       way_useful[m] = word[m][23];
+      way_new[m]    = word[m][25:23] == 3'b000;
     end
   end
 
@@ -127,6 +130,45 @@
 
   assign alternate_found = |lower_hit;
 
+  // WEAK PROVIDER CHAIN
+  // The provider's newly-allocated bit is found by its own chain over the
+  // tables, so that it does not wait for the provider select.
+  logic [4:0] table_new;
+  logic       provider_new;
+
+  always_comb begin
+    provider_new = 1'b0;
+    for (int t = 0; t < 5; t++) begin
+      table_new[t] = way_hit[2*t] ? way_new[2*t] : way_new[2*t+1];
+      if (table_hit[t]) begin
+        provider_new = table_new[t];
+      end
+    end
+  end
+
+  // ALTERNATE SELECT
+  logic [9:0]  alternate_select;
+  logic        alternate_use;
+  logic [22:0] provider_target;
+  logic [22:0] alternate_target;
+  logic        target_equal;
+
+  always_comb begin
+    for (int t = 0; t < 5; t++) begin
+      alternate_select[2*t]   = alternate_table[t] & way_hit[2*t];
+      alternate_select[2*t+1] = alternate_table[t] & ~way_hit[2*t];
+    end
+    provider_target  = '0;
+    alternate_target = '0;
+    for (int m = 0; m < 10; m++) begin
+      provider_target  = provider_target | (word[m][22:0] & {23{provider_select[m]}});
+      alternate_target = alternate_target | (word[m][22:0] & {23{alternate_select[m]}});
+    end
+  end
+
+  assign alternate_use = use_alternate & provider_new & alternate_found;
+  assign target_equal  = provider_target == alternate_target;
+
   // PROVIDER SELECT
   // Provider identity, confidence and useful bit for the metadata.
   logic [2:0] provider_number;
@@ -150,14 +192,12 @@
   assign alternate_number = alternate_found ? {alternate_table[4], alternate_table[3] | alternate_table[2], alternate_table[3] | alternate_table[1]} : 3'd7;
 
   // DELIVERED SELECT
-  // Driven by the provider chain in this revision. It stays a separate one-hot so that
-  // a second chain can be muxed in front of it without touching the provider select.
   logic [9:0]                deliver_select;
   logic [15:0]               deliver_offset;
   logic [6:0]                deliver_pointer;
   logic [REGION_ENTRIES-1:0] deliver_pointer_select;
 
-  assign deliver_select = provider_select;
+  assign deliver_select = alternate_use ? alternate_select : provider_select;
 
   always_comb begin
     deliver_offset         = '0;
@@ -180,7 +220,7 @@
   assign s2_push_offset = deliver_offset[3:0];
 
   // METADATA WORD
-  logic [89:0] meta_next;
+  logic [91:0] meta_next;
 
   assign meta_next[15:0]  = s2_pc_q;
   assign meta_next[45:16] = s2_history_q;
@@ -194,6 +234,8 @@
   assign meta_next[79]    = alternate_way;
   assign meta_next[87:80] = way_useful[9:2];
   assign meta_next[89:88] = way_useful[1:0];
+  assign meta_next[90]    = alternate_use;
+  assign meta_next[91]    = target_equal;
 
   // S2/S3 REGISTERS
   // The data registers load with every lookup that no hit cancels, and the offset of
@@ -201,7 +243,7 @@
   // target and is kept off their enables.
   logic                      s3_valid_q;
   logic [REGION_ENTRIES-1:0] s3_pointer_select_q;
-  logic [89:0]               s3_meta_q;
+  logic [91:0]               s3_meta_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -225,6 +267,6 @@
   assign s3_pointer_select = s3_pointer_select_q;
   assign s3_offset         = s3_meta_q[68:53];
   assign pred_offset       = s3_meta_q[68:53] & {16{s3_hit_q}};
-  assign s3_meta           = {2'b00, s3_meta_q};
+  assign s3_meta           = s3_meta_q;
 
 endmodule
diff -ru a/rtl/btb_update_engine.sv b/rtl/btb_update_engine.sv
--- a/rtl/btb_update_engine.sv
+++ b/rtl/btb_update_engine.sv
@@ -6,6 +6,7 @@
   input  logic        rst_n,
   input  logic        init_done,
   input  logic        allocate_enable,
+  output logic        use_alternate,
 
   // UPDATE PORT
   input  logic        upd_valid,
@@ -52,14 +53,14 @@
   output logic        error_region_multi
 );
 
-  // The metadata word is kept without the alternate and reserved fields,
-  // which this revision does not use. The useful bits are reordered so that
-  // bit 2t+w belongs to way w of table t.
-  localparam int META_BITS = 86;
+  // The metadata word is kept without the alternate's table and way, of which
+  // only the presence is used. The useful bits are reordered so that bit 2t+w
+  // belongs to way w of table t.
+  localparam int META_BITS = 89;
 
   /* verilator lint_off UNUSEDSIGNAL */
   function automatic logic [META_BITS-1:0] meta_fields(input logic [91:0] word);
-    meta_fields = {word[87:80], word[89:88], word[75:0]};
+    meta_fields = {word[91:90], word[78:76] <= 3'd4, word[87:80], word[89:88], word[75:0]};
   endfunction
   /* verilator lint_on UNUSEDSIGNAL */
 
@@ -112,6 +113,8 @@
   logic [2:0]  u3_first_table_q;
   logic [7:0]  u3_first_index_q;
   logic [6:0]  u3_first_tag_q;
+  logic        u3_train_q;          // weak provider, alternate with another target
+  logic        u3_alternate_used_q;
 
   logic [15:0] lfsr_q;
 
@@ -338,6 +341,11 @@
     end
   end
 
+  // USE-ALTERNATE TRAINING
+  logic u2_train;
+
+  assign u2_train = u2_taken_q && u2_provider && u2_meta[52:50] == 3'b000 && u2_meta[86] && !u2_meta[88];
+
   // U3 REGISTERS
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -361,6 +369,8 @@
       u3_first_table_q    <= '0;
       u3_first_index_q    <= '0;
       u3_first_tag_q      <= '0;
+      u3_train_q          <= 1'b0;
+      u3_alternate_used_q <= 1'b0;
     end else if (u3_free) begin
       u3_valid_q <= u2_valid_q;
       if (u2_valid_q) begin
@@ -383,6 +393,8 @@
         u3_first_table_q    <= first_candidate;
         u3_first_index_q    <= table_index(hash_index, first_candidate);
         u3_first_tag_q      <= table_tag(hash_tag, first_candidate);
+        u3_train_q          <= u2_train;
+        u3_alternate_used_q <= u2_meta[87];
       end
     end
   end
@@ -467,6 +479,24 @@
     end
   end
 
+  // USE-ALTERNATE COUNTER
+  // Only a right delivery tells which of two different targets was right.
+  logic [3:0] use_alternate_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      use_alternate_q <= 4'd8;
+    end else if (decide && u3_train_q && right) begin
+      if (u3_alternate_used_q && use_alternate_q != 4'd15) begin
+        use_alternate_q <= use_alternate_q + 4'd1;
+      end else if (!u3_alternate_used_q && use_alternate_q != 4'd0) begin
+        use_alternate_q <= use_alternate_q - 4'd1;
+      end
+    end
+  end
+
+  assign use_alternate = use_alternate_q[3];
+
   // WRITES
   logic [1:0] provider_confidence_next;
 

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
@@ -87,7 +88,8 @@
   logic [4:0] table_hit;
   logic [4:0] hit_above;
   logic [4:0] provider_table;
-  logic [9:0] provider_select;
+  (* keep *)
+  logic [9:0] provider_select;       // ECO 1 mux input
   logic       provider_found;
 
   always_comb begin
@@ -201,14 +203,14 @@
   end
 
   // DELIVERED SELECT
-  // Driven by the provider chain in this revision. It stays a separate one-hot so that
-  // a second chain can be muxed in front of it without touching the provider select.
-  // The keep attributes hold it, the alternate table and the newly-allocated flag as
-  // named nets through synthesis, which is where ECO 1 connects.
+  // The alternate is delivered when the counter calls for it and the provider is newly
+  // allocated with an alternate hit. Bit 90 then records that it was used.
+  logic        alternate_use;
   (* keep *)
   logic [9:0]  deliver_select;       // ECO 1 point
 
-  assign deliver_select = provider_select;
+  assign alternate_use  = use_alternate & new_with_alternate;
+  assign deliver_select = alternate_use ? alternate_select : provider_select;
 
   // TARGET SELECT
   // The ways are paired by table, and the five table results are ORed as a tree. The
@@ -265,7 +267,7 @@
   assign meta_next[79]    = alternate_way;
   assign meta_next[87:80] = way_useful[9:2];
   assign meta_next[89:88] = way_useful[1:0];
-  assign meta_next[90]    = new_with_alternate;
+  assign meta_next[90]    = alternate_use;
 
   // S2/S3 REGISTERS
   // The data registers load with every lookup that no hit cancels, and the offset of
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
 

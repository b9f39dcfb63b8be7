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
@@ -467,6 +479,29 @@
     end
   end
 
+  // USE-ALTERNATE COUNTER
+  // A right delivery counts for the target delivered and a wrong one for the
+  // other. Training on right deliveries alone could never lower the counter
+  // from its reset value, because the provider is delivered only below 8.
+  logic [3:0] use_alternate_q;
+  logic       alternate_better;
+
+  assign alternate_better = u3_alternate_used_q == right;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      use_alternate_q <= 4'd8;
+    end else if (decide && u3_train_q) begin
+      if (alternate_better && use_alternate_q != 4'd15) begin
+        use_alternate_q <= use_alternate_q + 4'd1;
+      end else if (!alternate_better && use_alternate_q != 4'd0) begin
+        use_alternate_q <= use_alternate_q - 4'd1;
+      end
+    end
+  end
+
+  assign use_alternate = use_alternate_q[3];
+
   // WRITES
   logic [1:0] provider_confidence_next;
 
diff -ru a/tb/btb_model.sv b/tb/btb_model.sv
--- a/tb/btb_model.sv
+++ b/tb/btb_model.sv
@@ -72,6 +72,7 @@
 
   bit          s3_valid;
   bit          s3_hit;
+  bit          s3_new_alternate;
   logic [15:0] s3_offset;
   logic [6:0]  s3_pointer;
   logic [91:0] s3_meta;
@@ -100,6 +101,7 @@
   bit          u3_match [REGION_ENTRIES];
 
   logic [15:0] lfsr;
+  logic [3:0]  use_alternate;
 
   // WRITE QUEUE
   int          pending_writes;
@@ -154,6 +156,11 @@
   int          cover_new_alternate_equal;
   int          cover_new_alternate_unequal;
   bit          cover_pointer [10][REGION_ENTRIES];
+  int          cover_alternate_delivered;
+  int          cover_use_alternate_up;
+  int          cover_use_alternate_down;
+  int          cover_use_alternate_low = 8;
+  int          cover_use_alternate_high = 8;
 
   int          model_errors;
 
@@ -300,6 +307,7 @@
     u2_valid       = 1'b0;
     u3_valid       = 1'b0;
     lfsr           = LFSR_SEED;
+    use_alternate  = 4'd8;
     pending_writes = 0;
     drain_wait     = 0;
     hand           = 0;
@@ -343,6 +351,7 @@
     logic [15:0] due_offset;
     bit          next_s3_valid;
     bit          next_s3_hit;
+    bit          next_s3_new_alternate;
     logic [15:0] next_s3_offset;
     logic [6:0]  next_s3_pointer;
     logic [91:0] next_s3_meta;
@@ -425,6 +434,7 @@
     due_offset = '0;
     next_s3_valid = 1'b0;
     next_s3_hit = 1'b0;
+    next_s3_new_alternate = 1'b0;
     next_s3_offset = '0;
     next_s3_pointer = '0;
     next_s3_meta = '0;
@@ -471,14 +481,22 @@
           meta[80 + 2 * (t - 1) + w] = s2_read[2 * t + w][23];
       meta[88] = s2_read[0][23];
       meta[89] = s2_read[1][23];
-      // ECO provisions: provider newly allocated (useful clear, confidence 0)
-      // with an alternate hit, and provider and alternate offset and pointer
-      // equal. Both are 0 without an alternate.
+      // ECO 1: a newly allocated provider (useful clear, confidence 0) with an
+      // alternate hit delivers the alternate's offset and pointer while bit 3
+      // of the use-alternate counter is set, and bit 90 records that it did.
+      // Bit 91 tells whether provider and alternate targets are equal. Both
+      // are 0 without an alternate.
       if (provider_table != 7 && alternate_table != 7) begin
         logic [33:0] provider_word = s2_read[2 * provider_table + provider_way];
         logic [33:0] alternate_word = s2_read[2 * alternate_table + alternate_way];
-        meta[90] = provider_word[25:23] == 3'b000;
+        bit new_alternate = provider_word[25:23] == 3'b000;
+        meta[90] = new_alternate && use_alternate[3];
         meta[91] = provider_word[22:0] == alternate_word[22:0];
+        if (meta[90]) begin
+          meta[68:53] = alternate_word[22:7];
+          meta[75:69] = alternate_word[6:0];
+        end
+        next_s3_new_alternate = new_alternate;
       end
 
       if (!cancel) begin
@@ -497,7 +515,8 @@
     if (s3_valid) begin
       if (s3_hit) begin
         hits++;
-        cover_pointer[2 * int'(s3_meta[48:46]) + int'(s3_meta[49])][s3_pointer] = 1'b1;
+        if (s3_meta[90]) cover_pointer[2 * int'(s3_meta[78:76]) + int'(s3_meta[79])][s3_pointer] = 1'b1;
+        else cover_pointer[2 * int'(s3_meta[48:46]) + int'(s3_meta[49])][s3_pointer] = 1'b1;
       end
       if (!restart) begin
         meta_word[tail] = s3_meta;
@@ -506,8 +525,9 @@
         if (s3_meta[78:76] != 3'd7) begin
           if (s3_meta[91]) cover_alternate_equal++;
           else cover_alternate_unequal++;
-          if (s3_meta[90] && s3_meta[91]) cover_new_alternate_equal++;
-          if (s3_meta[90] && !s3_meta[91]) cover_new_alternate_unequal++;
+          if (s3_new_alternate && s3_meta[91]) cover_new_alternate_equal++;
+          if (s3_new_alternate && !s3_meta[91]) cover_new_alternate_unequal++;
+          if (s3_meta[90]) cover_alternate_delivered++;
         end
       end
     end
@@ -569,6 +589,7 @@
       logic [15:0] stored_offset = u3_meta[68:53];
       logic [6:0] stored_pointer = u3_meta[75:69];
       bit provider = provider_table <= 4;
+      bit train = u3_taken && provider && u3_meta[52:50] == 3'b000 && u3_meta[78:76] <= 3'd4 && !u3_meta[91];
       logic [29:0] target_base = u3_target[47:18];
       logic [15:0] new_offset = u3_target[17:2];
       bit found = 1'b0;
@@ -686,6 +707,21 @@
         end
         if (alloc_table >= 0) cover_table_alloc[alloc_table]++;
         if (write_count == 2) cover_two_write_decisions++;
+
+        // USE-ALTERNATE TRAINING
+        // A right delivery counts for the target delivered (the alternate's
+        // when bit 90 is set) and a wrong one for the other.
+        if (train) begin
+          if (u3_meta[90] == right && use_alternate != 4'd15) begin
+            use_alternate++;
+            cover_use_alternate_up++;
+          end else if (u3_meta[90] != right && use_alternate != 4'd0) begin
+            use_alternate--;
+            cover_use_alternate_down++;
+          end
+          if (int'(use_alternate) < cover_use_alternate_low) cover_use_alternate_low = int'(use_alternate);
+          if (int'(use_alternate) > cover_use_alternate_high) cover_use_alternate_high = int'(use_alternate);
+        end
       end else begin
         write_count = 0;
       end
@@ -796,6 +832,7 @@
     history = next_history;
     s3_valid = next_s3_valid;
     s3_hit = next_s3_hit;
+    s3_new_alternate = next_s3_new_alternate;
     s3_offset = next_s3_offset;
     s3_pointer = next_s3_pointer;
     s3_meta = next_s3_meta;
diff -ru a/tb/btb_tb.sv b/tb/btb_tb.sv
--- a/tb/btb_tb.sv
+++ b/tb/btb_tb.sv
@@ -268,6 +268,8 @@
   logic [47:0] watch_target;
   int          watch_hits;
   int          watch_misses;
+  logic        watch_seen_hit;
+  logic [47:0] watch_seen_target;
 
   // COVERAGE
   int          cover_deliveries;
@@ -573,6 +575,8 @@
       if (address == watch_addr) begin
         if (pred_hit && pred_target == watch_target) watch_hits++;
         else watch_misses++;
+        watch_seen_hit = pred_hit;
+        watch_seen_target = pred_target;
       end
       if (expected_tag_known && pred_qtag != expected_tag)
         fail($sformatf("queue tag %0d out of order, %0d expected", pred_qtag, expected_tag));
@@ -1126,15 +1130,16 @@
   endtask
 
   // A new path starts with a restart of the last updated prediction, which
-  // also clears a held target of the old path.
-  task automatic redirect(logic [47:0] addr);
+  // also clears a held target of the old path. A restart that is not taken
+  // leaves the history at that prediction's checkpoint.
+  task automatic redirect(logic [47:0] addr, bit taken = 1'b1);
     restart_t restart = '0;
     if (!last_update_known) begin
       fetch_next = addr;
       return;
     end
     restart.tag = last_update_tag;
-    restart.taken = 1'b1;
+    restart.taken = taken;
     restart.addr = addr;
     restart.present_at = model.cycle;
     restart_queue.push_back(restart);
@@ -1244,6 +1249,9 @@
     $display("model: queued with an alternate, targets equal %0d unequal %0d; newly allocated provider with equal %0d unequal %0d",
              model.cover_alternate_equal, model.cover_alternate_unequal, model.cover_new_alternate_equal,
              model.cover_new_alternate_unequal);
+    $display("model: alternates delivered %0d, use-alternate counter up %0d down %0d, between %0d and %0d",
+             model.cover_alternate_delivered, model.cover_use_alternate_up, model.cover_use_alternate_down,
+             model.cover_use_alternate_low, model.cover_use_alternate_high);
   endtask
 
   // A run may name several tests (+test=a,b). Each but the last ends here
@@ -2422,6 +2430,120 @@
     finish_run();
   endtask
 
+  // USE-ALTERNATE COUNTER
+  // Each branch takes target X twice and then Y, which leaves a useful T0
+  // entry for X and a newly allocated T1 entry for Y above it. Its next
+  // lookup then shows bit 3 of the counter, delivering X while the bit is set
+  // and Y while it is clear, and its update trains the counter once. Targets
+  // have address bits 5:2 clear and every restart here is not taken, so the
+  // history stays zero and each branch keeps its own T0 and T1 index.
+  localparam int ALTERNATE_BRANCHES = 35;
+
+  logic [47:0] alternate_branch [ALTERNATE_BRANCHES];
+  logic [47:0] alternate_old [ALTERNATE_BRANCHES];
+  logic [47:0] alternate_new [ALTERNATE_BRANCHES];
+  int          alternate_next;
+  int          use_alternate_counter;
+  int          alternate_checks;
+
+  // One lookup of a branch from a restart, with its outcome, and a quiet core after it
+  task automatic visit(logic [47:0] branch, bit taken, logic [47:0] target, bit hit, logic [47:0] expected,
+                       string what);
+    blocks[branch] = taken ? taken_block(target) : fall_block();
+    watch_addr = branch;
+    watch_target = expected;
+    watch_hits = 0;
+    watch_misses = 0;
+    redirect(branch, 1'b0);
+    resume();
+    run_cycles(30);
+    quiet();
+    watch_addr = '1;
+    alternate_checks++;
+    if (watch_hits + watch_misses != 1)
+      fail($sformatf("%s: branch %h looked up %0d times, once expected", what, branch, watch_hits + watch_misses));
+    else if (watch_seen_hit !== hit || (hit && watch_seen_target !== expected))
+      fail($sformatf("%s: branch %h predicted hit %b target %h, hit %b target %h expected", what, branch,
+                     watch_seen_hit, watch_seen_target, hit, expected));
+  endtask
+
+  // The next prepared branch shows bit 3 of the counter and trains it. The
+  // branch goes to its old target (the alternate's) or its new one (the
+  // provider's). A right delivery counts for the target delivered and a wrong
+  // one for the other.
+  task automatic alternate_event(bit to_old);
+    int          b = alternate_next++;
+    bit          alternate = use_alternate_counter >= 8;
+    logic [47:0] delivered = alternate ? alternate_old[b] : alternate_new[b];
+    logic [47:0] outcome = to_old ? alternate_old[b] : alternate_new[b];
+    visit(alternate_branch[b], 1'b1, outcome, 1'b1, delivered,
+          $sformatf("%s target taken, counter at %0d", to_old ? "old" : "new", use_alternate_counter));
+    if ((delivered == outcome) == alternate) use_alternate_counter += use_alternate_counter < 15 ? 1 : 0;
+    else use_alternate_counter -= use_alternate_counter > 0 ? 1 : 0;
+  endtask
+
+  task automatic test_use_alternate();
+    logic [29:0] branch_base = 30'h0123_4560;
+    logic [29:0] old_base = 30'h0234_5670;
+    logic [29:0] new_base = 30'h0345_6780;
+    logic [47:0] other = {30'h0456_7890, 16'h5000, 2'b00};
+    logic [47:0] kept;
+
+    cycle_budget = 40000;
+    default_traffic();
+    new_program(4, 4);
+    taken_percent = 0;
+    loop_percent = 0;
+    coin_percent = 0;
+    clean_core();
+    for (int b = 0; b < ALTERNATE_BRANCHES; b++) begin
+      alternate_branch[b] = {branch_base + 30'(b), 8'(8'h20 + b), 8'(2 * b), 2'b00};
+      alternate_old[b] = {old_base, 16'(16'h6000 + (b << 5)), 2'b00};
+      alternate_new[b] = {new_base, 16'(16'h7000 + (b << 5)), 2'b00};
+    end
+    alternate_next = 0;
+    alternate_checks = 0;
+    use_alternate_counter = 8;
+
+    // a useful T0 entry for the old target and a new T1 entry above it
+    for (int b = 0; b < ALTERNATE_BRANCHES; b++)
+      visit(alternate_branch[b], 1'b1, alternate_old[b], 1'b0, '0, "first lookup");
+    for (int b = 0; b < ALTERNATE_BRANCHES; b++)
+      visit(alternate_branch[b], 1'b1, alternate_old[b], 1'b1, alternate_old[b], "newly allocated T0 entry");
+    for (int b = 0; b < ALTERNATE_BRANCHES; b++)
+      visit(alternate_branch[b], 1'b1, alternate_new[b], 1'b1, alternate_old[b], "useful T0 entry");
+
+    // down from the reset value, by a wrong alternate and then right providers, and held at 0
+    alternate_event(1'b0);
+    repeat (8) alternate_event(1'b0);
+
+    // up to 8 by wrong providers
+    repeat (8) alternate_event(1'b1);
+
+    // No training at 8: a provider with its useful bit set, at confidence 1
+    // and 0, provider and alternate of one target, and a branch not taken.
+    kept = alternate_branch[1];
+    visit(kept, 1'b1, alternate_new[1], 1'b1, alternate_new[1], "useful provider");
+    set_ctrl(2'b01);
+    visit(kept, 1'b1, other, 1'b1, alternate_new[1], "useful provider, allocation off");
+    visit(kept, 1'b1, other, 1'b1, alternate_new[1], "useful provider, allocation off");
+    set_ctrl(2'b11);
+    visit(kept, 1'b1, alternate_new[1], 1'b1, alternate_new[1], "useful provider at confidence 0");
+    visit(alternate_branch[0], 1'b1, other, 1'b1, alternate_new[0], "alternate of the same target");
+    visit(alternate_branch[alternate_next], 1'b0, '0, 1'b1, alternate_old[alternate_next], "branch not taken");
+    alternate_next++;
+
+    // up from 8 by right alternates, and held at 15
+    repeat (8) alternate_event(1'b1);
+
+    // down from 15 by wrong alternates, until the provider is delivered at 7
+    repeat (9) alternate_event(1'b0);
+
+    $display("use alternate: %0d lookups checked, %0d of %0d branches trained, counter at %0d", alternate_checks,
+             alternate_next, ALTERNATE_BRANCHES, use_alternate_counter);
+    finish_run();
+  endtask
+
   // An update that the branch unit sends for a tag it should have dropped
   task automatic send_stale_update(logic [4:0] tag, bit taken, logic [47:0] target, int send_at);
     update_t update = '0;
@@ -2934,6 +3056,7 @@
       "random":         test_random(seed);
       "restart_credit": test_restart_credit();
       "reset_restart":  test_reset_restart();
+      "use_alternate":  test_use_alternate();
       default: begin
         fail($sformatf("unknown test %s", test_name));
         $finish;

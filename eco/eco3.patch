diff -ru a/rtl/btb.sv b/rtl/btb.sv
--- a/rtl/btb.sv
+++ b/rtl/btb.sv
@@ -145,10 +145,12 @@
   logic                      predict_enable;
   logic                      allocate_enable;
   logic                      region_block;
+  logic                      alt_disable;
   logic                      use_alternate;
   logic                      ctrl_predict_enable;
   logic                      ctrl_allocate_enable;
   logic                      ctrl_region_block;
+  logic                      ctrl_alt_disable;
   logic                      request;
   logic [11:0]               request_addr;
   logic                      request_write;
@@ -398,6 +400,7 @@
     .init_done          (init_done),
     .allocate_enable    (allocate_enable),
     .region_block       (region_block),
+    .alt_disable        (alt_disable),
     .use_alternate      (use_alternate),
     .upd_valid          (upd_valid),
     .upd_ready          (upd_ready_q),
@@ -465,9 +468,11 @@
     .ctrl_predict_enable_apb  (ctrl_predict_enable),
     .ctrl_allocate_enable_apb (ctrl_allocate_enable),
     .ctrl_region_block_apb    (ctrl_region_block),
+    .ctrl_alt_disable_apb     (ctrl_alt_disable),
     .predict_enable           (predict_enable),
     .allocate_enable          (allocate_enable),
     .region_block             (region_block),
+    .alt_disable              (alt_disable),
     .request_apb              (request),
     .request_addr             (request_addr),
     .request_write            (request_write),
@@ -506,6 +511,7 @@
     .ctrl_predict_enable  (ctrl_predict_enable),
     .ctrl_allocate_enable (ctrl_allocate_enable),
     .ctrl_region_block    (ctrl_region_block),
+    .ctrl_alt_disable     (ctrl_alt_disable),
     .core_reset_n         (core_rst_n),
     .init_done            (init_done),
     .request              (request),
diff -ru a/rtl/btb_apb.sv b/rtl/btb_apb.sv
--- a/rtl/btb_apb.sv
+++ b/rtl/btb_apb.sv
@@ -19,6 +19,7 @@
   output logic        ctrl_predict_enable,
   output logic        ctrl_allocate_enable,
   output logic        ctrl_region_block,
+  output logic        ctrl_alt_disable,
 
   // CORE STATE
   input  logic        core_reset_n,
@@ -124,6 +125,19 @@
 
   assign ctrl_region_block = region_block_q;
 
+  // Alternate disable, CTRL bit 3, in a register of its own
+  logic alt_disable_q;
+
+  always_ff @(posedge pclk) begin
+    if (!rst_n) begin
+      alt_disable_q <= 1'b0;
+    end else if (start && apb_pwrite && is_ctrl) begin
+      alt_disable_q <= apb_pwdata[3];
+    end
+  end
+
+  assign ctrl_alt_disable = alt_disable_q;
+
   // CORE ACCESS
   // A new request waits for the acknowledge of the previous one to fall.
   // While waiting, a core reset seen through the synchronized copies ends
@@ -170,7 +184,7 @@
   logic [31:0] local_data;
 
   assign answer_now = start && !start_core;
-  assign local_data = is_ctrl ? {29'd0, region_block_q, ctrl_q} : {30'd0, init_done_sync, !core_reset_n_sync};
+  assign local_data = is_ctrl ? {28'd0, alt_disable_q, region_block_q, ctrl_q} : {30'd0, init_done_sync, !core_reset_n_sync};
 
   always_ff @(posedge pclk) begin
     if (!rst_n) begin
diff -ru a/rtl/btb_core_regs.sv b/rtl/btb_core_regs.sv
--- a/rtl/btb_core_regs.sv
+++ b/rtl/btb_core_regs.sv
@@ -8,9 +8,11 @@
   input  logic        ctrl_predict_enable_apb,
   input  logic        ctrl_allocate_enable_apb,
   input  logic        ctrl_region_block_apb,
+  input  logic        ctrl_alt_disable_apb,
   output logic        predict_enable,
   output logic        allocate_enable,
   output logic        region_block,
+  output logic        alt_disable,
 
   // CROSSING
   input  logic        request_apb,
@@ -86,6 +88,13 @@
     .q     (region_block)
   );
 
+  btb_sync u_sync_alt_disable (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (ctrl_alt_disable_apb),
+    .q     (alt_disable)
+  );
+
   // REQUEST CAPTURE
   // The APB side holds address and data while its request is high, so they
   // are sampled only under the synchronized request.
diff -ru a/rtl/btb_select.sv b/rtl/btb_select.sv
--- a/rtl/btb_select.sv
+++ b/rtl/btb_select.sv
@@ -5,7 +5,7 @@
   input  logic                      clk,
   input  logic                      rst_n,
   input  logic                      predict_enable,
-  input  logic                      use_alternate,     // use-alternate counter bit 3
+  input  logic                      use_alternate,     // use-alternate counter bit 3, off under ALT_DISABLE
 
   // S1
   input  logic                      s1_start,
diff -ru a/rtl/btb_update_engine.sv b/rtl/btb_update_engine.sv
--- a/rtl/btb_update_engine.sv
+++ b/rtl/btb_update_engine.sv
@@ -7,6 +7,7 @@
   input  logic        init_done,
   input  logic        allocate_enable,
   input  logic        region_block,
+  input  logic        alt_disable,
   output logic        use_alternate,
 
   // UPDATE PORT
@@ -506,7 +507,9 @@
     end
   end
 
-  assign use_alternate = use_alternate_q[3];
+  // CTRL.ALT_DISABLE gates only the branch of bit 3 that goes to the
+  // delivered select. The counter goes on training under its own rule.
+  assign use_alternate = use_alternate_q[3] & ~alt_disable;
 
   // WRITES
   logic [1:0] provider_confidence_next;
diff -ru a/tb/btb_model.sv b/tb/btb_model.sv
--- a/tb/btb_model.sv
+++ b/tb/btb_model.sv
@@ -60,6 +60,14 @@
   int         region_block_rise = -1;
   int         last_decision_cycle = -1;
 
+  // CTRL.ALT_DISABLE, TAKEN FROM THE APB BUS IN THE SAME WAY
+  bit         alt_disable_apb;
+  logic [1:0] alt_disable_sync = 2'b00;
+  bit         alt_disable_seen;
+  int         alt_disable_rise = -1;
+  int         alt_disable_fall = -1;
+  int         last_choice_cycle = -1;   // last S2 cycle decided by counter bit 3
+
   // TABLE MACROS AND REGION TABLE
   logic [33:0] table_word [5][2][256];
   logic [29:0] region_base  [REGION_ENTRIES];
@@ -181,6 +189,9 @@
   int          cover_use_alternate_down;
   int          cover_use_alternate_low = 8;
   int          cover_use_alternate_high = 8;
+  int          cover_alternate_withheld;
+  int          cover_alternate_chosen;
+  int          cover_disabled_training;
 
   int          model_errors;
 
@@ -394,6 +405,11 @@
     if (region_block_sync[1] && !region_block_seen) region_block_rise = now;
     region_block_seen = region_block_sync[1];
 
+    // first cycle of each rise and fall of the synchronized alternate disable
+    if (alt_disable_sync[1] && !alt_disable_seen) alt_disable_rise = now;
+    if (!alt_disable_sync[1] && alt_disable_seen) alt_disable_fall = now;
+    alt_disable_seen = alt_disable_sync[1];
+
     // record the state seen by a snapshot in this cycle
     occupancy = queue_count();
     count_record[now % HISTORY_CYCLES][0] = lookups;
@@ -509,13 +525,21 @@
       // alternate hit delivers the alternate's offset and pointer while bit 3
       // of the use-alternate counter is set, and bit 90 records that it did.
       // Bit 91 tells whether provider and alternate targets are equal. Both
-      // are 0 without an alternate.
+      // are 0 without an alternate. While the core sees CTRL.ALT_DISABLE,
+      // the provider is delivered.
       if (provider_table != 7 && alternate_table != 7) begin
         logic [33:0] provider_word = s2_read[2 * provider_table + provider_way];
         logic [33:0] alternate_word = s2_read[2 * alternate_table + alternate_way];
         bit new_alternate = provider_word[25:23] == 3'b000;
-        meta[90] = new_alternate && use_alternate[3];
+        meta[90] = new_alternate && use_alternate[3] && !alt_disable_sync[1];
         meta[91] = provider_word[22:0] == alternate_word[22:0];
+        if (new_alternate && use_alternate[3]) begin
+          last_choice_cycle = now;
+          if (!cancel && !meta[91]) begin
+            if (alt_disable_sync[1]) cover_alternate_withheld++;
+            else cover_alternate_chosen++;
+          end
+        end
         if (meta[90]) begin
           meta[68:53] = alternate_word[22:7];
           meta[75:69] = alternate_word[6:0];
@@ -748,6 +772,7 @@
         // A right delivery counts for the target delivered (the alternate's
         // when bit 90 is set) and a wrong one for the other.
         if (train) begin
+          if (alt_disable_sync[1]) cover_disabled_training++;
           if (u3_meta[90] == right && use_alternate != 4'd15) begin
             use_alternate++;
             cover_use_alternate_up++;
@@ -923,11 +948,15 @@
     if (!apb_sync[1]) begin
       apb_started      <= 1'b0;
       region_block_apb <= 1'b0;
+      alt_disable_apb  <= 1'b0;
     end else if (!apb_psel) begin
       apb_started <= 1'b0;
     end else if (!apb_started) begin
       apb_started <= 1'b1;
-      if (apb_pwrite && apb_paddr[11:2] == 10'd0) region_block_apb <= apb_pwdata[2];
+      if (apb_pwrite && apb_paddr[11:2] == 10'd0) begin
+        region_block_apb <= apb_pwdata[2];
+        alt_disable_apb  <= apb_pwdata[3];
+      end
     end
 
   always @(posedge clk)
@@ -935,6 +964,10 @@
     else region_block_sync <= {region_block_sync[0], region_block_apb};
 
   always @(posedge clk)
+    if (in_reset) alt_disable_sync <= 2'b00;
+    else alt_disable_sync <= {alt_disable_sync[0], alt_disable_apb};
+
+  always @(posedge clk)
     if (in_reset) reset_state();
     else step();
 
diff -ru a/tb/btb_tb.sv b/tb/btb_tb.sv
--- a/tb/btb_tb.sv
+++ b/tb/btb_tb.sv
@@ -31,6 +31,7 @@
   localparam int KIND_SWITCH  = 4;
   localparam int KIND_SCATTER = 5;
   localparam int KIND_WALK    = 6;
+  localparam int KIND_DETOUR  = 7;
 
   typedef struct packed {
     int          kind;
@@ -206,6 +207,7 @@
   int          coin_percent    = 4;
   int          switch_percent  = 0;
   int          scatter_percent = 0;
+  int          detour_percent  = 0;
   logic [29:0] walk_bases [128];
 
   // FETCH UNIT
@@ -386,6 +388,8 @@
     else if (roll < taken_percent + loop_percent + coin_percent) block.kind = KIND_COIN;
     else if (roll < taken_percent + loop_percent + coin_percent + switch_percent) block.kind = KIND_SWITCH;
     else if (roll < taken_percent + loop_percent + coin_percent + switch_percent + scatter_percent) block.kind = KIND_SCATTER;
+    else if (roll < taken_percent + loop_percent + coin_percent + switch_percent + scatter_percent + detour_percent)
+      block.kind = KIND_DETOUR;
     else block.kind = KIND_NONE;
     block.trip = random_range(2, 6);
     return block;
@@ -425,6 +429,12 @@
         taken = 1'b1;
         target = pool_target();
       end
+      // the other target once in "trip" + 1 times
+      KIND_DETOUR: begin
+        taken = 1'b1;
+        if (block.count == block.trip) target = block.other;
+        block.count = block.count == block.trip ? 0 : block.count + 1;
+      end
       // one region after another, holding at region "trip"
       KIND_WALK: begin
         taken = 1'b1;
@@ -1261,6 +1271,8 @@
              model.cover_use_alternate_low, model.cover_use_alternate_high);
     $display("model: updates kept from a new region %0d, of them replacements %0d; table allocations into a found region while blocked %0d",
              model.cover_region_blocked, model.cover_blocked_replacements, model.cover_blocked_found_allocs);
+    $display("model: other alternates withheld by ALT_DISABLE %0d, delivered by counter bit 3 %0d; counter trained while disabled %0d",
+             model.cover_alternate_withheld, model.cover_alternate_chosen, model.cover_disabled_training);
   endtask
 
   // A run may name several tests (+test=a,b). Each but the last ends here
@@ -1297,6 +1309,7 @@
     coin_percent = 4;
     switch_percent = 0;
     scatter_percent = 0;
+    detour_percent = 0;
     junk_percent = 0;
     withdraw_percent = 0;
     resolve_min = 2;
@@ -2319,9 +2332,11 @@
 
     // APB-domain registers and unlisted addresses
     expect_apb_write(REG_CTRL, 32'hFFFF_FFFF);
-    expect_apb_register(REG_CTRL, 32'h7);
+    expect_apb_register(REG_CTRL, 32'hF);
     expect_apb_write(REG_CTRL, 32'h0000_0004);
     expect_apb_register(REG_CTRL, 32'h4);
+    expect_apb_write(REG_CTRL, 32'h0000_0008);
+    expect_apb_register(REG_CTRL, 32'h8);
     repeat (20) @(posedge clk);
     model.predict_en = 1'b0;
     model.alloc_en = 1'b0;
@@ -2454,6 +2469,7 @@
   int          alternate_next;
   int          use_alternate_counter;
   int          alternate_checks;
+  bit          alt_disabled;            // CTRL.ALT_DISABLE as last written
 
   // One lookup of a branch from a restart, with its outcome, and a quiet core after it
   task automatic visit(logic [47:0] branch, bit taken, logic [47:0] target, bit hit, logic [47:0] expected,
@@ -2479,10 +2495,10 @@
   // The next prepared branch shows bit 3 of the counter and trains it. The
   // branch goes to its old target (the alternate's) or its new one (the
   // provider's). A right delivery counts for the target delivered and a wrong
-  // one for the other.
+  // one for the other. With CTRL.ALT_DISABLE set the provider is delivered.
   task automatic alternate_event(bit to_old);
     int          b = alternate_next++;
-    bit          alternate = use_alternate_counter >= 8;
+    bit          alternate = use_alternate_counter >= 8 && !alt_disabled;
     logic [47:0] delivered = alternate ? alternate_old[b] : alternate_new[b];
     logic [47:0] outcome = to_old ? alternate_old[b] : alternate_new[b];
     visit(alternate_branch[b], 1'b1, outcome, 1'b1, delivered,
@@ -2491,21 +2507,23 @@
     else use_alternate_counter -= use_alternate_counter > 0 ? 1 : 0;
   endtask
 
-  task automatic test_use_alternate();
-    logic [29:0] branch_base = 30'h0123_4560;
-    logic [29:0] old_base = 30'h0234_5670;
-    logic [29:0] new_base = 30'h0345_6780;
-    logic [47:0] other = {30'h0456_7890, 16'h5000, 2'b00};
-    logic [47:0] kept;
-
-    cycle_budget = 40000;
+  // Lookups only where a test sends them, every other block falling through
+  task automatic alternate_traffic();
     default_traffic();
     new_program(4, 4);
     taken_percent = 0;
     loop_percent = 0;
     coin_percent = 0;
-    clean_core();
-    for (int b = 0; b < ALTERNATE_BRANCHES; b++) begin
+  endtask
+
+  // The first "count" branches on a fresh core, each with a useful T0 entry
+  // for the old target and a new T1 entry above it, and the counter at 8
+  task automatic prepare_alternates(int count);
+    logic [29:0] branch_base = 30'h0123_4560;
+    logic [29:0] old_base = 30'h0234_5670;
+    logic [29:0] new_base = 30'h0345_6780;
+
+    for (int b = 0; b < count; b++) begin
       alternate_branch[b] = {branch_base + 30'(b), 8'(8'h20 + b), 8'(2 * b), 2'b00};
       alternate_old[b] = {old_base, 16'(16'h6000 + (b << 5)), 2'b00};
       alternate_new[b] = {new_base, 16'(16'h7000 + (b << 5)), 2'b00};
@@ -2514,13 +2532,22 @@
     alternate_checks = 0;
     use_alternate_counter = 8;
 
-    // a useful T0 entry for the old target and a new T1 entry above it
-    for (int b = 0; b < ALTERNATE_BRANCHES; b++)
+    for (int b = 0; b < count; b++)
       visit(alternate_branch[b], 1'b1, alternate_old[b], 1'b0, '0, "first lookup");
-    for (int b = 0; b < ALTERNATE_BRANCHES; b++)
+    for (int b = 0; b < count; b++)
       visit(alternate_branch[b], 1'b1, alternate_old[b], 1'b1, alternate_old[b], "newly allocated T0 entry");
-    for (int b = 0; b < ALTERNATE_BRANCHES; b++)
+    for (int b = 0; b < count; b++)
       visit(alternate_branch[b], 1'b1, alternate_new[b], 1'b1, alternate_old[b], "useful T0 entry");
+  endtask
+
+  task automatic test_use_alternate();
+    logic [47:0] other = {30'h0456_7890, 16'h5000, 2'b00};
+    logic [47:0] kept;
+
+    cycle_budget = 40000;
+    alternate_traffic();
+    clean_core();
+    prepare_alternates(ALTERNATE_BRANCHES);
 
     // down from the reset value, by a wrong alternate and then right providers, and held at 0
     alternate_event(1'b0);
@@ -2553,6 +2580,262 @@
     finish_run();
   endtask
 
+  // ALTERNATE DISABLE
+  // CTRL.ALT_DISABLE is set and cleared through the bus, and the model
+  // follows it through the APB register and the synchronizer, so every
+  // prediction is checked in every cycle. The directed parts use the
+  // prepared branches of the use-alternate test.
+  task automatic write_alt_disable(bit value);
+    expect_apb_write(REG_CTRL, value ? 32'hB : 32'h3);
+    expect_apb_register(REG_CTRL, value ? 32'hB : 32'h3);
+    alt_disabled = value;
+  endtask
+
+  // The next prepared branch, looked up from a restart presented so that
+  // its S2 cycle falls "offset" cycles after the first cycle in which the
+  // core sees a CTRL write of the bit. The write is captured at the first
+  // pclk edge after psel rises, and the synchronizer shows it from the
+  // second clk edge after that. The branch goes to its old target, so the
+  // counter, at 8 or more, only rises.
+  task automatic alt_disable_edge_round(bit value, int offset);
+    int          b = alternate_next++;
+    bit          alternate = value ? offset < 0 : offset >= 0;
+    logic [47:0] expected = alternate ? alternate_old[b] : alternate_new[b];
+    int          presented;
+    int          accepted;
+    int          edge_cycle;
+    realtime     capture;
+    restart_t    restart = '0;
+
+    if (use_alternate_counter < 8) fail($sformatf("edge round with the counter at %0d", use_alternate_counter));
+    blocks[alternate_branch[b]] = taken_block(alternate_old[b]);
+    watch_addr = alternate_branch[b];
+    watch_target = expected;
+    watch_hits = 0;
+    watch_misses = 0;
+    fork
+      expect_apb_write(REG_CTRL, value ? 32'hB : 32'h3);
+      begin
+        @(posedge apb_psel);
+        @(negedge pclk);
+        capture = $realtime + 5.0;
+        do @(posedge clk); while ($realtime - offset * period_ns <= capture);
+        #0.05;
+        presented = model.cycle;
+        restart.tag = last_update_tag;
+        restart.addr = alternate_branch[b];
+        restart.present_at = presented;
+        restart_queue.push_back(restart);
+        waiting_restart = 1'b1;
+        while (restart_queue.size() > 0) @(posedge clk);
+        accepted = restart_accept_cycle;
+        resume();
+      end
+    join
+    run_cycles(30);
+    quiet();
+    watch_addr = '1;
+    alternate_checks++;
+    alt_disabled = value;
+    use_alternate_counter += use_alternate_counter < 15 ? 1 : 0;
+
+    edge_cycle = value ? model.alt_disable_rise : model.alt_disable_fall;
+    $display("  alternate disable %0b, edge %0d: S2 in cycle %0d, write seen from cycle %0d, target %h", value, offset,
+             model.last_choice_cycle, edge_cycle, watch_seen_target);
+    if (accepted != presented)
+      fail($sformatf("edge %0d: restart presented in cycle %0d was accepted in cycle %0d", offset, presented, accepted));
+    if (model.last_choice_cycle - edge_cycle != offset)
+      fail($sformatf("edge %0d: the lookup was in S2 %0d cycles after the core saw the write", offset,
+                     model.last_choice_cycle - edge_cycle));
+    if (watch_hits + watch_misses != 1)
+      fail($sformatf("edge %0d: branch %h looked up %0d times, once expected", offset, alternate_branch[b],
+                     watch_hits + watch_misses));
+    else if (watch_seen_hit !== 1'b1 || watch_seen_target !== expected)
+      fail($sformatf("edge %0d, bit written %0b: branch %h predicted hit %b target %h, target %h expected", offset,
+                     value, alternate_branch[b], watch_seen_hit, watch_seen_target, expected));
+  endtask
+
+  task automatic test_alt_disable();
+    int withheld;
+    int chosen;
+    int trained;
+
+    cycle_budget = 40000;
+
+    // Set and cleared in mid-traffic. Branches that mostly keep one target
+    // train the counter towards the alternate, and switching ones train it
+    // back.
+    default_traffic();
+    new_program(24, 96);
+    taken_percent = 0;
+    switch_percent = 20;
+    detour_percent = 60;
+    if (!model.predict_en || !model.alloc_en) set_ctrl(2'b11);
+    fetch_next = pool[0];
+    resume();
+    run_cycles(2000);
+    withheld = model.cover_alternate_withheld;
+    chosen = model.cover_alternate_chosen;
+    trained = model.cover_disabled_training;
+    for (int round = 0; round < 6; round++) begin
+      expect_apb_write(REG_CTRL, 32'hB);
+      expect_apb_register(REG_CTRL, 32'hB);
+      run_cycles(random_range(300, 1200));
+      expect_apb_write(REG_CTRL, 32'h3);
+      expect_apb_register(REG_CTRL, 32'h3);
+      run_cycles(random_range(300, 1200));
+    end
+    check_counters();
+    require("other alternates withheld in mid-traffic", model.cover_alternate_withheld - withheld, 20);
+    require("other alternates delivered in mid-traffic", model.cover_alternate_chosen - chosen, 20);
+    require("counter trainings in mid-traffic with the bit set", model.cover_disabled_training - trained, 20);
+
+    // The counter trains while the bit is set, and once the bit is cleared
+    // the delivery follows its bit 3 as it then stands.
+    alternate_traffic();
+    clean_core();
+    prepare_alternates(17);
+    write_alt_disable(1'b1);
+    repeat (3) alternate_event(1'b0);
+    write_alt_disable(1'b0);
+    alternate_event(1'b1);
+    write_alt_disable(1'b1);
+    repeat (4) alternate_event(1'b1);
+    write_alt_disable(1'b0);
+    alternate_event(1'b1);
+
+    // the exact cycle in which each write takes effect
+    for (int offset = -2; offset <= 1; offset++) begin
+      write_alt_disable(1'b0);
+      alt_disable_edge_round(1'b1, offset);
+    end
+    for (int offset = -2; offset <= 1; offset++) begin
+      write_alt_disable(1'b1);
+      alt_disable_edge_round(1'b0, offset);
+    end
+    write_alt_disable(1'b0);
+
+    $display("alternate disable: %0d lookups checked, %0d branches trained, counter at %0d", alternate_checks,
+             alternate_next, use_alternate_counter);
+    finish_run();
+  endtask
+
+  // presetn alone, two edges long, and the first access after it, set up two
+  // edges after the release and answered in its first access cycle
+  task automatic apb_reset_then_ctrl(bit write, logic [31:0] data, logic [31:0] expected);
+    string access = write ? "write" : "read";
+
+    #1.7 presetn = 1'b0;
+    repeat (2) @(posedge pclk);
+    #2.2 presetn = 1'b1;
+    @(posedge pclk);
+    @(posedge pclk);
+    #1 apb_psel = 1'b1;
+    apb_pwrite = write;
+    apb_paddr = REG_CTRL;
+    apb_pwdata = data;
+    @(posedge pclk);
+    #1 apb_penable = 1'b1;
+    @(apb_strobe);
+    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0 || apb_prdata !== expected)
+      fail($sformatf("first CTRL %s after presetn: ready %b error %b data %08h, %08h expected", access, apb_pready,
+                     apb_pslverr, apb_prdata, expected));
+    @(posedge pclk);
+    #1 apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+  endtask
+
+  // rst_n alone in a quiet moment, released so that a CTRL write of "data"
+  // is captured in cycle 0, the first cycle out of reset
+  task automatic core_reset_with_write(logic [31:0] data);
+    realtime capture;
+
+    @(negedge clk);
+    #0.2 rst_n = 1'b0;
+    forget_core();
+    update_queue.delete();
+    fork
+      expect_apb_write(REG_CTRL, data);
+      begin
+        @(posedge apb_psel);
+        @(negedge pclk);
+        capture = $realtime + 5.0;
+        do @(posedge clk); while ($realtime + 3 * period_ns <= capture);
+        #0.3 rst_n = 1'b1;
+      end
+    join
+    alt_disabled = data[3];
+    wait_ready();
+    expect_apb_register(REG_CTRL, data);
+  endtask
+
+  // Each reset with the bit set, and a write just after each reset. CTRL is
+  // kept over a core reset, and the synchronizer starts again from 0. An APB
+  // reset clears the bit.
+  task automatic test_alt_disable_resets();
+    cycle_budget = 20000;
+    alternate_traffic();
+    clean_core();
+    prepare_alternates(3);
+
+    // presetn with the bit set; tables and counter stay
+    write_alt_disable(1'b1);
+    alternate_event(1'b1);
+    apb_reset_then_ctrl(1'b0, 32'd0, 32'h3);
+    alt_disabled = 1'b0;
+    alternate_event(1'b1);
+
+    // set by the first access after presetn
+    apb_reset_then_ctrl(1'b1, 32'hB, 32'd0);
+    alt_disabled = 1'b1;
+    expect_apb_register(REG_CTRL, 32'hB);
+    alternate_event(1'b1);
+
+    // rst_n with the bit set, CTRL read during the reset and after it
+    quiet();
+    @(negedge clk);
+    #0.2 rst_n = 1'b0;
+    forget_core();
+    update_queue.delete();
+    expect_apb_register(REG_CTRL, 32'hB);
+    @(negedge clk);
+    #0.3 rst_n = 1'b1;
+    expect_apb_register(REG_CTRL, 32'hB);
+    wait_ready();
+    if (model.alt_disable_rise != 2)
+      fail($sformatf("the model sees ALT_DISABLE from cycle %0d after the core reset", model.alt_disable_rise));
+    prepare_alternates(2);
+    alternate_event(1'b1);
+    write_alt_disable(1'b0);
+    alternate_event(1'b1);
+
+    // rst_n with the bit clear, set by a write in the first cycle out of reset
+    quiet();
+    core_reset_with_write(32'hB);
+    if (model.alt_disable_rise != 2)
+      fail($sformatf("a write in cycle 0 is seen by the model from cycle %0d", model.alt_disable_rise));
+    prepare_alternates(2);
+    alternate_event(1'b1);
+    write_alt_disable(1'b0);
+    alternate_event(1'b1);
+
+    // rst_n with the bit set, cleared by a write in the first cycle out of reset
+    write_alt_disable(1'b1);
+    quiet();
+    core_reset_with_write(32'h3);
+    if (model.alt_disable_sync !== 2'b00) fail("the model sees ALT_DISABLE after it was cleared in cycle 0");
+    prepare_alternates(2);
+    alternate_event(1'b1);
+    write_alt_disable(1'b1);
+    alternate_event(1'b1);
+    write_alt_disable(1'b0);
+
+    $display("alternate disable over resets: counter at %0d, %0d lookups checked since the last core reset",
+             use_alternate_counter, alternate_checks);
+    finish_run();
+  endtask
+
   // An update that the branch unit sends for a tag it should have dropped
   task automatic send_stale_update(logic [4:0] tag, bit taken, logic [47:0] target, int send_at);
     update_t update = '0;
@@ -3448,6 +3731,8 @@
       "restart_credit": test_restart_credit();
       "reset_restart":  test_reset_restart();
       "use_alternate":  test_use_alternate();
+      "alt_disable":    test_alt_disable();
+      "alt_disable_resets": test_alt_disable_resets();
       "region_block":   test_region_block();
       "region_block_resets": test_region_block_resets();
       "region_multi":   test_region_multi();

diff -ru a/rtl/btb.sv b/rtl/btb.sv
--- a/rtl/btb.sv
+++ b/rtl/btb.sv
@@ -144,9 +144,11 @@
   logic                      init_done;
   logic                      predict_enable;
   logic                      allocate_enable;
+  logic                      region_block;
   logic                      use_alternate;
   logic                      ctrl_predict_enable;
   logic                      ctrl_allocate_enable;
+  logic                      ctrl_region_block;
   logic                      request;
   logic [11:0]               request_addr;
   logic                      request_write;
@@ -395,6 +397,7 @@
     .rst_n              (core_rst_n),
     .init_done          (init_done),
     .allocate_enable    (allocate_enable),
+    .region_block       (region_block),
     .use_alternate      (use_alternate),
     .upd_valid          (upd_valid),
     .upd_ready          (upd_ready_q),
@@ -461,8 +464,10 @@
     .init_done                (init_done),
     .ctrl_predict_enable_apb  (ctrl_predict_enable),
     .ctrl_allocate_enable_apb (ctrl_allocate_enable),
+    .ctrl_region_block_apb    (ctrl_region_block),
     .predict_enable           (predict_enable),
     .allocate_enable          (allocate_enable),
+    .region_block             (region_block),
     .request_apb              (request),
     .request_addr             (request_addr),
     .request_write            (request_write),
@@ -500,6 +505,7 @@
     .apb_pslverr          (apb_pslverr),
     .ctrl_predict_enable  (ctrl_predict_enable),
     .ctrl_allocate_enable (ctrl_allocate_enable),
+    .ctrl_region_block    (ctrl_region_block),
     .core_reset_n         (core_rst_n),
     .init_done            (init_done),
     .request              (request),
diff -ru a/rtl/btb_apb.sv b/rtl/btb_apb.sv
--- a/rtl/btb_apb.sv
+++ b/rtl/btb_apb.sv
@@ -18,6 +18,7 @@
   // CONTROL
   output logic        ctrl_predict_enable,
   output logic        ctrl_allocate_enable,
+  output logic        ctrl_region_block,
 
   // CORE STATE
   input  logic        core_reset_n,
@@ -110,6 +111,19 @@
   assign ctrl_predict_enable  = ctrl_q[0];
   assign ctrl_allocate_enable = ctrl_q[1];
 
+  // Region block, CTRL bit 2, in a register of its own
+  logic region_block_q;
+
+  always_ff @(posedge pclk) begin
+    if (!rst_n) begin
+      region_block_q <= 1'b0;
+    end else if (start && apb_pwrite && is_ctrl) begin
+      region_block_q <= apb_pwdata[2];
+    end
+  end
+
+  assign ctrl_region_block = region_block_q;
+
   // CORE ACCESS
   // A new request waits for the acknowledge of the previous one to fall.
   // While waiting, a core reset seen through the synchronized copies ends
@@ -156,7 +170,7 @@
   logic [31:0] local_data;
 
   assign answer_now = start && !start_core;
-  assign local_data = is_ctrl ? {30'd0, ctrl_q} : {30'd0, init_done_sync, !core_reset_n_sync};
+  assign local_data = is_ctrl ? {29'd0, region_block_q, ctrl_q} : {30'd0, init_done_sync, !core_reset_n_sync};
 
   always_ff @(posedge pclk) begin
     if (!rst_n) begin
diff -ru a/rtl/btb_core_regs.sv b/rtl/btb_core_regs.sv
--- a/rtl/btb_core_regs.sv
+++ b/rtl/btb_core_regs.sv
@@ -7,8 +7,10 @@
   // CONTROL
   input  logic        ctrl_predict_enable_apb,
   input  logic        ctrl_allocate_enable_apb,
+  input  logic        ctrl_region_block_apb,
   output logic        predict_enable,
   output logic        allocate_enable,
+  output logic        region_block,
 
   // CROSSING
   input  logic        request_apb,
@@ -77,6 +79,13 @@
     .q     (allocate_enable)
   );
 
+  btb_sync u_sync_region_block (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (ctrl_region_block_apb),
+    .q     (region_block)
+  );
+
   // REQUEST CAPTURE
   // The APB side holds address and data while its request is high, so they
   // are sampled only under the synchronized request.
diff -ru a/rtl/btb_update_engine.sv b/rtl/btb_update_engine.sv
--- a/rtl/btb_update_engine.sv
+++ b/rtl/btb_update_engine.sv
@@ -6,6 +6,7 @@
   input  logic        rst_n,
   input  logic        init_done,
   input  logic        allocate_enable,
+  input  logic        region_block,
   output logic        use_alternate,
 
   // UPDATE PORT
@@ -422,6 +423,7 @@
   logic       replace;
   logic       invalidate;
   logic       provider_write;
+  logic       allocate_allowed;
   logic [6:0] new_pointer;
 
   assign provider        = u3_has_provider_q;
@@ -432,6 +434,10 @@
   assign invalidate      = provider && !taken && confidence_zero;
   assign new_pointer     = u3_found_q ? u3_match_index_q : region_hand;
 
+  // An update that would need a new region while regions are blocked is
+  // decided as with allocation off.
+  assign allocate_allowed = allocate_enable && (u3_found_q || !region_block);
+
   // A replacement that needs a new region is dropped while allocation is off.
   always_comb begin
     if (!provider) begin
@@ -443,7 +449,7 @@
     end else if (!confidence_zero) begin
       provider_write = 1'b1;
     end else begin
-      provider_write = u3_found_q || allocate_enable;
+      provider_write = u3_found_q || allocate_allowed;
     end
   end
 
@@ -452,10 +458,10 @@
   logic       age_draw;
   logic       table_alloc;
 
-  assign allocate_wanted = taken && !(provider && right) && allocate_enable && u3_has_candidate_q;
+  assign allocate_wanted = taken && !(provider && right) && allocate_allowed && u3_has_candidate_q;
   assign age_draw        = allocate_wanted && !u3_free_found_q;
   assign table_alloc     = allocate_wanted && (u3_free_found_q || lfsr_q[2:0] == 3'd0);
-  assign needs_region    = allocate_enable && !u3_found_q && (table_alloc || replace);
+  assign needs_region    = allocate_allowed && !u3_found_q && (table_alloc || replace);
 
   // STALL
   logic [1:0] write_count;
diff -ru a/tb/btb_model.sv b/tb/btb_model.sv
--- a/tb/btb_model.sv
+++ b/tb/btb_model.sv
@@ -12,6 +12,12 @@
   input  logic [4:0]  upd_qtag,
   input  logic        upd_taken,
   input  logic [47:0] upd_target,
+  input  logic        pclk,
+  input  logic        presetn,
+  input  logic        apb_psel,
+  input  logic        apb_pwrite,
+  input  logic [11:0] apb_paddr,
+  input  logic [31:0] apb_pwdata,
   output logic        lkp_ready,
   output logic        upd_ready,
   output logic        pred_valid,
@@ -43,6 +49,17 @@
   logic [1:0] core_sync = 2'b00;
   wire        in_reset  = !core_sync[1];
 
+  // CTRL.REGION_BLOCK, TAKEN FROM THE APB BUS
+  // The APB register and its two-flop synchronizer are followed edge by
+  // edge, so the core sees the bit in the same cycle as the design.
+  logic [1:0] apb_sync = 2'b00;
+  bit         apb_started;
+  bit         region_block_apb;
+  logic [1:0] region_block_sync = 2'b00;
+  bit         region_block_seen;
+  int         region_block_rise = -1;
+  int         last_decision_cycle = -1;
+
   // TABLE MACROS AND REGION TABLE
   logic [33:0] table_word [5][2][256];
   logic [29:0] region_base  [REGION_ENTRIES];
@@ -140,6 +157,9 @@
   int          cover_two_write_decisions;
   int          cover_stall_queue;
   int          cover_stall_hand;
+  int          cover_region_blocked;
+  int          cover_blocked_found_allocs;
+  int          cover_blocked_replacements;
   int          cover_held_cycles;
   int          cover_target_drops;
   int          cover_credit_fails;
@@ -370,6 +390,10 @@
     bit          u2_moves;
     bit          issue;
 
+    // first cycle of each rise of the synchronized region block
+    if (region_block_sync[1] && !region_block_seen) region_block_rise = now;
+    region_block_seen = region_block_sync[1];
+
     // record the state seen by a snapshot in this cycle
     occupancy = queue_count();
     count_record[now % HISTORY_CYCLES][0] = lookups;
@@ -603,6 +627,9 @@
       int alloc_way = 0;
       logic [6:0] new_pointer;
       bit stall;
+      bit alloc_ok;
+      bit blocked;
+      bit kept_replacement = 1'b0;
 
       for (int r = REGION_ENTRIES - 1; r >= 0; r--)
         if (u3_match[r]) begin
@@ -612,6 +639,10 @@
         end
       new_pointer = found ? 7'(match_index) : 7'(hand);
       right = found && 7'(match_index) == stored_pointer && stored_offset == new_offset;
+      // Without its region, an update is decided as with allocation off
+      // while regions are blocked.
+      blocked = alloc_en && !found && region_block_sync[1];
+      alloc_ok = alloc_en && !blocked;
 
       allocate = 1'b0;
       if (provider) begin
@@ -626,11 +657,12 @@
           allocate = 1'b1;
           if (confidence != 0) begin
             rebuilt = entry(1'b1, tag, confidence - 2'd1, useful, stored_offset, stored_pointer);
-          end else if (found || alloc_en) begin
+          end else if (found || alloc_ok) begin
             rebuilt = entry(1'b1, tag, 2'd0, useful, new_offset, new_pointer);
             if (!found) need_region = 1'b1;
           end else begin
             provider_write = 1'b0;
+            kept_replacement = blocked;
           end
         end else if (confidence != 0) begin
           rebuilt = entry(1'b1, tag, confidence - 2'd1, useful, stored_offset, stored_pointer);
@@ -649,7 +681,7 @@
       end
 
       // A region is allocated only for a table write that carries its pointer.
-      if (allocate && alloc_en) begin
+      if (allocate && alloc_ok) begin
         int first = provider ? provider_table + 1 : 0;
         for (int t = first; t < 5 && alloc_table < 0; t++)
           for (int w = 0; w < 2 && alloc_table < 0; w++)
@@ -684,6 +716,10 @@
 
       if (!stall) begin
         decided = 1'b1;
+        last_decision_cycle = now;
+        if (blocked && u3_taken && !(provider && right)) cover_region_blocked++;
+        if (kept_replacement) cover_blocked_replacements++;
+        if (region_block_sync[1] && found && alloc_table >= 0) cover_blocked_found_allocs++;
         if (match_count > 1) err[2] = 1'b1;
         if (need_region) begin
           region_alloc = 1'b1;
@@ -878,6 +914,26 @@
     if (!rst_n) core_sync <= 2'b00;
     else core_sync <= {core_sync[0], 1'b1};
 
+  always @(posedge pclk or negedge presetn)
+    if (!presetn) apb_sync <= 2'b00;
+    else apb_sync <= {apb_sync[0], 1'b1};
+
+  // An access starts at the first edge out of reset with psel high.
+  always @(posedge pclk)
+    if (!apb_sync[1]) begin
+      apb_started      <= 1'b0;
+      region_block_apb <= 1'b0;
+    end else if (!apb_psel) begin
+      apb_started <= 1'b0;
+    end else if (!apb_started) begin
+      apb_started <= 1'b1;
+      if (apb_pwrite && apb_paddr[11:2] == 10'd0) region_block_apb <= apb_pwdata[2];
+    end
+
+  always @(posedge clk)
+    if (in_reset) region_block_sync <= 2'b00;
+    else region_block_sync <= {region_block_sync[0], region_block_apb};
+
   always @(posedge clk)
     if (in_reset) reset_state();
     else step();
diff -ru a/tb/btb_tb.sv b/tb/btb_tb.sv
--- a/tb/btb_tb.sv
+++ b/tb/btb_tb.sv
@@ -167,6 +167,12 @@
     .upd_qtag          (upd_qtag),
     .upd_taken         (upd_taken),
     .upd_target        (upd_target),
+    .pclk              (pclk),
+    .presetn           (presetn),
+    .apb_psel          (apb_psel),
+    .apb_pwrite        (apb_pwrite),
+    .apb_paddr         (apb_paddr),
+    .apb_pwdata        (apb_pwdata),
     .lkp_ready         (expect_lkp_ready),
     .upd_ready         (expect_upd_ready),
     .pred_valid        (expect_pred_valid),
@@ -1252,6 +1258,8 @@
     $display("model: alternates delivered %0d, use-alternate counter up %0d down %0d, between %0d and %0d",
              model.cover_alternate_delivered, model.cover_use_alternate_up, model.cover_use_alternate_down,
              model.cover_use_alternate_low, model.cover_use_alternate_high);
+    $display("model: updates kept from a new region %0d, of them replacements %0d; table allocations into a found region while blocked %0d",
+             model.cover_region_blocked, model.cover_blocked_replacements, model.cover_blocked_found_allocs);
   endtask
 
   // A run may name several tests (+test=a,b). Each but the last ends here
@@ -2310,9 +2318,9 @@
 
     // APB-domain registers and unlisted addresses
     expect_apb_write(REG_CTRL, 32'hFFFF_FFFF);
-    expect_apb_register(REG_CTRL, 32'h3);
+    expect_apb_register(REG_CTRL, 32'h7);
     expect_apb_write(REG_CTRL, 32'h0000_0004);
-    expect_apb_register(REG_CTRL, 32'h0);
+    expect_apb_register(REG_CTRL, 32'h4);
     repeat (20) @(posedge clk);
     model.predict_en = 1'b0;
     model.alloc_en = 1'b0;
@@ -3010,6 +3018,208 @@
     finish_run();
   endtask
 
+  // REGION BLOCK
+  // CTRL.REGION_BLOCK is set and cleared under traffic that keeps asking for
+  // new regions. The model follows the bit through the APB register and the
+  // synchronizer, so every output and array read is checked in every cycle.
+  task automatic scatter_traffic();
+    default_traffic();
+    new_program(300, 300);
+    taken_percent = 0;
+    scatter_percent = 60;
+    if (!model.predict_en || !model.alloc_en) set_ctrl(2'b11);
+  endtask
+
+  task automatic check_regions_near_hand();
+    for (int r = -2; r <= 2; r++) check_region_entry((model.hand + r + 128) % 128);
+  endtask
+
+  // A fresh core, two lookups that miss, and their taken updates into one
+  // new region, decided one after the other from "offset" cycles after the
+  // first cycle in which the core sees the block. The region would go to
+  // entry 0, and the second update finds it if the first allocated it. The
+  // CTRL write is captured at the first pclk edge after psel rises, and the
+  // synchronizer shows it from the second clk edge after that.
+  task automatic block_edge_round(int offset);
+    logic [29:0] base = random32()[29:0] | 30'h1;
+    logic [47:0] branch = {random32()[29:0] | 30'h1, 16'h2000, 2'b00};
+    int          accepted;
+    int          allocs;
+    bit          allocated;
+    realtime     capture;
+
+    clean_core();
+    blocks.delete();
+    directed.delete();
+    blocks[branch] = taken_block({base, 16'h3004, 2'b00});
+    blocks[branch + 48'd32] = taken_block({base, 16'h3104, 2'b00});
+    start_stream(branch, 2, 1'b1, accepted);
+    settle_until(accepted + 4);
+    allocs = model.cover_region_allocs;
+    fork
+      expect_apb_write(REG_CTRL, 32'h7);
+      begin
+        @(posedge apb_psel);
+        @(negedge pclk);
+        capture = $realtime + 5.0;
+        // Updates offered from the cycle after this edge are decided three cycles later.
+        do @(posedge clk); while ($realtime + (2 - offset) * period_ns <= capture);
+        update_oldest(0);
+        update_oldest(0);
+      end
+    join
+    quiet();
+    allocated = model.cover_region_allocs != allocs;
+    $display("  block edge %0d: decisions up to cycle %0d, block seen from cycle %0d, region allocated %0b", offset,
+             model.last_decision_cycle, model.region_block_rise, allocated);
+    if (model.last_decision_cycle - model.region_block_rise != offset + 1)
+      fail($sformatf("block edge %0d: the model's second decision came %0d cycles after it saw the block", offset,
+                     model.last_decision_cycle - model.region_block_rise));
+    if (allocated != (offset < 0))
+      fail($sformatf("block edge %0d: region allocated %0b", offset, allocated));
+    if (model.table_word[0][0][int'(branch[9:2]) + 8][33] != allocated)
+      fail($sformatf("block edge %0d: the second update's entry is not valid exactly when the region was allocated", offset));
+    check_region_entry(0);
+    check_region_entry(1);
+    check_table_entry(0, 0, int'(branch[9:2]));
+    check_table_entry(0, 0, int'(branch[9:2]) + 8);
+    expect_apb_write(REG_CTRL, 32'h3);
+  endtask
+
+  task automatic test_region_block();
+    int allocs;
+    int blocked;
+    int found_allocs;
+    int replacements;
+
+    cycle_budget = 60000;
+    scatter_traffic();
+    fetch_next = pool[0];
+    resume();
+    run_cycles(3000);
+
+    // set in mid-traffic; by the end of the write the core sees it
+    expect_apb_write(REG_CTRL, 32'h7);
+    allocs = model.cover_region_allocs;
+    blocked = model.cover_region_blocked;
+    found_allocs = model.cover_blocked_found_allocs;
+    replacements = model.cover_blocked_replacements;
+    expect_apb_register(REG_CTRL, 32'h7);
+    run_cycles(3000);
+    check_counters();
+    if (model.cover_region_allocs != allocs)
+      fail($sformatf("%0d regions allocated after the block was written", model.cover_region_allocs - allocs));
+    require("updates kept from a new region", model.cover_region_blocked - blocked, 100);
+    require("table allocations into a found region while blocked", model.cover_blocked_found_allocs - found_allocs, 20);
+    require("replacements kept from a new region", model.cover_blocked_replacements - replacements, 5);
+    quiet();
+    check_regions_near_hand();
+    for (int r = 5; r < 128; r += 20) check_region_entry(r);
+
+    // cleared in mid-traffic, allocation resumes
+    resume();
+    run_cycles(500);
+    expect_apb_write(REG_CTRL, 32'h3);
+    allocs = model.cover_region_allocs;
+    expect_apb_register(REG_CTRL, 32'h3);
+    run_cycles(2000);
+    check_counters();
+    require("regions allocated after the block was cleared", model.cover_region_allocs - allocs, 20);
+    quiet();
+    check_regions_near_hand();
+
+    // the exact cycle in which the block takes effect, and a second update
+    // that finds the region the first allocated just before it
+    for (int offset = -2; offset <= 1; offset++) block_edge_round(offset);
+
+    scatter_traffic();
+    fetch_next = pool[0];
+    resume();
+    run_cycles(1000);
+    finish_run();
+  endtask
+
+  // Each reset alone with the block set. CTRL is kept over a core reset, and
+  // the synchronizer starts again from 0. An APB reset clears the bit.
+  task automatic test_region_block_resets();
+    int          allocs;
+    int          blocked;
+    int          first_lookups = cover_first_ready_lookup;
+    int          first_updates = cover_first_ready_update;
+
+    cycle_budget = 40000;
+    scatter_traffic();
+    fetch_next = pool[0];
+    resume();
+    run_cycles(1500);
+    expect_apb_write(REG_CTRL, 32'h7);
+    run_cycles(500);
+
+    // rst_n alone in mid-traffic, CTRL read during the reset and just after
+    allocs = model.cover_region_allocs;
+    blocked = model.cover_region_blocked;
+    @(negedge clk);
+    #0.2 rst_n = 1'b0;
+    forget_core();
+    update_queue.delete();
+    expect_apb_register(REG_CTRL, 32'h7);
+    @(negedge clk);
+    #0.3 rst_n = 1'b1;
+    expect_apb_register(REG_CTRL, 32'h7);
+
+    // a lookup and an update offered in the first ready cycle
+    send_stale_update(5'd3, 1'b1, pool[1], 0);
+    fetch_next = pool[2];
+    wait_until_cycle(SWEEP_CYCLES + 2);
+    if (cover_first_ready_lookup != first_lookups + 1) fail("no lookup accepted in the first ready cycle");
+    if (cover_first_ready_update != first_updates + 1) fail("no update accepted in the first ready cycle");
+    if (!model.err[0]) fail("ERR.UPDATE_TAG not set by a stale update after reset");
+    if (model.region_block_rise != 2) fail($sformatf("the model sees the block from cycle %0d after the core reset",
+                                                     model.region_block_rise));
+    repeat (5) @(posedge pclk);
+    expect_apb_register(REG_STATUS, 32'h2);
+
+    // With an empty region table nothing is found, so nothing is learned.
+    run_cycles(2000);
+    check_counters();
+    if (snapshot_counts[1] != 0) fail($sformatf("%0d hits after a core reset with regions blocked", snapshot_counts[1]));
+    if (model.cover_region_allocs != allocs) fail("a region was allocated after a core reset with regions blocked");
+    require("updates kept from a new region after the core reset", model.cover_region_blocked - blocked, 100);
+    quiet();
+    check_region_entry(0);
+    resume();
+    run_cycles(200);
+
+    // presetn alone in mid-traffic; the first access after it reads the reset value
+    #1.7 presetn = 1'b0;
+    repeat (2) @(posedge pclk);
+    #2.2 presetn = 1'b1;
+    @(posedge pclk);
+    @(posedge pclk);
+    #1 apb_psel = 1'b1;
+    apb_pwrite = 1'b0;
+    apb_paddr = REG_CTRL;
+    @(posedge pclk);
+    #1 apb_penable = 1'b1;
+    @(apb_strobe);
+    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h3)
+      fail($sformatf("first access after presetn: ready %b error %b data %08h, CTRL 3 expected", apb_pready, apb_pslverr,
+                     apb_prdata));
+    @(posedge pclk);
+    #1 apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    allocs = model.cover_region_allocs;
+    run_cycles(2000);
+    check_counters();
+    require("regions allocated after the APB reset", model.cover_region_allocs - allocs, 20);
+    if (snapshot_counts[1] == 0) fail("no hit after the APB reset cleared the block");
+    quiet();
+    check_regions_near_hand();
+    resume();
+    run_cycles(500);
+    finish_run();
+  endtask
+
   // MAIN
   initial begin
     int seed = 1;
@@ -3057,6 +3267,8 @@
       "restart_credit": test_restart_credit();
       "reset_restart":  test_reset_restart();
       "use_alternate":  test_use_alternate();
+      "region_block":   test_region_block();
+      "region_block_resets": test_region_block_resets();
       default: begin
         fail($sformatf("unknown test %s", test_name));
         $finish;

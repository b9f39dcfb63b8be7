diff -ru a/tb/btb_tb.sv b/tb/btb_tb.sv
--- a/tb/btb_tb.sv
+++ b/tb/btb_tb.sv
@@ -113,6 +113,7 @@
   logic [31:0] apb_prdata;
   logic        apb_pready;
   logic        apb_pslverr;
+  logic        scan_en = 1'b0;
   logic [7:0]  scan_out;
 
   btb dut (
@@ -143,7 +144,7 @@
     .apb_prdata        (apb_prdata),
     .apb_pready        (apb_pready),
     .apb_pslverr       (apb_pslverr),
-    .scan_en           (1'b0),
+    .scan_en           (scan_en),
     .scan_in           (8'd0),
     .scan_out          (scan_out)
   );
@@ -3220,6 +3221,186 @@
     finish_run();
   endtask
 
+  // REGION MULTI-MATCH
+  // Allocation searches first, so traffic alone never makes two valid region
+  // entries with one base. In the RTL, scan_en opens the clock gate of every
+  // region entry, and each entry then takes the allocation base (the target
+  // region of the update last in U3) and turns valid. One cycle of scan_en
+  // plants that base in all 128 entries, and the model's copy is set alike.
+  // New regions allocated at the hand then replace every entry but those
+  // wanted, and the hand passes over an entry whose referenced bit is set.
+  // In a netlist scan_en shifts the scan chains instead, so region_multi is
+  // kept out of the design's bench runs and runs as a bench of its own, on
+  // the RTL alone.
+  localparam logic [29:0] MULTI_BRANCH_BASE = 30'h0ABC_DEF;
+
+  logic [29:0] multi_base;
+  int          multi_regions;
+  int          multi_lookups;
+  update_t     multi_batch [$];    // outcomes of the next lookups, oldest first
+
+  // Lookups at addresses not used before, so each misses, and their updates
+  // by hand with the outcomes in multi_batch
+  task automatic send_batch();
+    int          count = multi_batch.size();
+    logic [47:0] start = {MULTI_BRANCH_BASE, 16'(multi_lookups * 8), 2'b00};
+    int          accepted;
+
+    start_stream(start, count, 1'b1, accepted);
+    multi_lookups += count;
+    settle_until(accepted + 3);
+    if (unresolved.size() != count)
+      abort_run($sformatf("region multi: %0d predictions outstanding, %0d expected", unresolved.size(), count));
+    foreach (multi_batch[i]) begin
+      prediction_t prediction = unresolved.pop_front();
+      multi_batch[i].tag = prediction.tag;
+      multi_batch[i].send_at = model.cycle;
+      update_queue.push_back(multi_batch[i]);
+    end
+    multi_batch.delete();
+    quiet();
+  endtask
+
+  function automatic update_t new_region_update();
+    update_t update = '0;
+    update.taken = 1'b1;
+    update.target = {6'h2A, 24'(multi_regions++), random32()[15:0], 2'b00};
+    return update;
+  endfunction
+
+  function automatic update_t planted_update(bit taken);
+    update_t update = '0;
+    update.taken = taken;
+    update.target = {multi_base, random32()[15:0], 2'b00};
+    return update;
+  endfunction
+
+  task automatic allocate_regions(int count);
+    while (count > 0) begin
+      int batch = count > 16 ? 16 : count;
+      repeat (batch) multi_batch.push_back(new_region_update());
+      send_batch();
+      count -= batch;
+    end
+  endtask
+
+  // Every entry from the hand up to "target" that the hand does not pass
+  // over takes a new region.
+  task automatic walk_hand(int target);
+    int count = 0;
+    for (int r = model.hand; r != target; r = (r + 1) % 128)
+      if (!(model.region_valid[r] && model.region_ref[r])) count++;
+    allocate_regions(count);
+    if (model.hand != target) abort_run($sformatf("region multi: hand at %0d, %0d wanted", model.hand, target));
+  endtask
+
+  task automatic plant_everywhere();
+    @(negedge clk);
+    scan_en = 1'b1;
+    @(negedge clk);
+    scan_en = 1'b0;
+    for (int r = 0; r < 128; r++) begin
+      model.region_base[r] = multi_base;
+      model.region_valid[r] = 1'b1;
+    end
+    for (int r = 0; r < 128; r += 21) check_region_entry(r);
+    check_region_entry(127);
+    check_err();
+  endtask
+
+  // ERR.REGION_MULTI after an update into the planted base, and for a taken
+  // update the pointer in the new T0 entry of its branch
+  task automatic expect_multi(string what, logic [47:0] branch, bit taken, int expected);
+    logic [12:0] select = {1'b0, 3'd0, 1'b0, branch[9:2]};
+    apb_result_t result;
+
+    core_read(REG_ERR, result);
+    if (result.rdata[2] !== 1'b1) fail($sformatf("region multi, %s: ERR reads %08h", what, result.rdata));
+    check_err();
+    if (taken) begin
+      check_table_entry(0, 0, int'(branch[9:2]));
+      core_write(REG_ARRAY_SEL, {19'd0, select}, result);
+      core_read(REG_ARRAY_DATA0, result);
+      if (result.rdata[6:0] != 7'(expected))
+        fail($sformatf("region multi, %s: pointer %0d, %0d expected", what, result.rdata[6:0], expected));
+    end
+    clear_err(3'b100);
+    $display("region multi, %s: ERR.REGION_MULTI set, %s", what,
+             taken ? $sformatf("pointer %0d", expected) : "not taken");
+  endtask
+
+  task automatic multi_update(string what, bit taken, int expected);
+    logic [47:0] branch = {MULTI_BRANCH_BASE, 16'(multi_lookups * 8), 2'b00};
+    multi_batch.push_back(planted_update(taken));
+    send_batch();
+    expect_multi(what, branch, taken, expected);
+  endtask
+
+  // A new region allocated at the hand, and right behind it an update into
+  // the planted base, whose search sees the hand entry through the bypass
+  task automatic multi_bypass(string what, bit taken, int expected);
+    logic [47:0] branch = {MULTI_BRANCH_BASE, 16'(multi_lookups * 8 + 8), 2'b00};
+    int          masked = model.cover_bypass_masked;
+    multi_batch.push_back(new_region_update());
+    multi_batch.push_back(planted_update(taken));
+    send_batch();
+    if (model.cover_bypass_masked != masked + 1) fail($sformatf("region multi, %s: no bypass of the hand entry", what));
+    expect_multi(what, branch, taken, expected);
+  endtask
+
+  task automatic test_region_multi();
+    cycle_budget = 30000;
+    default_traffic();
+    new_program(4, 4);
+    if (!model.predict_en || !model.alloc_en) set_ctrl(2'b11);
+
+    // entry 37 below the hand at 40, 48, 53 and 54
+    // Index 37 with bit 4 inverted is 53, so the hands lie on both sides of
+    // it in the hand compare. A not-taken update into the new base allocates
+    // nothing and leaves its target in U3 for the plant.
+    clean_core();
+    multi_base = {6'h15, 24'd1};
+    multi_batch.push_back(planted_update(1'b0));
+    send_batch();
+    plant_everywhere();
+    walk_hand(37);
+    multi_update("entries 37 to 127, hand at 37", 1'b1, 37);
+    walk_hand(40);
+    multi_update("entries 37 and 40 to 127, hand at 40", 1'b1, 37);
+    multi_bypass("entries 37 and 41 to 127, hand at 40 replaced", 1'b1, 37);
+    walk_hand(48);
+    multi_update("entries 37 and 48 to 127, hand at 48", 1'b1, 37);
+    walk_hand(53);
+    multi_update("entries 37 and 53 to 127, hand at 53", 1'b1, 37);
+    walk_hand(54);
+    multi_update("entries 37 and 54 to 127, hand at 54", 1'b1, 37);
+
+    // entries 100 and 108 alone, in the two halves of one node of the search tree
+    // After the fill the hand clears every referenced bit on its way round.
+    // Updates into entries 100 and 108 then set theirs, so that the hand
+    // passes over both after the plant, and the last leaves the base of
+    // entry 108 in U3.
+    clean_core();
+    allocate_regions(128);
+    if (model.hand != 0) abort_run($sformatf("region multi: hand at %0d after the fill", model.hand));
+    multi_base = model.region_base[100];
+    multi_batch.push_back(planted_update(1'b1));
+    multi_base = model.region_base[108];
+    multi_batch.push_back(planted_update(1'b1));
+    send_batch();
+    plant_everywhere();
+    walk_hand(127);
+    multi_bypass("entries 100, 108 and 127, hand at 127 replaced", 1'b1, 100);
+    if (model.hand != 108) fail($sformatf("region multi: hand at %0d after the bypass, 108 expected", model.hand));
+    multi_update("entries 100 and 108, hand at 108", 1'b0, 100);
+    check_regions_near_hand();
+    for (int r = 96; r < 112; r += 4) check_region_entry(r);
+
+    // no planted base is left for a test that follows
+    clean_core();
+    finish_run();
+  endtask
+
   // MAIN
   initial begin
     int seed = 1;
@@ -3269,6 +3450,7 @@
       "use_alternate":  test_use_alternate();
       "region_block":   test_region_block();
       "region_block_resets": test_region_block_resets();
+      "region_multi":   test_region_multi();
       default: begin
         fail($sformatf("unknown test %s", test_name));
         $finish;

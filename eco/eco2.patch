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

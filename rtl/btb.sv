// Region-compressed branch target predictor, top level.
module btb #(
  parameter int REGION_ENTRIES = 128
) (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // LOOKUP
  input  logic        lkp_valid,
  output logic        lkp_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] lkp_addr,         // lookups hash bits 17:2 only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        lkp_restart,
  input  logic [4:0]  lkp_restart_qtag,
  input  logic        lkp_restart_taken,

  // PREDICTION
  output logic        pred_valid,
  output logic        pred_hit,
  output logic [47:0] pred_target,
  output logic [4:0]  pred_qtag,

  // UPDATE
  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [4:0]  upd_qtag,
  input  logic        upd_taken,
  input  logic [47:0] upd_target,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // SCAN
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,          // stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  btb_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  btb_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (apb_rst_n)
  );

  // INTERNAL SIGNALS
  logic                      lkp_ready_q;
  logic                      upd_ready_q;
  logic                      apb_pready_q;

  logic                      s1_start;
  logic                      s1_restart;
  logic [15:0]               s1_pc;
  logic [39:0]               s1_index;
  logic [34:0]               s1_tag;
  logic [29:0]               history;

  logic                      s2_live;
  logic                      s2_hit;
  logic [3:0]                s2_push_offset;
  logic                      s3_valid;
  logic                      s3_hit;
  logic [REGION_ENTRIES-1:0] s3_pointer_select;
  logic [15:0]               s3_offset;
  logic [15:0]               pred_offset;
  logic [91:0]               s3_meta;
  logic [29:0]               pred_base;

  logic [9:0]                table_ce;
  logic [9:0]                table_we;
  logic [79:0]               table_addr;
  logic [33:0]               table_wdata;
  logic [339:0]              table_rdata;

  logic [4:0]                queue_tail;
  logic [4:0]                queue_occupancy;
  logic                      meta_wen;
  logic [4:0]                meta_waddr;
  logic                      meta_ren;
  logic [4:0]                meta_raddr;
  logic [91:0]               meta_rdata;
  logic                      meta_read_request;
  logic [4:0]                meta_read_qtag;
  logic                      meta_read_grant;
  logic                      meta_read_tag_ok;

  logic [29:0]               region_search_base;
  logic [REGION_ENTRIES-1:0] region_match;
  logic [6:0]                region_hand;
  logic                      region_hand_free;
  logic                      region_alloc;
  logic [29:0]               region_alloc_base;
  logic                      region_ref_set;
  logic [6:0]                region_ref_index;
  logic [6:0]                region_array_index;
  logic [31:0]               region_array_entry;

  logic [1:0]                write_push;
  logic [2:0]                write_table0;
  logic                      write_way0;
  logic [7:0]                write_index0;
  logic [33:0]               write_word0;
  logic [2:0]                write_table1;
  logic                      write_way1;
  logic [7:0]                write_index1;
  logic [33:0]               write_word1;
  logic [4:0]                write_occupancy;
  logic [4:0]                write_reserved;
  logic                      write_force_next;
  logic                      write_head_valid;
  logic [2:0]                write_head_table;
  logic                      write_head_way;
  logic [7:0]                write_head_index;
  logic [33:0]               write_head_word;
  logic                      write_pop;

  logic                      array_read_request;
  logic [12:0]               array_read_select;
  logic                      array_read_done;
  logic [33:0]               array_read_data;

  logic                      init_done;
  logic                      predict_enable;
  logic                      allocate_enable;
  logic                      ctrl_predict_enable;
  logic                      ctrl_allocate_enable;
  logic                      request;
  logic [11:0]               request_addr;
  logic                      request_write;
  logic [31:0]               request_wdata;
  logic                      acknowledge;
  logic [31:0]               response_rdata;
  logic                      response_error;

  logic                      event_lookup;
  logic                      event_hit;
  logic                      event_write;
  logic                      event_restart;
  logic                      event_update;
  logic                      error_update_tag;
  logic                      error_restart;
  logic                      error_region_multi;

  // LOOKUP CONTROL
  btb_lookup_ctrl u_lookup_ctrl (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .lkp_valid          (lkp_valid),
    .lkp_ready          (lkp_ready_q),
    .lkp_pc             (lkp_addr[17:2]),
    .lkp_restart        (lkp_restart),
    .lkp_restart_qtag   (lkp_restart_qtag),
    .s1_start           (s1_start),
    .s1_restart         (s1_restart),
    .s1_pc              (s1_pc),
    .s1_index           (s1_index),
    .s2_live            (s2_live),
    .s2_hit             (s2_hit),
    .s3_valid           (s3_valid),
    .s3_hit             (s3_hit),
    .s3_offset          (s3_offset),
    .queue_tail         (queue_tail),
    .queue_occupancy    (queue_occupancy),
    .meta_wen           (meta_wen),
    .meta_waddr         (meta_waddr),
    .meta_ren           (meta_ren),
    .meta_raddr         (meta_raddr),
    .meta_read_request  (meta_read_request),
    .meta_read_qtag     (meta_read_qtag),
    .meta_read_grant    (meta_read_grant),
    .meta_read_tag_ok   (meta_read_tag_ok),
    .write_force_next   (write_force_next),
    .write_head_valid   (write_head_valid),
    .write_head_table   (write_head_table),
    .write_head_way     (write_head_way),
    .write_head_index   (write_head_index),
    .write_head_word    (write_head_word),
    .write_pop          (write_pop),
    .array_read_request (array_read_request),
    .array_read_select  (array_read_select),
    .array_read_done    (array_read_done),
    .array_read_data    (array_read_data),
    .region_array_index (region_array_index),
    .region_array_entry (region_array_entry),
    .table_ce           (table_ce),
    .table_we           (table_we),
    .table_addr         (table_addr),
    .table_wdata        (table_wdata),
    .table_rdata        (table_rdata),
    .init_done          (init_done),
    .event_lookup       (event_lookup),
    .event_hit          (event_hit),
    .event_write        (event_write),
    .event_restart      (event_restart),
    .error_restart      (error_restart)
  );

  // S1 HASH
  btb_hash u_hash (
    .pc      (s1_pc),
    .history (history),
    .index   (s1_index),
    .tag     (s1_tag)
  );

  // PATH HISTORY
  btb_history u_history (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .push          (s2_hit),
    .push_offset   (s2_push_offset),
    .restart       (s1_restart),
    .restart_taken (lkp_restart_taken),
    .restart_addr  (lkp_addr[5:2]),
    .checkpoint    (meta_rdata[45:16]),
    .history       (history)
  );

  // S2 AND S3
  btb_select #(
    .REGION_ENTRIES (REGION_ENTRIES)
  ) u_select (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .predict_enable    (predict_enable),
    .s1_start          (s1_start),
    .s1_pc             (s1_pc),
    .s1_history        (history),
    .s1_tag            (s1_tag),
    .table_rdata       (table_rdata),
    .restart           (s1_restart),
    .s2_live           (s2_live),
    .s2_hit            (s2_hit),
    .s2_push_offset    (s2_push_offset),
    .s3_valid          (s3_valid),
    .s3_hit            (s3_hit),
    .s3_pointer_select (s3_pointer_select),
    .s3_offset         (s3_offset),
    .pred_offset       (pred_offset),
    .s3_meta           (s3_meta)
  );

  // REGION TABLE
  btb_region_table #(
    .REGION_ENTRIES (REGION_ENTRIES)
  ) u_region (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .read_select  (s3_pointer_select),
    .read_base    (pred_base),
    .search_base  (region_search_base),
    .search_match (region_match),
    .alloc        (region_alloc),
    .alloc_base   (region_alloc_base),
    .ref_set      (region_ref_set),
    .ref_index    (region_ref_index),
    .hand         (region_hand),
    .hand_free    (region_hand_free),
    .array_index  (region_array_index),
    .array_entry  (region_array_entry)
  );

  // TABLE MACROS
  btb_table_ram u_table_t0_w0 (
    .clk   (clk),
    .ce    (table_ce[0]),
    .we    (table_we[0]),
    .addr  (table_addr[7:0]),
    .wdata (table_wdata),
    .rdata (table_rdata[33:0])
  );

  btb_table_ram u_table_t0_w1 (
    .clk   (clk),
    .ce    (table_ce[1]),
    .we    (table_we[1]),
    .addr  (table_addr[15:8]),
    .wdata (table_wdata),
    .rdata (table_rdata[67:34])
  );

  btb_table_ram u_table_t1_w0 (
    .clk   (clk),
    .ce    (table_ce[2]),
    .we    (table_we[2]),
    .addr  (table_addr[23:16]),
    .wdata (table_wdata),
    .rdata (table_rdata[101:68])
  );

  btb_table_ram u_table_t1_w1 (
    .clk   (clk),
    .ce    (table_ce[3]),
    .we    (table_we[3]),
    .addr  (table_addr[31:24]),
    .wdata (table_wdata),
    .rdata (table_rdata[135:102])
  );

  btb_table_ram u_table_t2_w0 (
    .clk   (clk),
    .ce    (table_ce[4]),
    .we    (table_we[4]),
    .addr  (table_addr[39:32]),
    .wdata (table_wdata),
    .rdata (table_rdata[169:136])
  );

  btb_table_ram u_table_t2_w1 (
    .clk   (clk),
    .ce    (table_ce[5]),
    .we    (table_we[5]),
    .addr  (table_addr[47:40]),
    .wdata (table_wdata),
    .rdata (table_rdata[203:170])
  );

  btb_table_ram u_table_t3_w0 (
    .clk   (clk),
    .ce    (table_ce[6]),
    .we    (table_we[6]),
    .addr  (table_addr[55:48]),
    .wdata (table_wdata),
    .rdata (table_rdata[237:204])
  );

  btb_table_ram u_table_t3_w1 (
    .clk   (clk),
    .ce    (table_ce[7]),
    .we    (table_we[7]),
    .addr  (table_addr[63:56]),
    .wdata (table_wdata),
    .rdata (table_rdata[271:238])
  );

  btb_table_ram u_table_t4_w0 (
    .clk   (clk),
    .ce    (table_ce[8]),
    .we    (table_we[8]),
    .addr  (table_addr[71:64]),
    .wdata (table_wdata),
    .rdata (table_rdata[305:272])
  );

  btb_table_ram u_table_t4_w1 (
    .clk   (clk),
    .ce    (table_ce[9]),
    .we    (table_we[9]),
    .addr  (table_addr[79:72]),
    .wdata (table_wdata),
    .rdata (table_rdata[339:306])
  );

  // METADATA QUEUE
  btb_meta_ram u_meta (
    .clk   (clk),
    .wen   (meta_wen),
    .waddr (meta_waddr),
    .wdata (s3_meta),
    .ren   (meta_ren),
    .raddr (meta_raddr),
    .rdata (meta_rdata)
  );

  // UPDATE ENGINE
  btb_update_engine #(
    .REGION_ENTRIES (REGION_ENTRIES)
  ) u_update (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .init_done          (init_done),
    .allocate_enable    (allocate_enable),
    .upd_valid          (upd_valid),
    .upd_ready          (upd_ready_q),
    .upd_qtag           (upd_qtag),
    .upd_taken          (upd_taken),
    .upd_target         (upd_target),
    .meta_read_request  (meta_read_request),
    .meta_read_qtag     (meta_read_qtag),
    .meta_read_grant    (meta_read_grant),
    .meta_read_tag_ok   (meta_read_tag_ok),
    .meta_read_data     (meta_rdata),
    .region_search_base (region_search_base),
    .region_match       (region_match),
    .region_hand        (region_hand),
    .region_hand_free   (region_hand_free),
    .region_alloc       (region_alloc),
    .region_alloc_base  (region_alloc_base),
    .region_ref_set     (region_ref_set),
    .region_ref_index   (region_ref_index),
    .write_push         (write_push),
    .write_table0       (write_table0),
    .write_way0         (write_way0),
    .write_index0       (write_index0),
    .write_word0        (write_word0),
    .write_table1       (write_table1),
    .write_way1         (write_way1),
    .write_index1       (write_index1),
    .write_word1        (write_word1),
    .write_occupancy    (write_occupancy),
    .write_reserved     (write_reserved),
    .event_update       (event_update),
    .error_update_tag   (error_update_tag),
    .error_region_multi (error_region_multi)
  );

  // WRITE QUEUE
  btb_write_queue u_write_queue (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .write_push       (write_push),
    .write_table0     (write_table0),
    .write_way0       (write_way0),
    .write_index0     (write_index0),
    .write_word0      (write_word0),
    .write_table1     (write_table1),
    .write_way1       (write_way1),
    .write_index1     (write_index1),
    .write_word1      (write_word1),
    .write_reserved   (write_reserved),
    .write_occupancy  (write_occupancy),
    .write_force_next (write_force_next),
    .write_head_valid (write_head_valid),
    .write_head_table (write_head_table),
    .write_head_way   (write_head_way),
    .write_head_index (write_head_index),
    .write_head_word  (write_head_word),
    .write_pop        (write_pop)
  );

  // CORE REGISTERS
  btb_core_regs u_core_regs (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .init_done                (init_done),
    .ctrl_predict_enable_apb  (ctrl_predict_enable),
    .ctrl_allocate_enable_apb (ctrl_allocate_enable),
    .predict_enable           (predict_enable),
    .allocate_enable          (allocate_enable),
    .request_apb              (request),
    .request_addr             (request_addr),
    .request_write            (request_write),
    .request_wdata            (request_wdata),
    .acknowledge              (acknowledge),
    .response_rdata           (response_rdata),
    .response_error           (response_error),
    .event_lookup             (event_lookup),
    .event_hit                (event_hit),
    .event_write              (event_write),
    .event_restart            (event_restart),
    .event_update             (event_update),
    .error_update_tag         (error_update_tag),
    .error_restart            (error_restart),
    .error_region_multi       (error_region_multi),
    .queue_occupancy          (queue_occupancy),
    .write_occupancy          (write_occupancy),
    .array_read_request       (array_read_request),
    .array_read_select        (array_read_select),
    .array_read_done          (array_read_done),
    .array_read_data          (array_read_data)
  );

  // APB
  btb_apb u_apb (
    .pclk                 (pclk),
    .rst_n                (apb_rst_n),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready_q),
    .apb_pslverr          (apb_pslverr),
    .ctrl_predict_enable  (ctrl_predict_enable),
    .ctrl_allocate_enable (ctrl_allocate_enable),
    .core_reset_n         (core_rst_n),
    .init_done            (init_done),
    .request              (request),
    .request_addr         (request_addr),
    .request_write        (request_write),
    .request_wdata        (request_wdata),
    .acknowledge          (acknowledge),
    .response_rdata       (response_rdata),
    .response_error       (response_error)
  );

  // PORTS
  // The synchronized resets gate the handshakes to drop them as soon as a reset is asserted.
  assign lkp_ready   = lkp_ready_q & core_rst_n;
  assign upd_ready   = upd_ready_q & core_rst_n;
  assign pred_valid  = s3_valid & core_rst_n;
  assign pred_hit    = s3_hit;
  assign pred_target = {pred_base, pred_offset, 2'b00};
  assign pred_qtag   = queue_tail;
  assign apb_pready  = apb_pready_q & apb_rst_n;

  assign scan_out = '0;

endmodule

// APB slave with the control and status registers and the APB side of the core crossing.
module btb_apb (
  input  logic        pclk,
  input  logic        rst_n,

  // APB
  input  logic        apb_psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,      // every access starts at its first psel cycle
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CONTROL
  output logic        ctrl_predict_enable,
  output logic        ctrl_allocate_enable,

  // CORE STATE
  input  logic        core_reset_n,
  input  logic        init_done,

  // CROSSING
  output logic        request,
  output logic [11:0] request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  // SYNCHRONIZERS
  logic core_reset_n_sync;
  logic init_done_sync;
  logic acknowledge_sync;
  logic [1:0] settle_q;

  btb_sync u_sync_core_reset (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_reset_n),
    .q     (core_reset_n_sync)
  );

  btb_sync u_sync_init_done (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (init_done),
    .q     (init_done_sync)
  );

  btb_sync u_sync_acknowledge (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // The synchronizers hold their reset value for two edges after an APB
  // reset. A core access waits for them instead of failing on that value.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      settle_q <= '0;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  // DECODE
  // An access starts in its first cycle with psel high. Usually that is the
  // setup phase, but a setup phase that fell on the last reset edges is
  // taken up in the access phase instead of hanging the bus.
  logic start;
  logic settled;
  logic is_ctrl;
  logic is_status;
  logic is_core;
  logic core_ready;
  logic pending_q;

  assign start      = apb_psel && !pending_q && !apb_pready;
  assign settled    = settle_q[1];
  assign is_ctrl    = apb_paddr[11:2] == 10'h000;
  assign is_status  = apb_paddr[11:2] == 10'h001;
  assign core_ready = core_reset_n_sync && init_done_sync;

  always_comb begin
    case (apb_paddr[11:2])
      10'h002, 10'h003, 10'h004, 10'h005, 10'h006, 10'h007,
      10'h008, 10'h009, 10'h00A, 10'h00C, 10'h00D, 10'h00E: is_core = 1'b1;
      default:                                             is_core = 1'b0;
    endcase
  end

  // CONTROL REGISTER
  logic [1:0] ctrl_q;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ctrl_q <= 2'b11;
    end else if (start && apb_pwrite && is_ctrl) begin
      ctrl_q <= apb_pwdata[1:0];
    end
  end

  assign ctrl_predict_enable  = ctrl_q[0];
  assign ctrl_allocate_enable = ctrl_q[1];

  // CORE ACCESS
  // A new request waits for the acknowledge of the previous one to fall.
  // While waiting, a core reset seen through the synchronized copies ends
  // the access with an error.
  logic request_q;
  logic start_core;
  logic core_done;
  logic core_lost;

  assign start_core = start && is_core && (core_ready || !settled);
  assign core_done  = pending_q && request_q && acknowledge_sync;
  assign core_lost  = pending_q && settled && !core_ready;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      pending_q     <= 1'b0;
      request_q     <= 1'b0;
      request_addr  <= '0;
      request_write <= 1'b0;
      request_wdata <= '0;
    end else begin
      if (start_core) begin
        pending_q     <= 1'b1;
        request_addr  <= apb_paddr;
        request_write <= apb_pwrite;
        request_wdata <= apb_pwdata;
      end else if (core_done || core_lost) begin
        pending_q     <= 1'b0;
      end
      if (core_done || core_lost) begin
        request_q <= 1'b0;
      end else if ((pending_q || start_core) && settled && !acknowledge_sync) begin
        request_q <= 1'b1;
      end
    end
  end

  assign request = request_q;

  // RESPONSE
  // Completion is registered, so an APB-domain access or an error answer is
  // ready in the first access cycle.
  logic        answer_now;
  logic [31:0] local_data;

  assign answer_now = start && !start_core;
  assign local_data = is_ctrl ? {30'd0, ctrl_q} : {30'd0, init_done_sync, !core_reset_n_sync};

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else if (core_lost) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= 1'b1;
      apb_prdata  <= '0;
    end else if (core_done) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= response_error;
      apb_prdata  <= response_rdata;
    end else if (answer_now) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= !(is_ctrl || is_status);
      apb_prdata  <= !apb_pwrite && (is_ctrl || is_status) ? local_data : 32'd0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end
  end

endmodule

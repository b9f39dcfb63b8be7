// Core-domain registers and the core side of the APB crossing.
module btb_core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,

  // CONTROL
  input  logic        ctrl_predict_enable_apb,
  input  logic        ctrl_allocate_enable_apb,
  output logic        predict_enable,
  output logic        allocate_enable,

  // CROSSING
  input  logic        request_apb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] request_addr,     // only core-domain offsets arrive here
  input  logic        request_write,
  input  logic [31:0] request_wdata,    // no register is wider than 13 bits
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,

  // EVENTS
  input  logic        event_lookup,
  input  logic        event_hit,
  input  logic        event_write,
  input  logic        event_restart,
  input  logic        event_update,
  input  logic        error_update_tag,
  input  logic        error_restart,
  input  logic        error_region_multi,
  input  logic [4:0]  queue_occupancy,
  input  logic [4:0]  write_occupancy,

  // ARRAY READ
  output logic        array_read_request,
  output logic [12:0] array_read_select,
  input  logic        array_read_done,
  input  logic [33:0] array_read_data
);

  localparam logic [3:0] ADDR_ERR         = 4'h2;
  localparam logic [3:0] ADDR_LEVELS      = 4'h3;
  localparam logic [3:0] ADDR_SNAPSHOT    = 4'h4;
  localparam logic [3:0] ADDR_CYCLES      = 4'h5;
  localparam logic [3:0] ADDR_LOOKUPS     = 4'h6;
  localparam logic [3:0] ADDR_HITS        = 4'h7;
  localparam logic [3:0] ADDR_WRITES      = 4'h8;
  localparam logic [3:0] ADDR_RESTARTS    = 4'h9;
  localparam logic [3:0] ADDR_UPDATES     = 4'hA;
  localparam logic [3:0] ADDR_ARRAY_SEL   = 4'hC;
  localparam logic [3:0] ADDR_ARRAY_DATA0 = 4'hD;
  localparam logic [3:0] ADDR_ARRAY_DATA1 = 4'hE;

  // SYNCHRONIZERS
  logic request_sync;

  btb_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_apb),
    .q     (request_sync)
  );

  btb_sync u_sync_predict_enable (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ctrl_predict_enable_apb),
    .q     (predict_enable)
  );

  btb_sync u_sync_allocate_enable (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ctrl_allocate_enable_apb),
    .q     (allocate_enable)
  );

  // REQUEST CAPTURE
  // The APB side holds address and data while its request is high, so they
  // are sampled only under the synchronized request.
  logic        capture;
  logic        execute_q;
  logic [3:0]  addr_q;
  logic        write_q;
  logic [12:0] wdata_q;
  logic        acknowledge_q;
  logic        array_read_q;
  logic        abandoned_q;         // the request fell during an array read

  assign capture = request_sync && !acknowledge_q && !execute_q && !array_read_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      execute_q <= 1'b0;
      addr_q    <= '0;
      write_q   <= 1'b0;
      wdata_q   <= '0;
    end else begin
      execute_q <= capture;
      if (capture) begin
        addr_q  <= request_addr[5:2];
        write_q <= request_write;
        wdata_q <= request_wdata[12:0];
      end
    end
  end

  // DECODE
  logic write_err;
  logic write_snapshot;
  logic write_array_sel;
  logic execute_ok;

  assign execute_ok      = execute_q && init_done;
  assign write_err       = execute_ok && write_q && addr_q == ADDR_ERR;
  assign write_snapshot  = execute_ok && write_q && addr_q == ADDR_SNAPSHOT;
  assign write_array_sel = execute_ok && write_q && addr_q == ADDR_ARRAY_SEL;

  // COUNTERS
  // Events arrive late in the cycle (the update event comes straight from
  // upd_valid), so they are registered first and counted one cycle later.
  // A snapshot therefore copies each count together with its pending event.
  logic [4:0]  event_q;              // lookup, hit, write, restart, update
  logic [31:0] cycles_q;
  logic [31:0] lookups_q;
  logic [31:0] hits_q;
  logic [31:0] writes_q;
  logic [31:0] restarts_q;
  logic [31:0] updates_q;
  logic [31:0] lookups_next;
  logic [31:0] hits_next;
  logic [31:0] writes_next;
  logic [31:0] restarts_next;
  logic [31:0] updates_next;
  logic [31:0] cycles_snap_q;
  logic [31:0] lookups_snap_q;
  logic [31:0] hits_snap_q;
  logic [31:0] writes_snap_q;
  logic [31:0] restarts_snap_q;
  logic [31:0] updates_snap_q;

  assign lookups_next  = lookups_q + 32'(event_q[0]);
  assign hits_next     = hits_q + 32'(event_q[1]);
  assign writes_next   = writes_q + 32'(event_q[2]);
  assign restarts_next = restarts_q + 32'(event_q[3]);
  assign updates_next  = updates_q + 32'(event_q[4]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q    <= '0;
      cycles_q   <= '0;
      lookups_q  <= '0;
      hits_q     <= '0;
      writes_q   <= '0;
      restarts_q <= '0;
      updates_q  <= '0;
    end else begin
      event_q    <= {event_update, event_restart, event_write, event_hit, event_lookup};
      cycles_q   <= cycles_q + 32'd1;
      lookups_q  <= lookups_next;
      hits_q     <= hits_next;
      writes_q   <= writes_next;
      restarts_q <= restarts_next;
      updates_q  <= updates_next;
    end
  end

  // The snapshot takes the counts of the cycles before its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles_snap_q   <= '0;
      lookups_snap_q  <= '0;
      hits_snap_q     <= '0;
      writes_snap_q   <= '0;
      restarts_snap_q <= '0;
      updates_snap_q  <= '0;
    end else if (write_snapshot) begin
      cycles_snap_q   <= cycles_q;
      lookups_snap_q  <= lookups_next;
      hits_snap_q     <= hits_next;
      writes_snap_q   <= writes_next;
      restarts_snap_q <= restarts_next;
      updates_snap_q  <= updates_next;
    end
  end

  // ERROR FLAGS
  logic [2:0] err_q;
  logic [2:0] err_set;
  logic [2:0] err_clear;

  assign err_set   = {error_region_multi, error_restart, error_update_tag};
  assign err_clear = write_err ? wdata_q[2:0] : 3'd0;

  // A flag raised in the cycle of its clear stays set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_q <= '0;
    end else begin
      err_q <= (err_q & ~err_clear) | err_set;
    end
  end

  // ARRAY READ
  logic [12:0] array_sel_q;
  logic [31:0] array_data0_q;
  logic [1:0]  array_data1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      array_sel_q  <= '0;
      array_read_q <= 1'b0;
      abandoned_q  <= 1'b0;
    end else begin
      if (write_array_sel) begin
        array_sel_q <= wdata_q;
      end
      array_read_q <= write_array_sel || (array_read_q && !array_read_done);
      abandoned_q  <= array_read_q && !array_read_done && (abandoned_q || !request_sync);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      array_data0_q <= '0;
      array_data1_q <= '0;
    end else if (array_read_q && array_read_done) begin
      array_data0_q <= array_read_data[31:0];
      array_data1_q <= array_read_data[33:32];
    end
  end

  assign array_read_request = array_read_q;
  assign array_read_select  = array_sel_q;

  // RESPONSE
  logic [31:0] read_data;
  logic        respond;
  logic        array_answer;

  always_comb begin
    case (addr_q)
      ADDR_ERR:         read_data = {29'd0, err_q};
      ADDR_LEVELS:      read_data = {19'd0, write_occupancy, 3'd0, queue_occupancy};
      ADDR_CYCLES:      read_data = cycles_snap_q;
      ADDR_LOOKUPS:     read_data = lookups_snap_q;
      ADDR_HITS:        read_data = hits_snap_q;
      ADDR_WRITES:      read_data = writes_snap_q;
      ADDR_RESTARTS:    read_data = restarts_snap_q;
      ADDR_UPDATES:     read_data = updates_snap_q;
      ADDR_ARRAY_SEL:   read_data = {19'd0, array_sel_q};
      ADDR_ARRAY_DATA0: read_data = array_data0_q;
      ADDR_ARRAY_DATA1: read_data = {30'd0, array_data1_q};
      default:          read_data = '0;
    endcase
  end

  // An array read answers once its data is captured. While initializing,
  // every access answers at once with an error.
  assign array_answer = array_read_q && array_read_done && !abandoned_q && request_sync;
  assign respond      = (execute_q && !write_array_sel) || array_answer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_q  <= 1'b0;
      response_rdata <= '0;
      response_error <= 1'b0;
    end else if (respond) begin
      acknowledge_q  <= 1'b1;
      response_rdata <= execute_ok && !write_q ? read_data : 32'd0;
      response_error <= !init_done;
    end else if (!request_sync) begin
      acknowledge_q  <= 1'b0;
    end
  end

  assign acknowledge = acknowledge_q;

endmodule

`timescale 1ns/1ps

module btb_tb;

  // REGISTER MAP
  localparam logic [11:0] REG_CTRL        = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_ERR         = 12'h008;
  localparam logic [11:0] REG_LEVELS      = 12'h00C;
  localparam logic [11:0] REG_SNAPSHOT    = 12'h010;
  localparam logic [11:0] REG_CYCLES      = 12'h014;
  localparam logic [11:0] REG_LOOKUPS     = 12'h018;
  localparam logic [11:0] REG_HITS        = 12'h01C;
  localparam logic [11:0] REG_WRITES      = 12'h020;
  localparam logic [11:0] REG_RESTARTS    = 12'h024;
  localparam logic [11:0] REG_UPDATES     = 12'h028;
  localparam logic [11:0] REG_ARRAY_SEL   = 12'h030;
  localparam logic [11:0] REG_ARRAY_DATA0 = 12'h034;
  localparam logic [11:0] REG_ARRAY_DATA1 = 12'h038;

  localparam int SWEEP_CYCLES = 256;
  localparam int BLOCK_BYTES  = 32;
  localparam int RECORD       = 65536;
  localparam int HELD         = 32'h7fff_ffff;

  // BLOCK KINDS OF THE SYNTHETIC PROGRAM
  localparam int KIND_NONE    = 0;
  localparam int KIND_TAKEN   = 1;
  localparam int KIND_LOOP    = 2;
  localparam int KIND_COIN    = 3;
  localparam int KIND_SWITCH  = 4;
  localparam int KIND_SCATTER = 5;
  localparam int KIND_WALK    = 6;

  typedef struct packed {
    int          kind;
    logic [47:0] target;
    logic [47:0] other;
    int          trip;
    int          count;
  } block_t;

  typedef struct packed {
    logic [4:0]  tag;
    logic [47:0] addr;
    logic        hit;
    logic [47:0] target;
    int          resolve_at;
  } prediction_t;

  typedef struct packed {
    logic [4:0]  tag;
    logic        taken;
    logic [47:0] target;
    int          send_at;
    logic        stale;
  } update_t;

  typedef struct packed {
    logic [4:0]  tag;
    logic        taken;
    logic [47:0] addr;
    int          present_at;
  } restart_t;

  typedef struct packed {
    int          cycle;
    logic [47:0] addr;
    logic        restart;
  } lookup_t;

  typedef struct packed {
    logic [31:0] rdata;
    logic        slverr;
    logic        aborted;
    int          waits;
    int          first_cycle;
    int          last_cycle;
  } apb_result_t;

  // CLOCKS AND RESETS
  real  period_ns = 1.067;
  real  core_high_ns;
  real  core_low_ns;
  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;
  event core_strobe;
  event apb_strobe;

  // PORTS
  logic        lkp_valid = 1'b0;
  logic        lkp_ready;
  logic [47:0] lkp_addr = '0;
  logic        lkp_restart = 1'b0;
  logic [4:0]  lkp_restart_qtag = '0;
  logic        lkp_restart_taken = 1'b0;
  logic        pred_valid;
  logic        pred_hit;
  logic [47:0] pred_target;
  logic [4:0]  pred_qtag;
  logic        upd_valid = 1'b0;
  logic        upd_ready;
  logic [4:0]  upd_qtag = '0;
  logic        upd_taken = 1'b0;
  logic [47:0] upd_target = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  btb dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .lkp_valid         (lkp_valid),
    .lkp_ready         (lkp_ready),
    .lkp_addr          (lkp_addr),
    .lkp_restart       (lkp_restart),
    .lkp_restart_qtag  (lkp_restart_qtag),
    .lkp_restart_taken (lkp_restart_taken),
    .pred_valid        (pred_valid),
    .pred_hit          (pred_hit),
    .pred_target       (pred_target),
    .pred_qtag         (pred_qtag),
    .upd_valid         (upd_valid),
    .upd_ready         (upd_ready),
    .upd_qtag          (upd_qtag),
    .upd_taken         (upd_taken),
    .upd_target        (upd_target),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  logic        expect_lkp_ready;
  logic        expect_upd_ready;
  logic        expect_pred_valid;
  logic        expect_pred_hit;
  logic [47:0] expect_pred_target;
  logic [4:0]  expect_pred_qtag;

  btb_model model (
    .clk               (clk),
    .rst_n             (rst_n),
    .lkp_valid         (lkp_valid),
    .lkp_addr          (lkp_addr),
    .lkp_restart       (lkp_restart),
    .lkp_restart_qtag  (lkp_restart_qtag),
    .lkp_restart_taken (lkp_restart_taken),
    .upd_valid         (upd_valid),
    .upd_qtag          (upd_qtag),
    .upd_taken         (upd_taken),
    .upd_target        (upd_target),
    .lkp_ready         (expect_lkp_ready),
    .upd_ready         (expect_upd_ready),
    .pred_valid        (expect_pred_valid),
    .pred_hit          (expect_pred_hit),
    .pred_target       (expect_pred_target),
    .pred_qtag         (expect_pred_qtag)
  );

  // RUN STATE
  string       test_name = "workload";
  int          errors;
  bit          checking;
  int          total_cycles;
  int          cycle_budget = 200000;
  bit          trace = $test$plusargs("trace");
  int          budget_base;
  string       test_list [$];
  int          test_index;
  int          model_errors_seen;
  int          last_progress;
  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  // SYNTHETIC PROGRAM
  block_t      blocks [logic [47:0]];
  block_t      directed [$];
  logic [47:0] pool [$];
  logic [29:0] pool_bases [$];
  int          taken_percent   = 30;
  int          loop_percent    = 4;
  int          coin_percent    = 4;
  int          switch_percent  = 0;
  int          scatter_percent = 0;
  logic [29:0] walk_bases [128];

  // FETCH UNIT
  bit          fetch_enable;
  logic [47:0] fetch_next;
  restart_t    restart_queue [$];
  lookup_t     port_lookups [$];
  bit          target_expected;
  logic [47:0] last_hit_target;
  int          junk_percent;
  int          withdraw_percent;

  // BRANCH UNIT
  prediction_t unresolved [$];
  update_t     update_queue [$];
  bit          waiting_restart;
  bit          halted;
  bit          resolve_stall;
  bit          update_burst;
  bit          pair_restart;
  int          burst_size = 3;
  int          resolve_min = 2;
  int          resolve_max = 10;
  int          send_min = 0;
  int          send_max = 3;
  int          present_min = 0;
  int          present_max = 3;
  int          update_gap_percent;
  int          spurious_percent;
  int          stale_percent;
  bit          outstanding [32];
  int          outstanding_count;
  logic [4:0]  last_update_tag;
  bit          last_update_known;
  logic [4:0]  expected_tag;
  bit          expected_tag_known;

  // ARRAY READS DURING TRAFFIC
  bit          array_watch;
  bit          array_seen;
  logic [12:0] array_select;
  logic [33:0] array_expected;
  int          array_cycle;

  // PORT RECORD
  bit          started [RECORD];
  bit          update_accepted [RECORD];
  int          restart_accept_cycle;
  bit          dropped_known;
  logic [4:0]  dropped_tag;
  logic [4:0]  dropped_named;
  logic [29:0] dropped_checkpoint;
  int          max_latency;
  int          last_update_cycle;
  int          last_restart_wait;
  bit          restart_offered_before;
  int          lookups_accepted;
  int          updates_accepted;
  bit          last_restart_live;
  int          last_delivery_cycle;
  logic [4:0]  last_delivery_tag;
  int          ready_low_run;
  int          max_ready_low_run;
  int          update_blocked_run;
  int          max_update_blocked_run;
  logic [47:0] watch_addr = '1;
  logic [47:0] watch_target;
  int          watch_hits;
  int          watch_misses;

  // COVERAGE
  int          cover_deliveries;
  int          cover_hits;
  int          cover_cancelled;
  int          cover_restarts;
  int          cover_restart_in_delivery;
  int          cover_restart_back_to_back;
  int          cover_update_before_restart;
  int          cover_update_after_restart;
  int          cover_restart_after_update_pair;
  int          cover_restart_waited;
  int          cover_junk;
  int          cover_withdrawn;
  int          cover_stale;
  int          cover_max_outstanding;
  int          cover_first_ready_lookup;
  int          cover_first_ready_update;

  // CLOCKS
  // Outputs are sampled by a strobe 20 ps before each rising edge, so that no
  // check races the design's own update at the edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ns = $ceil(period_ns * 500.0) / 1000.0;
    core_low_ns  = period_ns - core_high_ns;
    forever begin
      #(core_low_ns - 0.020);
      -> core_strobe;
      #0.020;
      clk = 1'b1;
      #(core_high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #4.9;
      -> apb_strobe;
      #0.1;
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
    end
  end

  // RANDOM NUMBERS
  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic logic [47:0] random_addr();
    return {random32()[15:0], random32()[29:0], 2'b00};
  endfunction

  // FAILURES
  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, model.cycle, message);
    $error("%s", message);
  endtask

  task automatic mismatch(string signal, logic [63:0] expected, logic [63:0] seen);
    fail($sformatf("%s expected %0h seen %0h", signal, expected, seen));
  endtask

  // PROGRAM
  task automatic make_pool(int regions, int targets);
    logic [29:0] base;
    pool.delete();
    pool_bases.delete();
    for (int r = 0; r < regions; r++) begin
      base = random32()[29:0];
      if (base == 0) base = 30'h1;
      pool_bases.push_back(base);
    end
    for (int t = 0; t < targets; t++)
      pool.push_back({pool_bases[t % regions], random32()[15:0], 2'b00});
  endtask

  function automatic logic [47:0] pool_target();
    return pool[random32() % pool.size()];
  endfunction

  function automatic block_t new_block();
    block_t block = '0;
    int roll;
    if (directed.size() > 0) return directed.pop_front();
    roll = int'(random32() % 100);
    block.target = pool_target();
    block.other = pool_target();
    if (block.other == block.target) block.other = block.target + 48'h40;
    if (roll < taken_percent) block.kind = KIND_TAKEN;
    else if (roll < taken_percent + loop_percent) block.kind = KIND_LOOP;
    else if (roll < taken_percent + loop_percent + coin_percent) block.kind = KIND_COIN;
    else if (roll < taken_percent + loop_percent + coin_percent + switch_percent) block.kind = KIND_SWITCH;
    else if (roll < taken_percent + loop_percent + coin_percent + switch_percent + scatter_percent) block.kind = KIND_SCATTER;
    else block.kind = KIND_NONE;
    block.trip = random_range(2, 6);
    return block;
  endfunction

  function automatic block_t taken_block(logic [47:0] target);
    block_t block = '0;
    block.kind = KIND_TAKEN;
    block.target = target;
    return block;
  endfunction

  function automatic block_t fall_block();
    block_t block = '0;
    block.kind = KIND_NONE;
    return block;
  endfunction

  task automatic resolve_block(logic [47:0] addr, output bit taken, output logic [47:0] target);
    block_t block;
    if (!blocks.exists(addr)) blocks[addr] = new_block();
    block = blocks[addr];
    taken = 1'b0;
    target = block.target;
    case (block.kind)
      KIND_TAKEN: taken = 1'b1;
      KIND_LOOP: begin
        taken = block.count < block.trip;
        block.count = taken ? block.count + 1 : 0;
      end
      KIND_COIN: taken = chance(50);
      KIND_SWITCH: begin
        taken = 1'b1;
        if (chance(50)) target = block.other;
      end
      KIND_SCATTER: begin
        taken = 1'b1;
        target = pool_target();
      end
      // one region after another, holding at region "trip"
      KIND_WALK: begin
        taken = 1'b1;
        target = {walk_bases[(block.count < block.trip ? block.count : block.trip) % 128], block.target[17:0]};
        block.count++;
      end
      default: taken = 1'b0;
    endcase
    blocks[addr] = block;
  endtask

  // DRIVERS, AT THE FALLING EDGE
  always @(negedge clk) drive();

  // While an array read waits for a forced slot, a restart is first offered
  // only in a cycle that will accept it. Offered in a target cycle, it would
  // drop the target and leave the slot to the array read unseen.
  task automatic drive();
    int now = model.cycle;
    bit offer_restart = restart_queue.size() > 0 && now >= restart_queue[0].present_at
                        && (!array_watch || restart_offered_before || (model.plan == model.PLAN_PORT && model.credit_ok));

    if (offer_restart) begin
      lkp_valid         = 1'b1;
      lkp_restart       = 1'b1;
      lkp_restart_qtag  = restart_queue[0].tag;
      lkp_restart_taken = restart_queue[0].taken;
      lkp_addr          = restart_queue[0].addr;
    end else begin
      lkp_restart       = 1'b0;
      lkp_restart_qtag  = random32()[4:0];
      lkp_restart_taken = random32()[0];
      if (!fetch_enable) begin
        lkp_valid = 1'b0;
        lkp_addr  = random_addr();
      end else if (!lkp_ready && chance(junk_percent)) begin
        lkp_valid = chance(70);
        lkp_addr  = random_addr();
        cover_junk++;
      end else if (chance(withdraw_percent)) begin
        lkp_valid = 1'b0;
        lkp_addr  = fetch_next;
        cover_withdrawn++;
      end else begin
        lkp_valid = 1'b1;
        lkp_addr  = fetch_next;
      end
    end

    if (update_queue.size() > 0 && now >= update_queue[0].send_at
        && !chance(update_gap_percent)) begin
      upd_valid  = 1'b1;
      upd_qtag   = update_queue[0].tag;
      upd_taken  = update_queue[0].taken;
      upd_target = update_queue[0].target;
    end else begin
      upd_valid  = 1'b0;
      upd_qtag   = random32()[4:0];
      upd_taken  = random32()[0];
      upd_target = random_addr();
    end
  endtask

  // OUTPUT COMPARISON AND PORT MONITORS, AT THE STROBE
  always @(core_strobe) begin
    total_cycles++;
    if (checking) begin
      bit array_read = 1'b0;
      if (array_watch && !array_seen && lkp_ready === 1'b0 && expect_lkp_ready === 1'b1) begin
        array_read = 1'b1;
        array_seen = 1'b1;
        array_cycle = model.cycle;
        if (array_select[12]) array_expected = {2'b00, model.region_word(int'(array_select[6:0]))};
        else if (array_select[11:9] < 5) array_expected = model.table_word[array_select[11:9]][array_select[8]][array_select[7:0]];
        else array_expected = '0;
        model.force_array_read();
      end
      compare_outputs(array_read);
      if (!model.in_reset) monitor();
    end
    if (total_cycles - budget_base > cycle_budget) begin
      fail($sformatf("watchdog: %0d cycles exceed the budget of test %s", total_cycles - budget_base, test_name));
      $finish;
    end
  end

  task automatic compare_outputs(bit array_read);
    if (!array_read && lkp_ready !== expect_lkp_ready) mismatch("lkp_ready", expect_lkp_ready, lkp_ready);
    if (upd_ready !== expect_upd_ready) mismatch("upd_ready", expect_upd_ready, upd_ready);
    if (pred_valid !== expect_pred_valid) mismatch("pred_valid", expect_pred_valid, pred_valid);
    if (!model.in_reset) begin
      if (pred_hit !== expect_pred_hit) mismatch("pred_hit", expect_pred_hit, pred_hit);
      if (pred_target !== expect_pred_target) mismatch("pred_target", expect_pred_target, pred_target);
      if (pred_qtag !== expect_pred_qtag) mismatch("pred_qtag", expect_pred_qtag, pred_qtag);
    end
    if (pred_hit !== 1'b1 && pred_target !== 48'd0)
      fail($sformatf("pred_target %0h with pred_hit low", pred_target));
    if (pred_target[1:0] !== 2'b00)
      fail("pred_target bits 1:0 not zero");
    if ((model.in_reset || model.cycle < SWEEP_CYCLES) && (lkp_ready !== 1'b0 || upd_ready !== 1'b0))
      fail("a ready is high during reset or the sweep");
    if (model.in_reset && pred_valid !== 1'b0)
      fail("pred_valid high during reset");
  endtask

  task automatic monitor();
    int  now = model.cycle;
    bit  accept = lkp_valid && lkp_ready;
    bit  restart_accept = accept && lkp_restart;
    bit  update_accept = upd_valid && upd_ready;
    logic [47:0] address;

    if (trace)
      $display("trace %0d: lkp %b%b restart %b tag %0d | pred %b hit %b tag %0d | upd %b%b tag %0d | plan %0d credit %b queue %0d held %b",
               now, lkp_valid, lkp_ready, lkp_restart, lkp_restart_qtag, pred_valid, pred_hit, pred_qtag,
               upd_valid, upd_ready, upd_qtag, model.plan, model.credit_ok, model.queue_count(), model.target_pending);
    started[now % RECORD] = 1'b0;
    update_accepted[now % RECORD] = 1'b0;

    if (now == SWEEP_CYCLES) begin
      if (accept) cover_first_ready_lookup++;
      if (update_accept) cover_first_ready_update++;
    end

    // longest stretches of lkp_ready low and of an offered update waiting
    if (now >= SWEEP_CYCLES) begin
      ready_low_run = lkp_ready ? 0 : ready_low_run + 1;
      if (ready_low_run > max_ready_low_run) max_ready_low_run = ready_low_run;
      update_blocked_run = upd_valid && !upd_ready ? update_blocked_run + 1 : 0;
      if (update_blocked_run > max_update_blocked_run) max_update_blocked_run = update_blocked_run;
    end

    // delivery
    if (pred_valid) begin
      bit restart_lookup = 1'b0;
      cover_deliveries++;
      last_progress = now;
      last_delivery_cycle = now;
      last_delivery_tag = pred_qtag;
      if (target_expected) begin
        address = last_hit_target;
        target_expected = 1'b0;
        started[(now - 2) % RECORD] = 1'b1;
      end else if (port_lookups.size() == 0) begin
        fail("a prediction with no lookup behind it");
        address = '0;
      end else begin
        lookup_t lookup = port_lookups.pop_front();
        int latency = now - lookup.cycle;
        if (latency > max_latency) max_latency = latency;
        if (latency != 2) fail($sformatf("latency %0d for the lookup accepted in cycle %0d", latency, lookup.cycle));
        address = lookup.addr;
        restart_lookup = lookup.restart;
      end
      if (address == watch_addr) begin
        if (pred_hit && pred_target == watch_target) watch_hits++;
        else watch_misses++;
      end
      if (expected_tag_known && pred_qtag != expected_tag)
        fail($sformatf("queue tag %0d out of order, %0d expected", pred_qtag, expected_tag));
      expected_tag = pred_qtag + 5'd1;
      expected_tag_known = 1'b1;
      if (pred_hit) begin
        cover_hits++;
        target_expected = 1'b1;
        last_hit_target = pred_target;
        fetch_next = pred_target + BLOCK_BYTES;
      end
      if (restart_accept) begin
        cover_restart_in_delivery++;
        dropped_known = 1'b1;
        dropped_tag = pred_qtag;
        dropped_named = lkp_restart_qtag;
        dropped_checkpoint = model.s3_meta[45:16];
      end else begin
        prediction_t prediction;
        if (outstanding[pred_qtag]) fail($sformatf("queue tag %0d reused while outstanding", pred_qtag));
        outstanding[pred_qtag] = 1'b1;
        outstanding_count++;
        if (outstanding_count > 31) fail("more than 31 predictions outstanding");
        // The last credit is kept for a restart.
        if (outstanding_count > 30 && !restart_lookup)
          fail($sformatf("a port or target lookup left %0d predictions outstanding", outstanding_count));
        if (outstanding_count > cover_max_outstanding) cover_max_outstanding = outstanding_count;
        prediction.tag = pred_qtag;
        prediction.addr = address;
        prediction.hit = pred_hit;
        prediction.target = pred_target;
        prediction.resolve_at = now + random_range(resolve_min, resolve_max);
        unresolved.push_back(prediction);
      end
    end

    // cancellation of the lookup in S2
    if ((pred_valid && pred_hit) || restart_accept) begin
      if (port_lookups.size() > 0 && port_lookups[$].cycle == now - 1) begin
        void'(port_lookups.pop_back());
        cover_cancelled++;
      end
    end
    // A target lookup still expected at a restart started in the cycle
    // before, and the restart cancels it in S2, unless the restart was
    // already offered then, which dropped the target instead.
    if (restart_accept && target_expected) begin
      if (!restart_offered_before) started[(now - 1) % RECORD] = 1'b1;
      target_expected = 1'b0;
    end
    restart_offered_before = lkp_valid && lkp_restart;

    // acceptance
    if (accept) begin
      lookup_t lookup;
      lookup.cycle = now;
      lookup.addr = lkp_addr;
      lookup.restart = lkp_restart;
      port_lookups.push_back(lookup);
      lookups_accepted++;
      started[now % RECORD] = 1'b1;
      fetch_next = lkp_addr + BLOCK_BYTES;
      last_progress = now;
      if (restart_accept) accept_restart(now);
    end
    if (port_lookups.size() > 0 && port_lookups[0].cycle < now - 1)
      fail($sformatf("lookup accepted in cycle %0d was not delivered", port_lookups[0].cycle));

    // update acceptance
    if (update_accept) begin
      update_t update;
      last_progress = now;
      last_update_cycle = now;
      updates_accepted++;
      update_accepted[now % RECORD] = 1'b1;
      if (update_queue.size() == 0) begin
        fail("an update was accepted that the branch unit did not offer");
      end else begin
        update = update_queue.pop_front();
        if (!update.stale) begin
          if (!outstanding[update.tag]) fail($sformatf("update of tag %0d that is not outstanding", update.tag));
          outstanding[update.tag] = 1'b0;
          outstanding_count--;
          last_update_tag = update.tag;
          last_update_known = 1'b1;
        end
      end
    end

    resolve(now);

    if (fetch_enable && now - last_progress > 4000) begin
      fail("watchdog: no lookup, prediction or update for 4000 cycles");
      $finish;
    end
  endtask

  task automatic accept_restart(int now);
    restart_t restart = restart_queue.pop_front();
    int position = -1;
    bit live;

    cover_restarts++;
    if (now == restart_accept_cycle + 1) cover_restart_back_to_back++;
    restart_accept_cycle = now;
    last_restart_wait = now - restart.present_at;
    if (last_restart_wait > 2) cover_restart_waited++;
    if (update_accepted[(now - 1) % RECORD] && upd_valid && upd_ready) cover_restart_after_update_pair++;

    // With no update accepted since reset, the head is 0 and entry 31 counts
    // as the entry just before it.
    live = outstanding[restart.tag] || (last_update_known ? restart.tag == last_update_tag : restart.tag == 5'd31);
    last_restart_live = live;
    if (outstanding[restart.tag]) cover_update_after_restart++;
    else if (live) cover_update_before_restart++;
    if (live != model.restart_live(restart.tag))
      fail($sformatf("restart of tag %0d: testbench and model disagree on whether it is live", restart.tag));

    for (int i = 0; i < unresolved.size(); i++)
      if (unresolved[i].tag == restart.tag) position = i;
    if (!live) position = -1;
    while (unresolved.size() > position + 1) begin
      prediction_t dropped = unresolved.pop_back();
      outstanding[dropped.tag] = 1'b0;
      outstanding_count--;
    end
    if (!live) begin
      for (int q = 0; q < 32; q++) outstanding[q] = 1'b0;
      outstanding_count = 0;
    end

    expected_tag = restart.tag + 5'd1;
    expected_tag_known = live;
    fetch_next = restart.addr + BLOCK_BYTES;
    if (restart_queue.size() == 0) waiting_restart = 1'b0;
  endtask

  // BRANCH UNIT
  task automatic resolve(int now);
    prediction_t prediction;
    bit          taken;
    logic [47:0] target;
    bit          right;
    update_t     update;
    restart_t    restart;

    if (!update_burst || update_queue.size() >= burst_size)
      foreach (update_queue[i]) if (update_queue[i].send_at == HELD) update_queue[i].send_at = now;

    if (waiting_restart || resolve_stall || unresolved.size() == 0 || now < unresolved[0].resolve_at) return;

    prediction = unresolved.pop_front();
    resolve_block(prediction.addr, taken, target);
    right = prediction.hit ? taken && prediction.target == target : !taken;

    if (stale_percent > 0 && chance(stale_percent)) begin
      update = '0;
      update.tag = prediction.tag + 5'd16;
      update.taken = random32()[0];
      update.target = random_addr();
      update.stale = 1'b1;
      update.send_at = now;
      update_queue.push_back(update);
      cover_stale++;
    end

    update = '0;
    update.tag = prediction.tag;
    update.taken = taken;
    update.target = taken ? target : random_addr();
    update.send_at = update_burst ? HELD : now + random_range(send_min, send_max);
    update_queue.push_back(update);

    if (!right && !halted) begin
      waiting_restart = 1'b1;
      if (spurious_percent > 0 && unresolved.size() > 0 && chance(spurious_percent)) begin
        prediction_t younger = unresolved[random32() % unresolved.size()];
        restart = '0;
        restart.tag = younger.tag;
        restart.taken = 1'b0;
        restart.addr = younger.addr + BLOCK_BYTES;
        restart.present_at = now + random_range(present_min, present_max);
        restart_queue.push_back(restart);
      end
      restart = '0;
      restart.tag = prediction.tag;
      restart.taken = taken;
      restart.addr = taken ? target : prediction.addr + BLOCK_BYTES;
      restart.present_at = now + random_range(present_min, present_max);
      if (pair_restart) begin
        foreach (update_queue[i]) if (update_queue[i].send_at == HELD) update_queue[i].send_at = now;
        restart.present_at = now + 2;
      end
      restart_queue.push_back(restart);
    end
  endtask

  // RESET OF THE TESTBENCH SIDE OF THE CORE PORTS
  task automatic forget_core();
    port_lookups.delete();
    unresolved.delete();
    restart_queue.delete();
    waiting_restart = 1'b0;
    target_expected = 1'b0;
    for (int q = 0; q < 32; q++) outstanding[q] = 1'b0;
    outstanding_count = 0;
    last_update_known = 1'b0;
    expected_tag = '0;
    expected_tag_known = 1'b1;
    restart_accept_cycle = -10;
  endtask

  // APB MASTER
  // One process drives the bus, so the access sequence exists once however
  // many checks ask for it.
  bit          apb_request;
  bit          apb_done;
  bit          request_write;
  logic [11:0] request_addr;
  logic [31:0] request_data;
  apb_result_t reply;

  initial forever begin
    wait (apb_request);
    reply = '0;
    @(posedge pclk);
    #1;
    reply.first_cycle = model.cycle;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = request_write;
    apb_paddr   = request_addr;
    apb_pwdata  = request_data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    forever begin
      @(apb_strobe);
      if (!presetn) begin
        reply.aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) break;
      if (apb_pready !== 1'b0) fail("apb_pready unknown");
      reply.waits++;
      if (reply.waits > 100) begin
        fail($sformatf("APB access to %03h never completed", request_addr));
        break;
      end
    end
    reply.rdata = apb_prdata;
    reply.slverr = apb_pslverr;
    reply.last_cycle = model.cycle;
    if (!reply.aborted) @(posedge pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_request = 1'b0;
    apb_done    = 1'b1;
  end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output apb_result_t result);
    request_write = write;
    request_addr  = addr;
    request_data  = wdata;
    apb_done      = 1'b0;
    apb_request   = 1'b1;
    wait (apb_done);
    result = reply;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data, output apb_result_t result);
    apb_access(1'b1, addr, data, result);
  endtask

  task automatic apb_read(logic [11:0] addr, output apb_result_t result);
    apb_access(1'b0, addr, 32'd0, result);
  endtask

  // REGISTER CHECKS
  // The checks also run in a process of their own and the tests post them,
  // which keeps the compiled bench small.
  localparam int CHECK_REGISTER = 0;
  localparam int CHECK_REFUSED  = 1;
  localparam int CHECK_WRITE    = 2;
  localparam int CHECK_LEVELS   = 3;
  localparam int CHECK_ERR      = 4;
  localparam int CLEAR_ERR      = 5;
  localparam int TAKE_SNAPSHOT  = 6;
  localparam int CHECK_TABLE    = 7;
  localparam int CHECK_REGION   = 8;
  localparam int CORE_READ      = 9;
  localparam int CORE_WRITE     = 10;
  localparam int CHECK_FORCED   = 11;

  bit          check_request;
  bit          check_done;
  int          check_kind;
  int          check_a;
  int          check_b;
  int          check_c;
  logic [31:0] check_data;
  apb_result_t check_result;
  int          snapshot_cycle;
  int unsigned snapshot_counts [5];

  task automatic post_check(int kind, int a, int b, int c, logic [31:0] data);
    check_kind    = kind;
    check_a       = a;
    check_b       = b;
    check_c       = c;
    check_data    = data;
    check_done    = 1'b0;
    check_request = 1'b1;
    wait (check_done);
  endtask

  task automatic expect_apb_register(logic [11:0] addr, logic [31:0] expected);
    post_check(CHECK_REGISTER, int'(addr), 0, 0, expected);
  endtask

  task automatic expect_refused(bit write, logic [11:0] addr);
    post_check(CHECK_REFUSED, int'(addr), int'(write), 0, 32'd0);
  endtask

  task automatic expect_apb_write(logic [11:0] addr, logic [31:0] data);
    post_check(CHECK_WRITE, int'(addr), 0, 0, data);
  endtask

  task automatic check_levels();
    post_check(CHECK_LEVELS, 0, 0, 0, 32'd0);
  endtask

  task automatic check_err();
    post_check(CHECK_ERR, 0, 0, 0, 32'd0);
  endtask

  // ERR clears are made in quiet moments, so no flag is set in the same cycle.
  task automatic clear_err(logic [2:0] mask);
    post_check(CLEAR_ERR, 0, 0, 0, {29'd0, mask});
  endtask

  task automatic check_counters();
    post_check(TAKE_SNAPSHOT, 0, 0, 0, 32'd0);
  endtask

  task automatic check_table_entry(int table_number, int way, int index);
    post_check(CHECK_TABLE, table_number, way, index, 32'd0);
  endtask

  task automatic check_region_entry(int index);
    post_check(CHECK_REGION, index, 0, 0, 32'd0);
  endtask

  task automatic check_forced_read(logic [12:0] select);
    post_check(CHECK_FORCED, int'(select), 0, 0, 32'd0);
  endtask

  task automatic core_read(logic [11:0] addr, output apb_result_t result);
    post_check(CORE_READ, int'(addr), 0, 0, 32'd0);
    result = check_result;
  endtask

  task automatic core_write(logic [11:0] addr, logic [31:0] data, output apb_result_t result);
    post_check(CORE_WRITE, int'(addr), 0, 0, data);
    result = check_result;
  endtask

  initial forever begin
    apb_result_t result;
    logic [11:0] addr;
    wait (check_request);
    addr = 12'(check_a);
    case (check_kind)
      CHECK_REGISTER: begin
        apb_read(addr, result);
        if (result.waits != 0) fail($sformatf("read of %03h took %0d wait cycles", addr, result.waits));
        if (result.slverr) fail($sformatf("read of %03h failed", addr));
        if (result.rdata !== check_data)
          fail($sformatf("read of %03h gave %08h, %08h expected", addr, result.rdata, check_data));
      end
      CHECK_REFUSED: begin
        apb_access(check_b[0], addr, random32(), result);
        if (result.waits != 0) fail($sformatf("refused access to %03h took %0d wait cycles", addr, result.waits));
        if (!result.slverr) fail($sformatf("access to %03h did not fail", addr));
        if (!check_b[0] && result.rdata !== 32'd0)
          fail($sformatf("refused read of %03h returned %08h", addr, result.rdata));
      end
      CHECK_WRITE: begin
        apb_write(addr, check_data, result);
        if (result.waits != 0) fail($sformatf("write of %03h took %0d wait cycles", addr, result.waits));
        if (result.slverr) fail($sformatf("write of %03h failed", addr));
      end
      CHECK_LEVELS: read_levels();
      CHECK_ERR: read_err();
      CLEAR_ERR: begin
        core_access(1'b1, REG_ERR, check_data, result);
        model.clear_errors(check_data[2:0]);
        read_err();
      end
      TAKE_SNAPSHOT: read_counters();
      CHECK_TABLE: read_table_entry(check_a, check_b, check_c);
      CHECK_REGION: read_region_entry(check_a);
      CHECK_FORCED: read_forced(13'(check_a));
      CORE_READ: core_access(1'b0, addr, 32'd0, check_result);
      CORE_WRITE: core_access(1'b1, addr, check_data, check_result);
      default: fail("unknown register check");
    endcase
    check_request = 1'b0;
    check_done = 1'b1;
  end

  task automatic core_access(bit write, logic [11:0] addr, logic [31:0] data, output apb_result_t result);
    apb_access(write, addr, data, result);
    if (result.slverr) fail($sformatf("core register access to %03h failed", addr));
  endtask

  // LEVELS AND ERR MAY BE READ IN ANY CYCLE OF THE ACCESS
  task automatic read_levels();
    apb_result_t result;
    bit seen = 1'b0;
    core_access(1'b0, REG_LEVELS, 32'd0, result);
    for (int c = result.first_cycle; c <= result.last_cycle; c++)
      if (c < model.cycle && model.levels_record[c % RECORD] == result.rdata[12:0]) seen = 1'b1;
    if (model.levels_now()[12:0] == result.rdata[12:0]) seen = 1'b1;
    if (result.rdata[31:13] != 0 || result.rdata[7:5] != 0)
      fail($sformatf("LEVELS %08h has unlisted bits set", result.rdata));
    if (result.rdata[12:8] > 16) fail($sformatf("write queue occupancy %0d", result.rdata[12:8]));
    if (!seen) fail($sformatf("LEVELS %08h matches no cycle of the access", result.rdata));
  endtask

  task automatic read_err();
    apb_result_t result;
    bit seen = 1'b0;
    core_access(1'b0, REG_ERR, 32'd0, result);
    for (int c = result.first_cycle; c <= result.last_cycle; c++)
      if (c < model.cycle && model.err_record[c % RECORD] == result.rdata[2:0]) seen = 1'b1;
    if (model.err == result.rdata[2:0]) seen = 1'b1;
    if (result.rdata[31:3] != 0) fail($sformatf("ERR %08h has unlisted bits set", result.rdata));
    if (!seen) fail($sformatf("ERR %08h, %0b expected", result.rdata, model.err));
  endtask

  // COUNTERS
  task automatic read_counters();
    apb_result_t result;
    logic [11:0] counter_addr [5] = '{REG_LOOKUPS, REG_HITS, REG_WRITES, REG_RESTARTS, REG_UPDATES};
    string counter_name [5] = '{"LOOKUPS", "HITS", "WRITES", "RESTARTS", "UPDATES"};
    int first;
    int last;

    core_access(1'b1, REG_SNAPSHOT, random32(), result);
    first = result.first_cycle;
    last = result.last_cycle;
    core_access(1'b0, REG_CYCLES, 32'd0, result);
    snapshot_cycle = int'(result.rdata);
    if (snapshot_cycle < first || snapshot_cycle > last + 1)
      fail($sformatf("snapshot cycle %0d outside the access, cycles %0d to %0d", snapshot_cycle, first, last));
    for (int k = 0; k < 5; k++) begin
      core_access(1'b0, counter_addr[k], 32'd0, result);
      snapshot_counts[k] = result.rdata;
      if (result.rdata !== model.count_at(snapshot_cycle, k))
        fail($sformatf("%s reads %0d at snapshot cycle %0d, %0d expected", counter_name[k], result.rdata,
                       snapshot_cycle, model.count_at(snapshot_cycle, k)));
    end
  endtask

  // ARRAY READS, ONLY IN QUIET MOMENTS
  task automatic read_table_entry(int table_number, int way, int index);
    apb_result_t result;
    logic [12:0] select = {1'b0, 3'(table_number), 1'(way), 8'(index)};
    logic [33:0] expected = table_number < 5 ? model.table_word[table_number][way][index] : 34'd0;
    core_access(1'b1, REG_ARRAY_SEL, {19'd0, select}, result);
    core_access(1'b0, REG_ARRAY_DATA0, 32'd0, result);
    if (result.rdata !== expected[31:0])
      fail($sformatf("table %0d way %0d index %0d: ARRAY_DATA0 %08h, %08h expected", table_number, way, index,
                     result.rdata, expected[31:0]));
    core_access(1'b0, REG_ARRAY_DATA1, 32'd0, result);
    if (result.rdata !== {30'd0, expected[33:32]})
      fail($sformatf("table %0d way %0d index %0d: ARRAY_DATA1 %08h, %08h expected", table_number, way, index,
                     result.rdata, {30'd0, expected[33:32]}));
    core_access(1'b0, REG_ARRAY_SEL, 32'd0, result);
    if (result.rdata !== {19'd0, select}) fail($sformatf("ARRAY_SEL reads %08h, %08h written", result.rdata, select));
  endtask

  // With a lookup started in every slot, an array read can only take a slot
  // by force, which lkp_ready shows, so its cycle and data are known.
  task automatic read_forced(logic [12:0] select);
    apb_result_t result;
    array_select = select;
    array_seen = 1'b0;
    array_watch = 1'b1;
    core_access(1'b1, REG_ARRAY_SEL, {19'd0, select}, result);
    array_watch = 1'b0;
    if (!array_seen) begin
      fail($sformatf("array read %04h took no forced slot", select));
      return;
    end
    core_access(1'b0, REG_ARRAY_DATA0, 32'd0, result);
    if (result.rdata !== array_expected[31:0])
      fail($sformatf("array read %04h in cycle %0d: ARRAY_DATA0 %08h, %08h expected", select, array_cycle,
                     result.rdata, array_expected[31:0]));
    if (!select[12]) begin
      core_access(1'b0, REG_ARRAY_DATA1, 32'd0, result);
      if (result.rdata !== {30'd0, array_expected[33:32]})
        fail($sformatf("array read %04h in cycle %0d: ARRAY_DATA1 %08h, %08h expected", select, array_cycle,
                       result.rdata, {30'd0, array_expected[33:32]}));
    end
  endtask

  task automatic read_region_entry(int index);
    apb_result_t result;
    logic [12:0] select = {1'b1, 5'd0, 7'(index)};
    core_access(1'b1, REG_ARRAY_SEL, {19'd0, select}, result);
    core_access(1'b0, REG_ARRAY_DATA0, 32'd0, result);
    if (result.rdata !== model.region_word(index))
      fail($sformatf("region %0d: ARRAY_DATA0 %08h, %08h expected", index, result.rdata, model.region_word(index)));
  endtask

  // Array reads and CTRL changes are made only here, with no lookup, update or
  // table write in flight and the region hand at rest, so the model stays
  // exact whatever cycle the crossing picks. The fetch unit halts: it sends no
  // new restart, and predictions still in flight are updated as they stand.
  task automatic quiet();
    int waited = 0;
    fetch_enable = 1'b0;
    halted = 1'b1;
    resolve_stall = 1'b0;
    update_burst = 1'b0;
    pair_restart = 1'b0;
    while (!(restart_queue.size() == 0 && unresolved.size() == 0 && update_queue.size() == 0
             && port_lookups.size() == 0 && model.engine_idle() && model.lookups_idle()
             && model.hand_resting())) begin
      @(posedge clk);
      if (++waited > 5000) begin
        $display("quiet: restarts %0d unresolved %0d updates %0d lookups %0d engine %0b pipeline %0b hand %0b",
                 restart_queue.size(), unresolved.size(), update_queue.size(), port_lookups.size(),
                 model.engine_idle(), model.lookups_idle(), model.hand_resting());
        fail("the core never became quiet");
        break;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic resume();
    fetch_enable = 1'b1;
    halted = 1'b0;
    last_progress = model.cycle;
  endtask

  // A new path starts with a restart of the last updated prediction, which
  // also clears a held target of the old path.
  task automatic redirect(logic [47:0] addr);
    restart_t restart = '0;
    if (!last_update_known) begin
      fetch_next = addr;
      return;
    end
    restart.tag = last_update_tag;
    restart.taken = 1'b1;
    restart.addr = addr;
    restart.present_at = model.cycle;
    restart_queue.push_back(restart);
    waiting_restart = 1'b1;
    while (restart_queue.size() > 0) @(posedge clk);
  endtask

  task automatic set_ctrl(logic [1:0] value);
    quiet();
    expect_apb_write(REG_CTRL, {30'd0, value});
    repeat (20) @(posedge clk);
    model.predict_en = value[0];
    model.alloc_en = value[1];
  endtask

  task automatic run_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_cycle(int target_cycle);
    while (model.cycle < target_cycle) @(posedge clk);
  endtask

  // RESETS
  task automatic start_core();
    checking = 1'b1;
    forget_core();
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge clk);
    start_core();
    repeat (2) @(posedge pclk);
    #3.3 presetn = 1'b1;

    // accesses while the core is in reset
    repeat (5) @(posedge pclk);
    expect_apb_register(REG_STATUS, 32'h1);
    expect_apb_register(REG_CTRL, 32'h3);
    expect_refused(1'b0, REG_CYCLES);
    expect_refused(1'b1, REG_ARRAY_SEL);
    @(negedge clk);
    #0.41 rst_n = 1'b1;

    // accesses during the sweep
    wait_until_cycle(120);
    expect_apb_register(REG_STATUS, 32'h0);
    expect_refused(1'b0, REG_LEVELS);
    wait_ready();
  endtask

  // The APB side sees INIT_DONE a few pclk cycles after the sweep ends, and
  // refuses core registers until then.
  task automatic wait_ready();
    apb_result_t result;
    wait_until_cycle(SWEEP_CYCLES);
    for (int i = 0; i < 10; i++) begin
      apb_read(REG_STATUS, result);
      if (result.rdata == 32'h2) return;
    end
    fail($sformatf("STATUS reads %08h long after the sweep", result.rdata));
  endtask

  task automatic core_reset_pulse(int length);
    @(negedge clk);
    #0.2 rst_n = 1'b0;
    forget_core();
    update_queue.delete();
    repeat (length) @(posedge clk);
    #0.3 rst_n = 1'b1;
  endtask

  // REPORTS
  task automatic require(string name, int value, int minimum);
    if (value < minimum) fail($sformatf("coverage: %s is %0d, at least %0d needed", name, value, minimum));
  endtask

  task automatic report();
    $display("coverage: deliveries %0d hits %0d cancelled %0d restarts %0d in-delivery %0d back-to-back %0d",
             cover_deliveries, cover_hits, cover_cancelled, cover_restarts, cover_restart_in_delivery,
             cover_restart_back_to_back);
    $display("coverage: update before restart %0d after %0d, restart after update pair %0d, waited %0d",
             cover_update_before_restart, cover_update_after_restart, cover_restart_after_update_pair,
             cover_restart_waited);
    $display("coverage: junk %0d withdrawn %0d stale %0d max outstanding %0d first-ready lookup %0d update %0d",
             cover_junk, cover_withdrawn, cover_stale, cover_max_outstanding, cover_first_ready_lookup,
             cover_first_ready_update);
    $display("model: allocations T0-T4 %0d %0d %0d %0d %0d, ageing draws %0d overwrites %0d upper %0d",
             model.cover_table_alloc[0], model.cover_table_alloc[1], model.cover_table_alloc[2],
             model.cover_table_alloc[3], model.cover_table_alloc[4], model.cover_aging_draws,
             model.cover_aging_overwrites, model.cover_aging_into_upper);
    $display("model: region allocations %0d replacements %0d bypass same %0d masked %0d ref races %0d",
             model.cover_region_allocs, model.cover_region_replacements, model.cover_bypass_same,
             model.cover_bypass_masked, model.cover_ref_races);
    $display("model: forced writes %0d by timeout %0d merges %0d two-write decisions %0d stalls queue %0d hand %0d max write queue %0d",
             model.cover_forced_writes, model.cover_timeout_writes, model.cover_merges,
             model.cover_two_write_decisions, model.cover_stall_queue, model.cover_stall_hand,
             model.cover_max_pending);
    $display("model: held cycles %0d dropped targets %0d credit fails %0d restarts on the kept credit %0d",
             model.cover_held_cycles, model.cover_target_drops, model.cover_credit_fails,
             model.cover_kept_credit_restarts);
    $display("model: dead restarts %0d spare restarts %0d blocked issues %0d tag drops %0d max queue %0d",
             model.cover_restart_dead, model.cover_restart_spare, model.cover_restart_blocks_issue,
             model.cover_tag_drops, model.cover_max_queue);
    $display("model: queued with an alternate, targets equal %0d unequal %0d; newly allocated provider with equal %0d unequal %0d",
             model.cover_alternate_equal, model.cover_alternate_unequal, model.cover_new_alternate_equal,
             model.cover_new_alternate_unequal);
  endtask

  // A run may name several tests (+test=a,b). Each but the last ends here
  // with its checks and report, and the next one starts from the state it
  // leaves.
  task automatic finish_run();
    quiet();
    check_counters();
    check_err();
    report();
    if (model.model_errors != model_errors_seen) fail("the model found an inconsistency");
    model_errors_seen = model.model_errors;
    if (test_index + 1 < test_list.size()) begin
      $display("test %s done, %0d errors so far", test_name, errors);
      return;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // A check that leaves the run no way on, such as a hang, ends it at once.
  task automatic abort_run(string message);
    fail(message);
    report();
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // TRAFFIC SETTINGS
  task automatic default_traffic();
    taken_percent = 30;
    loop_percent = 4;
    coin_percent = 4;
    switch_percent = 0;
    scatter_percent = 0;
    junk_percent = 0;
    withdraw_percent = 0;
    resolve_min = 2;
    resolve_max = 10;
    send_min = 0;
    send_max = 3;
    present_min = 0;
    present_max = 3;
    update_gap_percent = 0;
    spurious_percent = 0;
    stale_percent = 0;
    update_burst = 1'b0;
    pair_restart = 1'b0;
  endtask

  task automatic new_program(int regions, int targets);
    blocks.delete();
    directed.delete();
    make_pool(regions, targets);
  endtask

  // TESTS
  task automatic test_workload();
    int first_cycle;
    int last_cycle;
    int unsigned first_counts [5];
    int unsigned last_counts [5];
    int lookups_seen = 0;
    int window;
    int write_slots;
    int model_writes;
    real rate;

    cycle_budget = 60000;
    default_traffic();
    new_program(48, 160);
    // Every taken branch here varies, so that mispredictions and restarts go
    // on through the measured window.
    taken_percent = 0;
    loop_percent = 10;
    coin_percent = 5;
    switch_percent = 25;
    scatter_percent = 5;
    resolve_max = 12;
    fetch_next = pool[0];
    resume();

    wait_until_cycle(SWEEP_CYCLES + 20000);
    check_counters();
    first_cycle = snapshot_cycle;
    first_counts = snapshot_counts;
    wait_until_cycle(SWEEP_CYCLES + 40000);
    check_counters();
    last_cycle = snapshot_cycle;
    last_counts = snapshot_counts;
    run_cycles(4);

    for (int c = first_cycle; c < last_cycle; c++) lookups_seen += started[c % RECORD];
    window = last_cycle - first_cycle;
    write_slots = int'(last_counts[2] - first_counts[2]);
    model_writes = int'(model.count_at(last_cycle, 2) - model.count_at(first_cycle, 2));
    if (write_slots > model_writes)
      fail($sformatf("WRITES counts %0d write slots in the window, the model %0d", write_slots, model_writes));
    if (lookups_seen != int'(last_counts[0] - first_counts[0]))
      fail($sformatf("%0d lookups seen at the ports, LOOKUPS counted %0d", lookups_seen,
                     last_counts[0] - first_counts[0]));
    rate = 100.0 * lookups_seen / (window - write_slots);
    $display("window: cycles %0d to %0d, %0d lookups, %0d write slots", first_cycle, last_cycle, lookups_seen,
             write_slots);
    $display("FIGURE lookup_rate_pct %0.2f", rate);
    $display("FIGURE latency_cycles %0d", max_latency);
    require("restarts", cover_restarts, 200);
    require("hits", cover_hits, 5000);
    require("region replacements absent, regions allocated", model.cover_region_allocs, 40);
    // metadata bits 90 and 91 in all their cases (checked by tests/btb_meta_tb.sv)
    require("alternates with an equal target", model.cover_alternate_equal, 100);
    require("alternates with another target", model.cover_alternate_unequal, 100);
    require("newly allocated providers with an alternate of equal target", model.cover_new_alternate_equal, 50);
    require("newly allocated providers with an alternate of another target", model.cover_new_alternate_unequal, 50);
    finish_run();
  endtask

  task automatic test_taken_chains();
    logic [47:0] chain [8];
    logic [47:0] loop_block;
    logic [47:0] detour;

    cycle_budget = 40000;
    default_traffic();
    new_program(8, 8);
    junk_percent = 40;
    withdraw_percent = 5;

    // a ring of taken blocks in eight regions
    for (int i = 0; i < 8; i++) chain[i] = pool[i];
    for (int i = 0; i < 8; i++) blocks[chain[i]] = taken_block(chain[(i + 1) % 8]);
    fetch_next = chain[0];
    resume();
    run_cycles(3000);

    // One ring branch turns to a detour while a lookup is offered in every
    // cycle. Its few writes stay below the drain threshold, so only the drain
    // timeout lets it learn the new target.
    quiet();
    junk_percent = 0;
    withdraw_percent = 0;
    redirect(chain[0]);
    resume();
    run_cycles(1000);
    detour = {pool_bases[5], 16'h1360, 2'b00};
    blocks[detour] = taken_block(chain[6]);
    blocks[chain[5]] = taken_block(detour);
    watch_addr = chain[5];
    watch_target = detour;
    watch_hits = 0;
    run_cycles(600);
    $display("detour: %0d hits and %0d other predictions of the changed branch", watch_hits, watch_misses);
    if (watch_hits == 0) fail("a branch never predicted its new target under continuous fetch");
    watch_addr = '1;
    blocks[chain[5]] = taken_block(chain[6]);
    junk_percent = 40;
    withdraw_percent = 5;

    // a one-block loop with many predictions in flight
    quiet();
    loop_block = {pool_bases[3], 16'h2468, 2'b00};
    blocks[loop_block] = taken_block(loop_block);
    redirect(loop_block);
    resolve_min = 20;
    resolve_max = 24;
    resume();
    run_cycles(2000);

    // prediction disabled, training goes on
    set_ctrl(2'b10);
    resolve_min = 2;
    resolve_max = 8;
    redirect(chain[0]);
    resume();
    run_cycles(1500);
    set_ctrl(2'b11);
    resume();
    run_cycles(1500);

    // a mixed program with chains inside
    quiet();
    taken_percent = 60;
    redirect(chain[4]);
    resume();
    run_cycles(3000);

    require("hits", cover_hits, 2000);
    require("cancelled fall-through lookups", cover_cancelled, 1000);
    require("write merges", model.cover_merges, 10);
    require("junk offers", cover_junk, 100);
    require("held target cycles", model.cover_held_cycles, 50);
    require("writes forced by the drain timeout", model.cover_timeout_writes, 3);
    finish_run();
  endtask

  function automatic logic [48:0] predicted(logic [15:0] pc, logic [29:0] path);
    logic [27:0] provider = model.provider_now(pc, path);
    if (!provider[27]) return '0;
    return {1'b1, model.region_base[provider[6:0]], provider[22:7], 2'b00};
  endfunction

  // Solve the hash for a valid entry of T1 to T4 under one history, and keep
  // the address if the other history predicts it differently. The two
  // addresses before it must miss under the current history, so that they
  // can lead up to it after a restart.
  function automatic bit telling_pc(logic [29:0] wanted, logic [29:0] other, output logic [15:0] pc);
    logic [33:0] word;
    logic [15:0] candidate;
    int          length;
    for (int t = 1; t < 5; t++)
      for (int w = 0; w < 2; w++)
        for (int index = 0; index < 256; index++) begin
          word = model.table_word[t][w][index];
          length = model.history_length(t);
          if (!word[33]) continue;
          for (int top = 0; top < 2; top++) begin
            candidate[15] = 1'(top);
            candidate[14:8] = word[32:26] ^ model.fold7(wanted, length);
            candidate[7:0] = 8'(index) ^ candidate[15:8] ^ model.fold8(wanted, length);
            if (predicted(candidate, wanted) != predicted(candidate, other)
                && !model.provider_now(candidate - 16'd16, model.history)[27]
                && !model.provider_now(candidate - 16'd8, model.history)[27]) begin
              pc = candidate;
              return 1'b1;
            end
          end
        end
    return 1'b0;
  endfunction

  task automatic test_restarts();
    int dead_tag;
    int told_apart = 0;

    cycle_budget = 60000;
    default_traffic();
    new_program(24, 64);
    taken_percent = 30;
    coin_percent = 20;
    loop_percent = 10;
    spurious_percent = 30;
    resolve_min = 1;
    resolve_max = 12;
    present_max = 6;
    send_max = 8;
    fetch_next = pool[0];
    resume();
    run_cycles(6000);

    // updates in bursts, each restart landing right after the first of a pair
    update_burst = 1'b1;
    pair_restart = 1'b1;
    spurious_percent = 0;
    run_cycles(4000);
    update_burst = 1'b0;
    pair_restart = 1'b0;

    // fast restarts that meet deliveries
    spurious_percent = 50;
    resolve_min = 1;
    resolve_max = 3;
    present_max = 1;
    run_cycles(4000);

    // A dead restart that names the entry a dropped delivery would have
    // taken repairs the history from what that entry held before, so the
    // dropped prediction must not have been written there. The restart
    // address is chosen so that the lookup two cycles after the restart hits
    // differently under the two histories.
    quiet();
    new_program(24, 64);
    taken_percent = 0;
    coin_percent = 10;
    switch_percent = 40;
    scatter_percent = 20;
    spurious_percent = 0;
    redirect(pool[9]);
    resume();
    run_cycles(3000);
    for (int attempt = 0; attempt < 20 && told_apart < 3; attempt++) begin
      int written;
      int waited = 0;
      logic [29:0] kept;
      logic [15:0] pc;
      logic [47:0] start;
      dropped_known = 1'b0;
      while ((!dropped_known || dropped_tag == dropped_named + 5'd1) && waited < 2000) begin
        dropped_known = 1'b0;
        waited++;
        @(posedge clk);
      end
      if (waited == 2000) continue;
      quiet();
      written = int'((model.tail - dropped_named - 5'd1) & 5'h1f);
      kept = model.meta_word[dropped_tag][45:16];
      if (int'((dropped_tag - dropped_named - 5'd1) & 5'h1f) < written || model.restart_live(dropped_tag)
          || kept == dropped_checkpoint
          || !(telling_pc(kept, dropped_checkpoint, pc) || telling_pc(dropped_checkpoint, kept, pc))) begin
        resume();
        run_cycles(200);
        continue;
      end
      dead_tag = int'(dropped_tag);
      start = {pool_bases[attempt % pool_bases.size()], pc - 16'd16, 2'b00};
      blocks[start] = fall_block();
      blocks[start + 48'd32] = fall_block();
      begin
        restart_t restart = '0;
        restart.tag = dropped_tag;
        restart.taken = 1'b0;
        restart.addr = start;
        restart.present_at = model.cycle;
        restart_queue.push_back(restart);
        waiting_restart = 1'b1;
      end
      resume();
      while (restart_queue.size() > 0) @(posedge clk);
      run_cycles(6);
      quiet();
      check_err();
      if (!model.err[1]) fail($sformatf("ERR.RESTART not set by a restart of dead entry %0d", dead_tag));
      clear_err(3'b111);
      told_apart++;
      resume();
      run_cycles(1000);
    end

    // a restart that names an entry outside the queue
    quiet();
    dead_tag = int'(model.tail) + 7;
    begin
      restart_t restart = '0;
      restart.tag = 5'(dead_tag);
      restart.taken = 1'b1;
      restart.addr = pool[5];
      restart.present_at = model.cycle;
      restart_queue.push_back(restart);
      waiting_restart = 1'b1;
    end
    while (restart_queue.size() > 0) @(posedge clk);
    quiet();
    check_err();
    if (!model.err[1]) fail("ERR.RESTART not set by a restart of a dead entry");
    clear_err(3'b111);
    resume();
    run_cycles(500);

    require("restarts", cover_restarts, 300);
    require("restarts in a delivery cycle", cover_restart_in_delivery, 20);
    require("back-to-back restarts", cover_restart_back_to_back, 5);
    require("updates before their restart", cover_update_before_restart, 20);
    require("updates after their restart", cover_update_after_restart, 20);
    require("restarts after an update pair", cover_restart_after_update_pair, 5);
    require("restarts into the spare entry", model.cover_restart_spare, 5);
    require("issues blocked by a restart", model.cover_restart_blocks_issue, 5);
    require("dead restarts", model.cover_restart_dead, 1);
    require("dead restarts followed by a lookup that tells the histories apart", told_apart, 3);
    finish_run();
  endtask

  task automatic test_queue_full();
    logic [47:0] ring [3];
    logic [47:0] stream;
    int          restarts_before;
    int          drops_before;

    cycle_budget = 40000;
    default_traffic();
    new_program(4, 8);
    ring[0] = {pool_bases[0], 16'h0400, 2'b00};
    ring[1] = {pool_bases[1], 16'h0410, 2'b00};
    ring[2] = {pool_bases[2], 16'h0420, 2'b00};
    for (int i = 0; i < 3; i++) blocks[ring[i]] = taken_block(ring[(i + 1) % 3]);
    fetch_next = ring[0];
    resume();
    run_cycles(1500);

    // stall the branch unit under a taken loop until the queue is full
    for (int round = 0; round < 4; round++) begin
      resolve_stall = 1'b1;
      withdraw_percent = round * 10;
      run_cycles(300);
      if (outstanding_count != 30) fail($sformatf("queue holds %0d predictions, 30 expected", outstanding_count));
      resolve_stall = 1'b0;
      withdraw_percent = 0;
      run_cycles(400);
    end

    // a stream of misses fills the queue, then its oldest entry restarts
    quiet();
    stream = {pool_bases[3], 16'h4000, 2'b00};
    for (int round = 0; round < 6; round++) begin
      redirect(stream + 48'(round * 4096));
      resolve_stall = 1'b1;
      resume();
      run_cycles(200);
      directed.delete();
      for (int i = 0; i < round; i++) directed.push_back(fall_block());
      directed.push_back(taken_block({pool_bases[round % 3], 16'(16'h0800 + round * 16), 2'b00}));
      present_min = 0;
      present_max = 0;
      send_min = 4;
      send_max = 4 + round;
      resolve_stall = 1'b0;
      run_cycles(100);
      quiet();
    end
    present_max = 3;
    send_min = 0;
    send_max = 3;

    // A ring branch turns to a detour. Its update goes at once and its restart
    // comes 150 cycles later, by which time wrong-path hits have filled the
    // queue and a target lookup is held for a credit.
    for (int round = 0; round < 3; round++) begin
      logic [47:0] detour = {pool_bases[round % 3], 16'(16'h6000 + round * 64), 2'b00};
      int present;
      quiet();
      redirect(ring[0]);
      resume();
      run_cycles(200);
      blocks[detour] = taken_block(ring[2]);
      blocks[ring[1]] = taken_block(detour);
      send_min = 0;
      send_max = 0;
      present_min = 150;
      present_max = 150;
      while (restart_queue.size() == 0) @(posedge clk);
      blocks[ring[1]] = taken_block(ring[2]);
      send_max = 3;
      present_min = 0;
      present_max = 3;
      present = restart_queue[0].present_at;
      drops_before = model.cover_target_drops;
      restarts_before = cover_restarts;
      wait_until_cycle(present - 4);
      if (outstanding_count != 30) fail($sformatf("%0d predictions outstanding before the restart, 30 expected",
                                                  outstanding_count));
      if (!model.target_pending) fail("no target lookup held before the restart");
      wait_until_cycle(present + 12);
      if (cover_restarts == restarts_before) begin
        fail("a restart behind a held target and a full queue was not accepted");
        $finish;
      end
      if (model.cover_target_drops == drops_before) fail("the held target was not dropped for the restart");
      run_cycles(300);
    end

    // A restart of the youngest of 30 outstanding takes the last credit. The
    // restart lookup is then mispredicted too, and its restart must wait for
    // the updates of older predictions.
    quiet();
    stream = {pool_bases[3], 16'hA000, 2'b00};
    redirect(stream);
    resolve_stall = 1'b1;
    resume();
    run_cycles(150);
    if (outstanding_count != 30) fail($sformatf("stream left %0d predictions outstanding, 30 expected", outstanding_count));
    directed.delete();
    for (int i = 0; i < 29; i++) directed.push_back(fall_block());
    directed.push_back(taken_block({pool_bases[0], 16'hB000, 2'b00}));
    directed.push_back(taken_block({pool_bases[1], 16'hB040, 2'b00}));
    resolve_min = 2;
    resolve_max = 2;
    send_min = 40;
    send_max = 40;
    present_max = 0;
    restarts_before = cover_restarts;
    resolve_stall = 1'b0;
    while (cover_restarts == restarts_before) @(posedge clk);
    if (last_restart_wait > 2) fail($sformatf("restart at 30 outstanding waited %0d cycles", last_restart_wait));
    run_cycles(4);
    if (outstanding_count != 31)
      fail($sformatf("%0d predictions outstanding after the restart lookup, 31 expected", outstanding_count));
    while (cover_restarts == restarts_before + 1) @(posedge clk);
    if (last_restart_wait <= 2 || last_update_cycle < restart_accept_cycle - last_restart_wait)
      fail($sformatf("restart at 31 outstanding accepted after %0d cycles, before any update", last_restart_wait));
    resolve_max = 10;
    send_min = 0;
    send_max = 3;
    present_max = 3;
    run_cycles(200);

    // normal traffic after the queue was full
    taken_percent = 40;
    redirect(ring[0]);
    resume();
    run_cycles(2000);

    require("maximum outstanding", cover_max_outstanding, 31);
    require("held target cycles", model.cover_held_cycles, 100);
    require("held targets dropped for a restart", model.cover_target_drops, 3);
    require("credit failures", model.cover_credit_fails, 100);
    require("restarts on the kept credit", model.cover_kept_credit_restarts, 8);
    require("restarts that waited for a credit", cover_restart_waited, 1);
    finish_run();
  endtask

  task automatic test_write_pressure();
    cycle_budget = 50000;
    default_traffic();
    new_program(48, 64);
    taken_percent = 0;
    switch_percent = 40;
    scatter_percent = 30;
    loop_percent = 5;
    coin_percent = 5;
    fetch_next = pool[0];

    // train with idle slots, then keep lookups coming every cycle
    for (int round = 0; round < 4; round++) begin
      withdraw_percent = 15;
      resolve_min = 2;
      resolve_max = 8;
      resume();
      run_cycles(2000);
      withdraw_percent = 0;
      resolve_min = 4;
      resolve_max = 8;
      update_burst = 1'b1;
      burst_size = 8;
      for (int i = 0; i < 10; i++) begin
        run_cycles(200);
        check_levels();
      end
      update_burst = 1'b0;
    end
    burst_size = 3;
    quiet();
    check_levels();
    require("two-write decisions", model.cover_two_write_decisions, 200);
    require("forced writes", model.cover_forced_writes, 200);
    require("write queue depth of 10", model.cover_max_pending, 10);
    require("decisions stalled by a full write queue", model.cover_stall_queue, 1);
    finish_run();
  endtask

  function automatic block_t walk_block(logic [15:0] offset, int hold);
    block_t block = '0;
    block.kind = KIND_WALK;
    block.target = {30'd0, offset, 2'b00};
    block.trip = hold;
    return block;
  endfunction

  // Run a walking branch until it has been resolved "count" times. Its
  // targets all share one offset, so one T0 entry sends each of them back.
  task automatic walk(logic [47:0] branch, logic [15:0] offset, int count);
    int limit = model.cycle + 200 * count + 2000;
    for (int r = 0; r < 128; r++) blocks[{walk_bases[r], offset, 2'b00}] = taken_block(branch);
    redirect(branch);
    resume();
    while (blocks[branch].count < count && model.cycle < limit) @(posedge clk);
    if (blocks[branch].count < count)
      fail($sformatf("branch %0h resolved %0d times, %0d wanted", branch, blocks[branch].count, count));
    quiet();
  endtask

  // Every way delivers every region pointer. One branch per way climbs into
  // it through mispredictions, then walks its target through all regions
  // with allocation off, so that each update only repoints that way's entry.
  // Targets and branches have address bits 5:2 in {0, 5, A, F}, so every
  // history push is zero and the indices of T1 to T4 are fixed. Restarts
  // come late, so that the branch is looked up again only after the writes
  // of its last update have drained.
  task automatic pointer_walk();
    logic [29:0] fresh [128];
    logic [15:0] branch_pc;
    logic [15:0] offset;
    logic [47:0] branch;
    int          missing = 0;

    taken_percent = 0;
    loop_percent = 0;
    coin_percent = 0;
    withdraw_percent = 30;
    resolve_min = 2;
    resolve_max = 6;
    send_max = 0;
    present_min = 24;
    present_max = 28;

    // fill the region table in order with 128 new bases
    for (int r = 0; r < 128; r++) fresh[r] = {random32()[29:8], 8'(r)};
    walk_bases = fresh;
    branch = {fresh[0], 16'h1000, 2'b00};
    blocks[branch] = walk_block(16'h1105, 1 << 30);
    walk(branch, 16'h1105, 130);
    for (int r = 0; r < 128; r++) begin
      if (!model.region_valid[r]) fail($sformatf("region %0d not allocated by the fill", r));
      walk_bases[r] = model.region_base[r];
    end

    // climb to table t, then walk; way 1 finds way 0 useful by then
    for (int t = 0; t < 5; t++)
      for (int w = 0; w < 2; w++) begin
        logic [27:0] provider;
        logic [7:0]  low = {4'(2 + 2 * t + (t == 0 ? 0 : w)), 4'h0};
        logic [7:0]  high = t == 0 ? 8'(8'h31 + w) : 8'(8'h40 + t) ^ (w == 1 ? 8'h10 : 8'h00);
        branch_pc = {high, low};
        offset = {8'h70, 4'(2 + 2 * t + w), 4'h5};
        branch = {walk_bases[17 * (2 * t + w) % 128], branch_pc, 2'b00};
        set_ctrl(2'b11);
        blocks[branch] = walk_block(offset, t);
        walk(branch, offset, t + 4);
        provider = model.provider_now(branch_pc, model.history);
        if (provider[27:24] != {1'b1, 3'(t)} || provider[23] != 1'(w))
          fail($sformatf("branch %0h provided by table %0d way %0d, table %0d way %0d wanted", branch,
                         provider[26:24], provider[23], t, w));
        set_ctrl(2'b01);
        blocks[branch].trip = 1 << 30;
        walk(branch, offset, t + 4 + 136);
      end
    set_ctrl(2'b11);

    for (int way = 0; way < 10; way++) begin
      $display("pointer walk: table %0d way %0d delivered %0d of 128 pointers", way / 2, way % 2,
               model.pointers_seen(way));
      missing += 128 - model.pointers_seen(way);
    end
    if (missing != 0) fail($sformatf("%0d pairs of way and pointer never delivered", missing));
    default_traffic();
  endtask

  task automatic test_regions();
    cycle_budget = 150000;
    default_traffic();
    pointer_walk();
    new_program(300, 300);
    taken_percent = 0;
    scatter_percent = 60;
    fetch_next = pool[0];
    resume();
    run_cycles(12000);

    quiet();
    for (int r = 0; r < 128; r += 9) check_region_entry(r);
    check_region_entry(127);
    for (int i = 0; i < 12; i++) check_table_entry(random_range(0, 4), random_range(0, 1), random_range(0, 255));
    check_table_entry(5, 0, 17);
    check_table_entry(7, 1, 255);

    // two updates into one new region, and an update into a region replaced the cycle before
    for (int round = 0; round < 6; round++) begin
      logic [29:0] fresh = random32()[29:0] | 30'h1;
      logic [29:0] replaced = model.region_base[model.hand];
      logic [47:0] first_target = {fresh, random32()[15:0], 2'b00};
      logic [47:0] second_target = round % 2 == 0 ? {fresh, random32()[15:0], 2'b00}
                                                  : {replaced, random32()[15:0], 2'b00};
      logic [47:0] start = {fresh ^ 30'h155, 16'h1000, 2'b00};
      directed.delete();
      blocks.delete();
      directed.push_back(taken_block(first_target));
      directed.push_back(taken_block(second_target));
      directed.push_back(fall_block());
      update_burst = 1'b1;
      redirect(start);
      burst_size = 2;
      resume();
      run_cycles(60);
      update_burst = 1'b0;
      quiet();
      check_region_entry(model.hand == 0 ? 127 : model.hand - 1);
      check_region_entry(model.hand < 2 ? model.hand + 126 : model.hand - 2);
    end
    burst_size = 3;

    // allocation disabled
    set_ctrl(2'b01);
    redirect(pool[7]);
    resume();
    run_cycles(3000);
    set_ctrl(2'b11);
    resume();
    run_cycles(4000);
    quiet();
    for (int r = 0; r < 128; r += 13) check_region_entry(r);

    require("region replacements", model.cover_region_replacements, 100);
    require("bypass of a new region", model.cover_bypass_same, 3);
    require("bypass of a replaced region", model.cover_bypass_masked, 3);
    require("hand stalls", model.cover_stall_hand, 1);
    finish_run();
  endtask

  // Every target and restart address has bits 5:2 clear, so the history
  // stays zero and each branch hashes to fixed sets. The eight switching
  // branches share one set of T1 to T4, so its ways all turn useful and only
  // ageing lets allocation into them go on.
  task automatic test_phase_change();
    logic [29:0] base;
    logic [47:0] branch [8];
    logic [47:0] side [8][2];
    logic [7:0]  common_set = 8'h60;
    int          draws;
    int          upper;
    int          allocations;

    cycle_budget = 50000;
    default_traffic();

    // fill region pointers 0 to 19 first, so that the targets below get pointers from 20 up
    new_program(40, 20);
    taken_percent = 0;
    scatter_percent = 60;
    fetch_next = pool[0];
    resume();
    run_cycles(1500);
    quiet();
    blocks.delete();
    scatter_percent = 0;

    base = pool_bases[0];
    withdraw_percent = 10;
    for (int i = 0; i < 8; i++) begin
      logic [7:0] high = 8'(i << 4);
      branch[i] = {base, high, common_set ^ high, 2'b00};
    end
    for (int i = 0; i < 8; i++) begin
      block_t block = '0;
      side[i][0] = {pool_bases[20 + i % 6], random32()[15:4], 4'h0, 2'b00};
      side[i][1] = {pool_bases[26 + i % 6], random32()[15:4], 4'h0, 2'b00};
      block.kind = KIND_SWITCH;
      block.target = side[i][0];
      block.other = side[i][1];
      blocks[branch[i]] = block;
      blocks[side[i][0]] = taken_block(branch[(i + 1) % 8]);
      blocks[side[i][1]] = taken_block(branch[(i + 1) % 8]);
    end
    redirect(branch[0]);
    resume();
    run_cycles(10000);
    quiet();
    for (int t = 1; t < 5; t++)
      for (int w = 0; w < 2; w++) check_table_entry(t, w, int'(common_set));

    // new targets for every switching branch
    draws = model.cover_aging_draws;
    upper = model.cover_aging_into_upper;
    allocations = model.cover_table_alloc[1] + model.cover_table_alloc[2] + model.cover_table_alloc[3]
                + model.cover_table_alloc[4];
    for (int i = 0; i < 8; i++) begin
      block_t block = blocks[branch[i]];
      block.target = {pool_bases[20 + (i + 3) % 6], random32()[15:4], 4'h0, 2'b00};
      block.other = {pool_bases[26 + (i + 2) % 6], random32()[15:4], 4'h0, 2'b00};
      blocks[branch[i]] = block;
      blocks[block.target] = taken_block(branch[(i + 1) % 8]);
      blocks[block.other] = taken_block(branch[(i + 1) % 8]);
    end
    redirect(branch[0]);
    resume();
    run_cycles(10000);
    quiet();
    for (int t = 1; t < 5; t++)
      for (int w = 0; w < 2; w++) check_table_entry(t, w, int'(common_set));
    allocations = model.cover_table_alloc[1] + model.cover_table_alloc[2] + model.cover_table_alloc[3]
                + model.cover_table_alloc[4] - allocations;
    $display("phase change: ageing draws %0d, overwrites into T1 to T4 %0d, allocations into T1 to T4 %0d",
             model.cover_aging_draws - draws, model.cover_aging_into_upper - upper, allocations);
    require("ageing draws before the change", draws, 20);
    require("ageing overwrites into T1 to T4 after the change", model.cover_aging_into_upper - upper, 3);
    require("allocations into T1 to T4 after the change", allocations, 40);
    finish_run();
  endtask

  task automatic test_core_reset();
    apb_result_t result;
    logic [4:0] stale_tag;

    cycle_budget = 40000;
    default_traffic();
    new_program(40, 120);
    fetch_next = pool[0];
    resume();
    run_cycles(3000);

    for (int round = 0; round < 3; round++) begin
      // rst_n falls mid-cycle with both handshakes offered
      forever begin
        @(negedge clk);
        #0.1;
        if (lkp_ready && upd_ready && lkp_valid && upd_valid) break;
      end
      stale_tag = update_queue[0].tag;
      rst_n = 1'b0;
      #0.05;
      if (lkp_ready !== 1'b0 || upd_ready !== 1'b0 || pred_valid !== 1'b0)
        fail("lkp_ready, upd_ready or pred_valid did not fall at once with rst_n");
      forget_core();
      update_queue.delete();

      // accesses while the core is in reset
      repeat (3) @(posedge pclk);
      expect_apb_register(REG_STATUS, 32'h1);
      expect_refused(1'b0, REG_LEVELS);
      expect_refused(1'b1, REG_SNAPSHOT);
      expect_refused(1'b0, REG_ARRAY_DATA0);
      @(negedge clk);
      #0.3 rst_n = 1'b1;

      // status and refusals during the sweep
      wait_until_cycle(100);
      expect_apb_register(REG_STATUS, 32'h0);
      expect_refused(1'b0, REG_CYCLES);
      expect_refused(1'b1, REG_ERR);

      // a lookup and a stale update offered in the first ready cycle
      send_stale_update(stale_tag, 1'b1, pool[1], 0);
      fetch_next = pool[round + 2];
      wait_until_cycle(SWEEP_CYCLES + 2);
      if (cover_first_ready_lookup != round + 1) fail("no lookup accepted in the first ready cycle");
      if (cover_first_ready_update != round + 1) fail("no update accepted in the first ready cycle");
      if (!model.err[0]) fail("ERR.UPDATE_TAG not set by a stale update after reset");
      repeat (5) @(posedge pclk);
      expect_apb_register(REG_STATUS, 32'h2);
      check_err();
      run_cycles(1500);
    end

    // an access waiting on the core when the core enters reset
    fork
      apb_read(REG_LEVELS, result);
      begin
        @(posedge apb_psel);
        #0.2 rst_n = 1'b0;
        forget_core();
        update_queue.delete();
      end
    join
    if (!result.slverr) fail("an access waiting when the core entered reset did not fail");
    repeat (4) @(posedge clk);
    #0.3 rst_n = 1'b1;
    wait_ready();
    check_counters();
    run_cycles(1000);

    // the shortest reset: one rising edge with rst_n low
    @(posedge clk);
    #0.3 rst_n = 1'b0;
    forget_core();
    update_queue.delete();
    @(posedge clk);
    #0.3 rst_n = 1'b1;
    wait_ready();
    check_counters();
    run_cycles(1500);
    finish_run();
  endtask

  task automatic test_apb_reset();
    apb_result_t result;

    cycle_budget = 30000;
    default_traffic();
    new_program(40, 120);
    fetch_next = pool[0];
    resume();
    run_cycles(1000);

    // presetn falls in the access cycle of a control read
    fork
      apb_read(REG_CTRL, result);
      begin
        @(posedge apb_penable);
        #3.0;
        if (apb_pready !== 1'b1) fail("CTRL read not ready in its first access cycle");
        presetn = 1'b0;
        #0.05;
        if (apb_pready !== 1'b0) fail("apb_pready did not fall at once with presetn");
      end
    join
    if (!result.aborted) fail("the access cut by presetn completed");
    repeat (3) @(posedge pclk);
    #2.0 presetn = 1'b1;

    // first access in the first cycle out of reset, two edges after release
    @(posedge pclk);
    @(posedge pclk);
    #1 apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = REG_CTRL;
    @(posedge pclk);
    #1 apb_penable = 1'b1;
    @(apb_strobe);
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h3)
      fail($sformatf("first access after presetn: ready %b error %b data %08h", apb_pready, apb_pslverr, apb_prdata));
    @(posedge pclk);
    #1 apb_psel = 1'b0;
    apb_penable = 1'b0;

    // apb_pready stays low until the second edge after presetn rises, even
    // with an access phase held on the bus
    @(posedge pclk);
    #1 apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = REG_CTRL;
    apb_penable = 1'b1;
    #1.0 presetn = 1'b0;
    repeat (2) @(posedge pclk);
    #2.0 presetn = 1'b1;
    for (int edges = 0; edges < 2; edges++) begin
      @(apb_strobe);
      if (apb_pready !== 1'b0) fail($sformatf("apb_pready high %0d edges after presetn rose", edges));
      @(posedge pclk);
    end
    #1 apb_psel = 1'b0;
    apb_penable = 1'b0;
    check_levels();
    run_cycles(500);

    // A CTRL read set up in the last cycle held in reset. The edge that ends
    // that cycle still resets the slave, so the access is first seen in the
    // cycle after and completes one cycle later than a normal read.
    #1.3 presetn = 1'b0;
    repeat (2) @(posedge pclk);
    #2.0 presetn = 1'b1;
    @(posedge pclk);
    #1 apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = REG_CTRL;
    @(posedge pclk);
    #1 apb_penable = 1'b1;
    begin
      int waits = 0;
      forever begin
        @(apb_strobe);
        if (apb_pready === 1'b1 || waits == 4) break;
        waits++;
        @(posedge pclk);
      end
      if (waits != 1 || apb_pready !== 1'b1 || apb_prdata !== 32'h3 || apb_pslverr !== 1'b0)
        fail($sformatf("CTRL read set up in reset: %0d wait cycles, ready %b data %08h error %b, 1 wait and 3 expected",
                       waits, apb_pready, apb_prdata, apb_pslverr));
    end
    @(posedge pclk);
    #1 apb_psel = 1'b0;
    apb_penable = 1'b0;
    expect_apb_register(REG_CTRL, 32'h3);
    run_cycles(200);

    // STATUS reads 0x1 in the first two cycles out of reset
    #1.3 presetn = 1'b0;
    repeat (2) @(posedge pclk);
    #2.0 presetn = 1'b1;
    @(posedge pclk);
    @(posedge pclk);
    #1 apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = REG_STATUS;
    @(posedge pclk);
    #1 apb_penable = 1'b1;
    @(apb_strobe);
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h1)
      fail($sformatf("STATUS after presetn: ready %b error %b data %08h", apb_pready, apb_pslverr, apb_prdata));
    @(posedge pclk);
    #1 apb_psel = 1'b0;
    apb_penable = 1'b0;
    expect_apb_register(REG_STATUS, 32'h2);
    run_cycles(200);

    // presetn while a core access is in flight, then a core access first
    fork
      apb_read(REG_LEVELS, result);
      begin
        @(posedge apb_penable);
        #1.0 presetn = 1'b0;
      end
    join
    repeat (2) @(posedge pclk);
    #4.0 presetn = 1'b1;
    @(posedge pclk);
    check_err();
    check_levels();
    check_counters();
    run_cycles(500);

    // CTRL returns to its reset value
    set_ctrl(2'b01);
    expect_apb_register(REG_CTRL, 32'h1);
    #1.7 presetn = 1'b0;
    repeat (2) @(posedge pclk);
    #2.2 presetn = 1'b1;
    repeat (2) @(posedge pclk);
    expect_apb_register(REG_CTRL, 32'h3);
    repeat (20) @(posedge clk);
    model.alloc_en = 1'b1;
    expect_apb_register(REG_STATUS, 32'h2);
    resume();
    run_cycles(2000);
    finish_run();
  endtask

  task automatic test_stale_tag();
    cycle_budget = 30000;
    default_traffic();
    new_program(32, 96);
    fetch_next = pool[0];

    // an update with nothing outstanding
    send_stale_update(5'd9, 1'b1, pool[2], model.cycle);
    run_cycles(20);
    quiet();
    check_err();
    if (!model.err[0]) fail("ERR.UPDATE_TAG not set by an update with nothing outstanding");
    clear_err(3'b001);

    stale_percent = 3;
    resume();
    run_cycles(6000);
    quiet();
    check_err();
    clear_err(3'b001);
    stale_percent = 0;
    resume();
    run_cycles(2000);
    quiet();
    check_err();
    if (model.err[0]) fail("ERR.UPDATE_TAG set with no stale update");

    // a pre-reset update after a core reset
    resume();
    run_cycles(500);
    begin
      logic [4:0] tag = pred_qtag;
      core_reset_pulse(3);
      send_stale_update(tag, 1'b0, '0, 0);
    end
    wait_until_cycle(SWEEP_CYCLES + 20);
    if (!model.err[0]) fail("ERR.UPDATE_TAG not set by a pre-reset update");
    run_cycles(2000);
    require("stale updates", cover_stale, 10);
    require("tag drops", model.cover_tag_drops, 10);
    finish_run();
  endtask

  task automatic test_apb_regs();
    apb_result_t result;
    logic [11:0] unlisted [6] = '{12'h02C, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
    logic [11:0] read_only [9] = '{REG_LEVELS, REG_CYCLES, REG_LOOKUPS, REG_HITS, REG_WRITES, REG_RESTARTS,
                                   REG_UPDATES, REG_ARRAY_DATA0, REG_ARRAY_DATA1};
    logic [11:0] counter_addr [5] = '{REG_LOOKUPS, REG_HITS, REG_WRITES, REG_RESTARTS, REG_UPDATES};

    cycle_budget = 30000;
    default_traffic();
    new_program(40, 120);

    // registers after initialization
    wait_until_cycle(SWEEP_CYCLES + 4);
    repeat (4) @(posedge pclk);
    expect_apb_register(REG_STATUS, 32'h2);
    expect_apb_register(REG_CTRL, 32'h3);
    check_err();
    check_levels();
    check_counters();

    // APB-domain registers and unlisted addresses
    expect_apb_write(REG_CTRL, 32'hFFFF_FFFF);
    expect_apb_register(REG_CTRL, 32'h3);
    expect_apb_write(REG_CTRL, 32'h0000_0004);
    expect_apb_register(REG_CTRL, 32'h0);
    repeat (20) @(posedge clk);
    model.predict_en = 1'b0;
    model.alloc_en = 1'b0;
    set_ctrl(2'b11);
    expect_apb_register(REG_CTRL, 32'h3);
    foreach (unlisted[i]) begin
      expect_refused(1'b0, unlisted[i]);
      expect_refused(1'b1, unlisted[i]);
    end

    // traffic, then counters, levels and array reads
    fetch_next = pool[0];
    resume();
    run_cycles(4000);
    check_levels();
    check_counters();
    quiet();
    check_levels();
    check_counters();
    for (int t = 0; t < 8; t++)
      for (int w = 0; w < 2; w++) check_table_entry(t, w, random_range(0, 255));
    for (int i = 0; i < 10; i++) check_region_entry(random_range(0, 127));
    core_write(REG_ARRAY_SEL, 32'hFFFF_FFFF, result);
    core_read(REG_ARRAY_SEL, result);
    if (result.rdata !== 32'h0000_1FFF) fail($sformatf("ARRAY_SEL reads %08h after all ones", result.rdata));
    core_read(REG_ARRAY_DATA0, result);
    if (result.rdata !== model.region_word(127)) fail("region read through an all-ones select");

    // writes to read-only registers change nothing, and SNAPSHOT reads as zero
    foreach (read_only[i]) core_write(read_only[i], 32'hFFFF_FFFF, result);
    core_read(REG_ARRAY_DATA0, result);
    if (result.rdata !== model.region_word(127)) fail("ARRAY_DATA0 changed by a write");
    core_read(REG_CYCLES, result);
    if (result.rdata !== 32'(snapshot_cycle)) fail("CYCLES changed by a write");
    foreach (counter_addr[k]) begin
      core_read(counter_addr[k], result);
      if (result.rdata !== model.count_at(snapshot_cycle, k))
        fail($sformatf("counter at %03h changed by a write", counter_addr[k]));
    end
    core_read(REG_SNAPSHOT, result);
    if (result.rdata !== 32'd0) fail($sformatf("SNAPSHOT reads %08h", result.rdata));
    expect_apb_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_apb_register(REG_STATUS, 32'h2);
    check_levels();
    resume();
    run_cycles(3000);
    check_counters();
    check_counters();

    // array reads under a lookup in every slot
    quiet();
    taken_percent = 0;
    loop_percent = 10;
    coin_percent = 5;
    switch_percent = 25;
    scatter_percent = 5;
    redirect(pool[3]);
    resume();
    run_cycles(3000);
    for (int i = 0; i < 12; i++) begin
      if (i % 3 == 2) check_forced_read({1'b1, 5'd0, 7'(random_range(0, 127))});
      else check_forced_read({1'b0, 3'(random_range(0, 5)), 1'(random_range(0, 1)), 8'(random_range(0, 255))});
      run_cycles(random_range(10, 200));
    end
    require("forced array reads", model.cover_forced_array_reads, 12);
    finish_run();
  endtask

  task automatic test_random(int seed);
    cycle_budget = 60000;
    default_traffic();
    new_program(random_range(8, 200), random_range(16, 400));
    taken_percent = random_range(10, 60);
    loop_percent = random_range(0, 10);
    coin_percent = random_range(0, 15);
    switch_percent = random_range(0, 20);
    fetch_next = pool[0];
    resume();
    for (int phase = 0; phase < 12; phase++) begin
      junk_percent = chance(50) ? random_range(0, 60) : 0;
      withdraw_percent = chance(30) ? random_range(0, 20) : 0;
      resolve_min = random_range(1, 8);
      resolve_max = resolve_min + random_range(0, 10);
      send_max = random_range(0, 5);
      present_max = random_range(0, 6);
      update_gap_percent = chance(30) ? random_range(0, 20) : 0;
      spurious_percent = chance(30) ? random_range(0, 40) : 0;
      stale_percent = chance(20) ? random_range(0, 3) : 0;
      update_burst = chance(20);
      pair_restart = chance(20);
      run_cycles(random_range(200, 2500));
      case (random_range(0, 5))
        0: check_levels();
        1: check_counters();
        2: begin
          quiet();
          check_region_entry(random_range(0, 127));
          check_table_entry(random_range(0, 7), random_range(0, 1), random_range(0, 255));
          resume();
        end
        3: begin
          set_ctrl({chance(80) ? 1'b1 : 1'b0, chance(80) ? 1'b1 : 1'b0});
          resume();
        end
        4: begin
          quiet();
          check_err();
          clear_err(3'b111);
          resume();
        end
        default: check_err();
      endcase
    end
    set_ctrl(2'b11);
    finish_run();
  endtask

  // An update that the branch unit sends for a tag it should have dropped
  task automatic send_stale_update(logic [4:0] tag, bit taken, logic [47:0] target, int send_at);
    update_t update = '0;
    update.tag = tag;
    update.taken = taken;
    update.target = target;
    update.stale = 1'b1;
    update.send_at = send_at;
    update_queue.push_back(update);
  endtask

  // DIRECTED RESTARTS
  // The branch unit is driven by hand here: each update is the true outcome
  // of the oldest unresolved prediction, offered in a chosen cycle, and each
  // restart is presented in a chosen cycle and held until it is accepted.
  localparam int RESTART_BOUND = 40;
  localparam int WHEN_BEFORE   = -1;   // accepted and issued before the restart is presented
  localparam int WHEN_WITH     = -2;   // offered in the cycle in which the restart is first presented
  localparam int WHEN_NEVER    = -3;   // dropped by a later restart
  localparam int SECOND_NONE   = 0;
  localparam int SECOND_MISSED = 1;    // the restart lookup is mispredicted too
  localparam int SECOND_OLDER  = 2;    // then a restart of an older outstanding prediction
  localparam int SECOND_SAME   = 3;    // then the same entry again, as the one updated last

  int credit_cases;

  // Returns just after the edge that starts cycle "target", once the model
  // has stepped through the cycle before and the monitor has seen it.
  task automatic settle_until(int target);
    do begin
      @(posedge clk);
      #0.05;
    end while (model.cycle < target);
  endtask

  // A core with empty tables, queue and history, from a reset in a quiet moment
  task automatic clean_core();
    quiet();
    core_reset_pulse(3);
    wait_ready();
  endtask

  task automatic update_oldest(int delay);
    prediction_t prediction;
    update_t     update = '0;
    bit          taken;
    logic [47:0] target;
    if (unresolved.size() == 0) begin
      fail("the branch unit has no prediction left to update");
      return;
    end
    prediction = unresolved.pop_front();
    resolve_block(prediction.addr, taken, target);
    update.tag = prediction.tag;
    update.taken = taken;
    update.target = taken ? target : random_addr();
    update.send_at = model.cycle + delay;
    update_queue.push_back(update);
  endtask

  function automatic bit unresolved_at(logic [47:0] addr);
    foreach (unresolved[i]) if (unresolved[i].addr == addr) return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_updates_issued(string what);
    int limit = model.cycle + RESTART_BOUND;
    while (update_queue.size() > 0 || model.buffer_count > 0) begin
      if (model.cycle > limit)
        abort_run($sformatf("%s: updates not issued within %0d cycles", what, RESTART_BOUND));
      @(posedge clk);
      #0.05;
    end
  endtask

  task automatic present_restart(logic [4:0] tag, bit taken, logic [47:0] addr, int at);
    restart_t restart = '0;
    restart.tag = tag;
    restart.taken = taken;
    restart.addr = addr;
    restart.present_at = at;
    restart_queue.push_back(restart);
    waiting_restart = 1'b1;
  endtask

  // The oldest queued restart must be accepted within RESTART_BOUND cycles of
  // "from". Where the credit rule lets it wait for updates of older predictions,
  // each update accepted in the meantime starts the bound again.
  task automatic await_restart(string what, int from, bit may_wait, output int accepted);
    int          restarts_seen = cover_restarts;
    int          updates = updates_accepted;
    int          deadline = from + RESTART_BOUND;
    logic [4:0]  tag = restart_queue[0].tag;
    while (cover_restarts == restarts_seen) begin
      if (may_wait && updates_accepted != updates) begin
        updates = updates_accepted;
        deadline = model.cycle + RESTART_BOUND;
      end
      if (model.cycle > deadline)
        abort_run($sformatf("%s: restart of tag %0d presented from cycle %0d not accepted within %0d cycles (lkp_ready %b, model plan %0d, %0d outstanding, %0d lookups in flight)",
                            what, tag, restart_queue[0].present_at, RESTART_BOUND, lkp_ready, model.plan,
                            outstanding_count, port_lookups.size()));
      @(posedge clk);
      #0.05;
    end
    accepted = restart_accept_cycle;
  endtask

  // A stream from "start" with the branch unit stalled. Returns in the cycle
  // after lookup number "count" is accepted, which is "accepted"; the fetch
  // side stops offering then if "stop" is set.
  task automatic start_stream(logic [47:0] start, int count, bit stop, output int accepted);
    int base = lookups_accepted;
    int limit;
    resolve_stall = 1'b1;
    redirect(start);
    resume();
    limit = model.cycle + 500;
    while (lookups_accepted - base < count) begin
      if (model.cycle > limit)
        abort_run($sformatf("the stream from %0h stopped at %0d lookups, %0d wanted", start,
                            lookups_accepted - base, count));
      @(posedge clk);
    end
    if (stop) fetch_enable = 1'b0;
    accepted = port_lookups[$].cycle;
  endtask

  // Two taken blocks that send each other back, trained into T0
  task automatic train_ring(logic [47:0] hit, logic [47:0] back);
    logic [27:0] provider;
    blocks[hit] = taken_block(back);
    blocks[back] = taken_block(hit);
    resolve_stall = 1'b0;
    redirect(hit);
    resume();
    run_cycles(400);
    quiet();
    provider = model.provider_now(hit[17:2], model.history);
    if (!provider[27] || provider[22:7] != back[17:2])
      fail($sformatf("the ring block %0h was not trained", hit));
  endtask

  // One case. M is a taken block that the empty tables predict as a miss, with
  // "older" correctly predicted blocks before it, and wrong-path blocks after
  // it up to "fill" predictions outstanding, the last a trained hit if
  // "hit_last". The restart of M is presented "restart_at" cycles after that
  // last prediction is delivered (-1: from its S2 cycle), or once the updates
  // that come first are issued. "m_update" and "older_update" place the
  // updates: WHEN_* or d cycles after the restart's acceptance (M) or
  // presentation (older). With "refill" the fetch side offers lookups
  // whenever a credit is free.
  task automatic credit_case(string name, int older, int fill, bit hit_last, int restart_at, int m_update,
                             int older_update, bit refill, int second);
    int          number = credit_cases;
    logic [47:0] hit = {pool_bases[0], 16'(16'h3A00 + number * 16'h0100), 2'b00};
    logic [47:0] back = {pool_bases[1], 16'(16'h3A04 + number * 16'h0100), 2'b00};
    logic [47:0] start = hit_last ? hit - 48'(32 * fill - 32) : {pool_bases[2], 16'(16'h1000 + number * 16'h0200), 2'b00};
    logic [47:0] branch = start + 48'(32 * older);
    logic [47:0] target = {pool_bases[3], 16'(16'h6002 + number * 16'h0100), 2'b00};
    logic [47:0] beyond = {pool_bases[4], 16'(16'h5006 + number * 16'h0100), 2'b00};
    logic [4:0]  tags [$];
    logic [4:0]  tag;
    bit          any_before = (older_update == WHEN_BEFORE && older > 0) || m_update == WHEN_BEFORE;
    int          freed = 0;
    int          accepted;
    int          delivered;
    int          present;
    int          done;
    int          done2;
    int          lookups_before;
    int          updates_before;

    credit_cases++;
    $display("restart credit case %0d: %s", number, name);
    clean_core();
    if (hit_last) train_ring(hit, back);
    for (int i = 0; i < 64; i++)
      if (start + 48'(32 * i) != hit) blocks[start + 48'(32 * i)] = fall_block();
    blocks[branch] = taken_block(target);
    blocks[target] = second == SECOND_MISSED ? taken_block(beyond) : fall_block();
    blocks[beyond] = fall_block();

    start_stream(start, fill, hit_last || !refill, accepted);
    delivered = accepted + 2;
    if (restart_at < 0) present_restart(unresolved[older].tag, 1'b1, target, accepted + 1);
    settle_until(delivered + 1);
    if (port_lookups.size() != 0) fail($sformatf("%s: lookups of the stream still in flight", name));
    if (outstanding_count != fill || model.queue_count() != fill)
      fail($sformatf("%s: %0d predictions outstanding (model %0d), %0d wanted", name, outstanding_count,
                     model.queue_count(), fill));
    if (hit_last && restart_at >= 0 && !model.target_pending)
      fail($sformatf("%s: no target lookup held after the hit", name));
    foreach (unresolved[i]) tags.push_back(unresolved[i].tag);
    tag = tags[older];
    if (tag != model.head + 5'(older)) fail($sformatf("%s: M has tag %0d, head %0d", name, tag, model.head));

    // updates that come before the restart
    lookups_before = lookups_accepted;
    if (older_update == WHEN_BEFORE) repeat (older) update_oldest(0);
    if (older_update == WHEN_BEFORE) freed += older;
    if (m_update == WHEN_BEFORE) begin
      update_oldest(0);
      freed++;
    end
    if (any_before) begin
      if (refill) fetch_enable = 1'b1;
      wait_updates_issued(name);
      settle_until(model.cycle + 8);
      if (refill && !hit_last && (lookups_accepted - lookups_before != freed || outstanding_count != 30))
        fail($sformatf("%s: %0d more lookups and %0d outstanding after %0d updates, %0d and 30 expected", name,
                       lookups_accepted - lookups_before, outstanding_count, freed, freed));
      if (!refill && outstanding_count != fill - freed)
        fail($sformatf("%s: %0d outstanding after %0d updates, %0d expected", name, outstanding_count, freed,
                       fill - freed));
    end

    // the restart, held until accepted
    if (restart_at < 0) begin
      present = accepted + 1;
    end else begin
      present = any_before ? model.cycle : delivered + restart_at;
      if (present < model.cycle) present = model.cycle;
      present_restart(tag, 1'b1, target, present);
    end
    if (m_update == WHEN_WITH) update_oldest(present - model.cycle);
    if (older_update >= 0) repeat (second == SECOND_OLDER ? 2 : older) update_oldest(present - model.cycle + older_update);
    await_restart(name, present, 1'b0, done);
    $display("  restart of tag %0d presented in cycle %0d, accepted in cycle %0d", tag, present, done);
    if (!last_restart_live) fail($sformatf("%s: restart of tag %0d taken as not live", name, tag));
    if (model.tail != tag + 5'd1) fail($sformatf("%s: tail %0d after the restart of tag %0d", name, model.tail, tag));
    if (m_update >= 0) begin
      if (m_update > 0) settle_until(done + 1 + m_update);
      update_oldest(0);
    end

    // a second restart
    case (second)
      SECOND_MISSED: begin
        int updates = updates_accepted;
        settle_until(done + 3);
        present = model.cycle;
        present_restart(tag + 5'd1, 1'b1, beyond, present);
        await_restart({name, ", second restart"}, present, 1'b1, done2);
        $display("  second restart of tag %0d presented in cycle %0d, accepted in cycle %0d", tag + 5'd1, present,
                 done2);
        if (updates_accepted == updates)
          fail($sformatf("%s: the restart at 31 outstanding went ahead of every update", name));
      end
      SECOND_OLDER: begin
        present_restart(tags[1], 1'b0, start + 48'(32 * 2), done + 1);
        await_restart({name, ", second restart"}, done + 1, 1'b0, done2);
        $display("  second restart of tag %0d accepted in cycle %0d", tags[1], done2);
      end
      SECOND_SAME: begin
        present_restart(tag, 1'b1, target, done + 1);
        await_restart({name, ", second restart"}, done + 1, 1'b0, done2);
        $display("  second restart of tag %0d accepted in cycle %0d", tag, done2);
        if (!last_restart_live) fail($sformatf("%s: second restart of tag %0d taken as not live", name, tag));
      end
      default: ;
    endcase
    // Updates accepted and not yet issued still hold their entries.
    settle_until(model.cycle + 3);
    if (outstanding_count + model.buffer_count != model.queue_count())
      fail($sformatf("%s: %0d predictions outstanding and %0d updates buffered after the restarts, model queue %0d",
                     name, outstanding_count, model.buffer_count, model.queue_count()));
    check_levels();

    // The branch unit resolves what is left, by hand while a mispredicted
    // block of the case is among it, then on its own, and traffic goes on.
    while (unresolved_at(branch) || (second == SECOND_MISSED && unresolved_at(target))) update_oldest(0);
    resolve_stall = 1'b0;
    resume();
    lookups_before = lookups_accepted;
    updates_before = updates_accepted;
    max_ready_low_run = 0;
    max_update_blocked_run = 0;
    run_cycles(400);
    if (lookups_accepted - lookups_before < 100 || updates_accepted - updates_before < 50 || max_ready_low_run > 64)
      fail($sformatf("%s: after the restart, %0d lookups and %0d updates in 400 cycles, lkp_ready low for up to %0d",
                     name, lookups_accepted - lookups_before, updates_accepted - updates_before, max_ready_low_run));
  endtask

  typedef struct {
    string name;
    int    older;
    int    fill;
    bit    hit_last;
    int    restart_at;
    int    m_update;
    int    older_update;
    bit    refill;
    int    second;
  } credit_plan_t;

  credit_plan_t credit_plan [17] = '{
    //  name                                                    older fill hit at  M update     older update  refill second
    // M's update before its restart, at the largest count plain lookups reach
    '{"update first, then one more lookup, at 30",              0, 30, 0,  0, WHEN_BEFORE, WHEN_BEFORE, 1, SECOND_NONE},
    '{"update first, no more lookups",                          0, 30, 0,  0, WHEN_BEFORE, WHEN_BEFORE, 0, SECOND_NONE},
    '{"three older and M updated first, four more lookups",     3, 30, 0,  0, WHEN_BEFORE, WHEN_BEFORE, 1, SECOND_NONE},
    // a target held at the limit with lkp_valid low, then the restart
    '{"held target at 30, restart 1 cycle after the hit",       0, 30, 1,  1, 3,           WHEN_BEFORE, 0, SECOND_NONE},
    '{"held target at 30, restart 6 cycles after the hit",      0, 30, 1,  6, 0,           WHEN_BEFORE, 0, SECOND_NONE},
    '{"held target at 30, restart from the hit's S2 cycle",     0, 30, 1, -1, 2,           WHEN_BEFORE, 0, SECOND_NONE},
    '{"held target at 29, held by lkp_valid alone",             0, 29, 1,  1, 2,           WHEN_BEFORE, 0, SECOND_NONE},
    '{"held target at 30, M updated first, fetch goes on",      0, 30, 1,  0, WHEN_BEFORE, WHEN_BEFORE, 1, SECOND_NONE},
    '{"held target at 30, update offered with the restart",     0, 30, 1,  1, WHEN_WITH,   WHEN_BEFORE, 0, SECOND_NONE},
    '{"held target at 30, older updates after the restart",     2, 30, 1,  1, 3,           0,           0, SECOND_NONE},
    // other orders of updates and restarts
    '{"update offered with the restart",                        0, 30, 0,  0, WHEN_WITH,   WHEN_BEFORE, 0, SECOND_NONE},
    '{"restart first, update right after",                      0, 30, 0,  0, 0,           WHEN_BEFORE, 0, SECOND_NONE},
    '{"restart first, three older updates after it",            3, 30, 0,  0, 4,           1,           1, SECOND_NONE},
    '{"three older updated first, restart, then M's update",    3, 30, 0,  0, 1,           WHEN_BEFORE, 1, SECOND_NONE},
    '{"M youngest of 30, restart lookup mispredicted as well",  29, 30, 0, 0, 0,           20,          0, SECOND_MISSED},
    '{"restart of an older prediction right after",             3, 30, 0,  0, WHEN_NEVER,  20,          0, SECOND_OLDER},
    '{"M restarted twice as the entry updated last",            0, 30, 0,  0, WHEN_BEFORE, WHEN_BEFORE, 1, SECOND_SAME}
  };

  task automatic test_restart_credit();
    int drops = model.cover_target_drops;
    int kept = model.cover_kept_credit_restarts;
    int spare = model.cover_restart_spare;
    int before_update = cover_update_before_restart;
    int after_update = cover_update_after_restart;
    int waited = cover_restart_waited;
    int blocked = model.cover_restart_blocks_issue;

    cycle_budget = 80000;
    default_traffic();
    new_program(8, 32);
    if (!model.predict_en || !model.alloc_en) set_ctrl(2'b11);

    // One call site, so that the case is compiled once.
    foreach (credit_plan[i])
      credit_case(credit_plan[i].name, credit_plan[i].older, credit_plan[i].fill, credit_plan[i].hit_last,
                  credit_plan[i].restart_at, credit_plan[i].m_update, credit_plan[i].older_update,
                  credit_plan[i].refill, credit_plan[i].second);

    require("held targets dropped for a restart", model.cover_target_drops - drops, 6);
    require("restarts on the kept credit", model.cover_kept_credit_restarts - kept, 10);
    require("restarts into the spare entry", model.cover_restart_spare - spare, 5);
    require("updates before their restart", cover_update_before_restart - before_update, 5);
    require("updates after their restart", cover_update_after_restart - after_update, 8);
    require("issues blocked by a restart", model.cover_restart_blocks_issue - blocked, 1);
    require("restarts that waited for a credit", cover_restart_waited - waited, 1);
    finish_run();
  endtask

  // RESTART WITH A TAG FROM BEFORE A CORE RESET
  // rst_n alone falls while tag "named" is outstanding. A careless fetch side
  // then presents a restart of that tag as its first lookup, and a careless
  // branch unit sends an update of a tag from before the reset.
  //   round 0: restart and update of tag 17 offered from the reset on, so both meet the first ready cycle
  //   round 1: restart of tag 17 a few cycles after initialization, the update later with the queue in use
  //   round 2: rst_n falls with the restart of tag 17 offered, which stays offered
  //   round 3: tag 31, the entry just before the head after a reset: live, no error
  task automatic reset_round(int round);
    logic [4:0]  named = round == 3 ? 5'd31 : 5'd17;
    bit          dead = named != 5'd31;
    logic [4:0]  other;
    logic [47:0] restart_addr = pool[round + 5];
    int          limit = model.cycle + 6000;
    int          present;
    int          done;
    int          lookups_before;
    int          updates_before;
    apb_result_t result;

    while (!outstanding[named]) begin
      if (model.cycle > limit) abort_run($sformatf("reset round %0d: tag %0d never outstanding", round, named));
      @(posedge clk);
    end
    other = unresolved.size() > 0 ? unresolved[0].tag : named;
    $display("reset round %0d: rst_n falls in cycle %0d with tag %0d outstanding (%0d outstanding)", round,
             model.cycle, named, outstanding_count);

    @(negedge clk);
    if (round == 2) begin
      #0.1;
      lkp_valid = 1'b1;
      lkp_restart = 1'b1;
      lkp_restart_qtag = named;
      lkp_restart_taken = 1'b1;
      lkp_addr = restart_addr;
      #0.1 rst_n = 1'b0;
    end else begin
      #0.2 rst_n = 1'b0;
    end
    #0.05;
    if (lkp_ready !== 1'b0 || upd_ready !== 1'b0 || pred_valid !== 1'b0)
      fail("lkp_ready, upd_ready or pred_valid did not fall at once with rst_n");
    forget_core();
    update_queue.delete();
    fetch_enable = 1'b0;

    present = round == 1 ? SWEEP_CYCLES + 5 : 0;
    present_restart(named, 1'b1, restart_addr, present);
    if (round == 0 || round == 3) send_stale_update(named, 1'b1, pool[1], round == 0 ? 0 : SWEEP_CYCLES);
    repeat (3) @(posedge clk);
    #0.3 rst_n = 1'b1;

    await_restart($sformatf("reset round %0d", round), present < SWEEP_CYCLES ? SWEEP_CYCLES : present, 1'b0, done);
    $display("  restart of tag %0d accepted in cycle %0d, live %0b", named, done, last_restart_live);
    if (present < SWEEP_CYCLES && done != SWEEP_CYCLES)
      fail($sformatf("reset round %0d: restart offered through the sweep accepted in cycle %0d, not the first ready cycle %0d",
                     round, done, SWEEP_CYCLES));
    if (last_restart_live == dead)
      fail($sformatf("reset round %0d: restart of tag %0d taken as %s", round, named, dead ? "live" : "not live"));
    if (model.err[1] != dead)
      fail($sformatf("reset round %0d: the model's ERR.RESTART is %0b after a restart of tag %0d", round, model.err[1], named));
    settle_until(done + 3);
    if (last_delivery_cycle != done + 2 || last_delivery_tag != 5'd0)
      fail($sformatf("reset round %0d: the restart lookup was delivered in cycle %0d with tag %0d, cycle %0d and tag 0 expected",
                     round, last_delivery_cycle, last_delivery_tag, done + 2));

    // traffic, with an update of a tag from before the reset while the queue is in use
    resume();
    if (round == 1 || round == 2) begin
      settle_until(done + 6);
      if (model.tail > 5'd12 || model.head == named)
        fail($sformatf("reset round %0d: queue from %0d to %0d when the old update is sent", round, model.head, model.tail));
      send_stale_update(round == 1 ? named : other, 1'b0, pool[2], model.cycle);
    end
    run_cycles(100);

    quiet();
    check_err();
    core_read(REG_ERR, result);
    if (result.rdata[1:0] !== {dead, 1'b1})
      fail($sformatf("reset round %0d: ERR reads %08h, UPDATE_TAG 1 and RESTART %0b expected", round, result.rdata, dead));
    clear_err(3'b111);
    expect_apb_register(REG_STATUS, 32'h2);

    // normal service for a few hundred cycles
    resume();
    lookups_before = lookups_accepted;
    updates_before = updates_accepted;
    max_ready_low_run = 0;
    max_update_blocked_run = 0;
    run_cycles(500);
    check_levels();
    $display("  after the reset: %0d lookups and %0d updates in 500 cycles, lkp_ready low for up to %0d, an update waiting up to %0d",
             lookups_accepted - lookups_before, updates_accepted - updates_before, max_ready_low_run,
             max_update_blocked_run);
    if (lookups_accepted - lookups_before < 150 || updates_accepted - updates_before < 100)
      fail($sformatf("reset round %0d: %0d lookups and %0d updates in 500 cycles after the reset", round,
                     lookups_accepted - lookups_before, updates_accepted - updates_before));
    if (max_ready_low_run > 64 || max_update_blocked_run > 16)
      fail($sformatf("reset round %0d: lkp_ready low for %0d cycles, an update waiting %0d cycles", round,
                     max_ready_low_run, max_update_blocked_run));
  endtask

  task automatic test_reset_restart();
    cycle_budget = 40000;
    default_traffic();
    new_program(40, 120);
    if (!model.predict_en || !model.alloc_en) set_ctrl(2'b11);
    fetch_next = pool[0];
    resume();
    run_cycles(1000);
    for (int round = 0; round < 4; round++) reset_round(round);
    finish_run();
  endtask

  // MAIN
  initial begin
    int seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 64'(seed) * 64'hD1B54A32D192ED03;
    for (int i = 0; i < 8; i++) void'(random32());
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    begin
      string name = "";
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          test_list.push_back(name);
          name = "";
        end else begin
          name = {name, test_name.substr(i, i)};
        end
    end

    power_on();
    foreach (test_list[i]) begin
      test_index = i;
      test_name = test_list[i];
      budget_base = total_cycles;
      if (i > 0) $display("test %s", test_name);
      run_test(seed);
    end
  end

  task automatic run_test(int seed);
    case (test_name)
      "workload":       test_workload();
      "taken_chains":   test_taken_chains();
      "restarts":       test_restarts();
      "queue_full":     test_queue_full();
      "write_pressure": test_write_pressure();
      "regions":        test_regions();
      "phase_change":   test_phase_change();
      "core_reset":     test_core_reset();
      "apb_reset":      test_apb_reset();
      "stale_tag":      test_stale_tag();
      "apb_regs":       test_apb_regs();
      "random":         test_random(seed);
      "restart_credit": test_restart_credit();
      "reset_restart":  test_reset_restart();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase
  endtask

endmodule

`timescale 1ns/1ps

module btb_meta_tb;

  // The whole bench runs inside this wrapper. The sign-off's bench may not
  // reach into the design, so the metadata writes are compared here instead.
  btb_tb bench ();

  // the model's plan codes
  localparam int PLAN_SWEEP = 0;

  int writes_checked;
  int sweep_writes;
  int alternate_writes;
  int new_alternate_equal;
  int new_alternate_unequal;
  int alternate_equal;
  int alternate_unequal;
  int mismatches;

  typedef struct {
    string name;
    int    high;
    int    low;
  } field_t;

  field_t fields [14] = '{
    '{"pc", 15, 0},
    '{"history checkpoint", 45, 16},
    '{"provider table", 48, 46},
    '{"provider way", 49, 49},
    '{"provider confidence", 51, 50},
    '{"provider useful bit", 52, 52},
    '{"delivered offset", 68, 53},
    '{"delivered pointer", 75, 69},
    '{"alternate table", 78, 76},
    '{"alternate way", 79, 79},
    '{"useful bits of T1 to T4", 87, 80},
    '{"useful bits of T0", 89, 88},
    '{"bit 90, provider newly allocated with an alternate hit", 90, 90},
    '{"bit 91, provider and alternate offset and pointer equal", 91, 91}
  };

  function automatic logic [91:0] field_of(logic [91:0] word, int high, int low);
    return (word >> low) & ((92'd1 << (high - low + 1)) - 92'd1);
  endfunction

  int field_mismatches;

  task automatic report_mismatch(string what);
    field_mismatches++;
    if (field_mismatches <= 20) bench.fail(what);
  endtask

  // Sampled at the bench's strobe, before the edge that writes, with the
  // model's state of the same cycle.
  always @(bench.core_strobe) begin
    if (bench.checking && !bench.model.in_reset) check_write();
  end

  task automatic check_write();
    bit          restart_accept = bench.lkp_valid && bench.lkp_ready && bench.lkp_restart;
    bit          sweep = bench.model.plan == PLAN_SWEEP;
    bit          expect_write = sweep || (bench.model.s3_valid && !restart_accept);
    logic [4:0]  expect_addr = sweep ? 5'(bench.model.cycle) : bench.model.tail;
    logic [91:0] expect_word = sweep ? 92'd0 : bench.model.s3_meta;
    bit          wen = bench.dut.u_meta.wen;
    logic [4:0]  waddr = bench.dut.u_meta.waddr;
    logic [91:0] wdata = bench.dut.u_meta.wdata;
    int          earlier = field_mismatches;

    if (wen !== expect_write) begin
      report_mismatch($sformatf("metadata write enable %b, %b expected", wen, expect_write));
      mismatches++;
      return;
    end
    if (!expect_write) return;
    if (waddr !== expect_addr)
      report_mismatch($sformatf("metadata write to entry %0d, entry %0d expected", waddr, expect_addr));
    foreach (fields[f]) begin
      logic [91:0] seen = field_of(wdata, fields[f].high, fields[f].low);
      logic [91:0] wanted = field_of(expect_word, fields[f].high, fields[f].low);
      if (seen !== wanted)
        report_mismatch($sformatf("metadata write to entry %0d: %s (bits %0d:%0d) written %0h, %0h expected",
                                  expect_addr, fields[f].name, fields[f].high, fields[f].low, seen, wanted));
    end
    if (field_mismatches != earlier) mismatches++;
    writes_checked++;
    if (sweep) begin
      sweep_writes++;
    end else if (expect_word[78:76] != 3'd7) begin
      alternate_writes++;
      if (expect_word[91]) alternate_equal++;
      else alternate_unequal++;
      if (expect_word[90] && expect_word[91]) new_alternate_equal++;
      if (expect_word[90] && !expect_word[91]) new_alternate_unequal++;
    end
  endtask

  // With +meta_cases a run must also write every case of bits 90 and 91.
  final begin
    $display("metadata check: %0d writes compared (%0d by the sweep), %0d differ in %0d fields", writes_checked,
             sweep_writes, mismatches, field_mismatches);
    $display("metadata check: with an alternate %0d, targets equal %0d unequal %0d; newly allocated provider with equal %0d unequal %0d",
             alternate_writes, alternate_equal, alternate_unequal, new_alternate_equal, new_alternate_unequal);
    if (writes_checked == 0) $display("BENCH FAIL: the metadata check compared no write");
    else if ($test$plusargs("meta_cases") && (alternate_equal == 0 || alternate_unequal == 0
                                             || new_alternate_equal == 0 || new_alternate_unequal == 0))
      $display("BENCH FAIL: the metadata check saw a case of bits 90 and 91 never written");
    else if (mismatches != 0) $display("BENCH FAIL: %0d metadata writes differ from the model", mismatches);
    else $display("metadata check PASS");
  end

endmodule

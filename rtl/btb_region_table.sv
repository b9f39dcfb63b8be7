// Region base table with second-chance replacement.
module btb_region_table #(
  parameter int REGION_ENTRIES = 128
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // S3 READ
  input  logic [REGION_ENTRIES-1:0] read_select,    // registered one-hot pointer
  output logic [29:0]               read_base,

  // SEARCH
  input  logic [29:0]               search_base,
  output logic [REGION_ENTRIES-1:0] search_match,

  // ALLOCATION AND REFERENCED BITS
  input  logic                      alloc,
  input  logic [29:0]               alloc_base,
  input  logic                      ref_set,
  input  logic [6:0]                ref_index,
  output logic [6:0]                hand,
  output logic                      hand_free,

  // ARRAY READ
  input  logic [6:0]                array_index,
  output logic [31:0]               array_entry     // valid, referenced, base
);

  logic [REGION_ENTRIES-1:0][29:0] base;
  logic [REGION_ENTRIES-1:0]       valid;
  logic [REGION_ENTRIES-1:0]       referenced_q;
  logic [REGION_ENTRIES-1:0]       referenced_next;
  logic [REGION_ENTRIES-1:0]       hand_select_q;   // one-hot copy of hand_q
  logic [REGION_ENTRIES-1:0]       ref_select;
  logic [REGION_ENTRIES-1:0]       entry_write;
  logic [REGION_ENTRIES-1:0]       hand_used;
  logic [REGION_ENTRIES-1:0]       hand_clear;
  logic [6:0]                      hand_q;
  logic                            hand_step;

  // INDEX DECODE
  always_comb begin
    for (int i = 0; i < REGION_ENTRIES; i++) begin
      ref_select[i] = ref_index == 7'(i);
    end
  end

  assign entry_write = {REGION_ENTRIES{alloc}} & hand_select_q;

  // ENTRIES
  // The enable is forced on in reset so that the gated flops see the reset.
  for (genvar i = 0; i < REGION_ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [29:0] base_q;
    logic        valid_q;

    btb_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_write[i] | ~rst_n),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        base_q  <= '0;
        valid_q <= 1'b0;
      end else begin
        base_q  <= alloc_base;
        valid_q <= 1'b1;
      end
    end

    assign base[i]  = base_q;
    assign valid[i] = valid_q;
  end

  // SECOND CHANCE
  // The clear is decoded per entry to keep the wide OR of hand_free off the
  // referenced bits.
  assign hand_used  = hand_select_q & valid & referenced_q;
  assign hand_free  = ~|hand_used;
  assign hand_clear = hand_used & {REGION_ENTRIES{~alloc}};
  assign hand_step  = alloc | ~hand_free;

  // A set from an update wins over the hand clearing the same entry.
  assign referenced_next = (referenced_q & ~hand_clear)
                         | entry_write
                         | ({REGION_ENTRIES{ref_set}} & ref_select);

  // The hand is kept twice, binary for the update engine and one-hot here.
  // hand_free then needs no decode on its way into the engine's decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      referenced_q  <= '0;
      hand_q        <= '0;
      hand_select_q <= REGION_ENTRIES'(1);
    end else begin
      referenced_q <= referenced_next;
      if (hand_step) begin
        hand_q        <= (hand_q == 7'(REGION_ENTRIES - 1)) ? 7'd0 : hand_q + 7'd1;
        hand_select_q <= {hand_select_q[REGION_ENTRIES-2:0], hand_select_q[REGION_ENTRIES-1]};
      end
    end
  end

  assign hand = hand_q;

  // S3 READ
  always_comb begin
    read_base = '0;
    for (int i = 0; i < REGION_ENTRIES; i++) begin
      read_base = read_base | (base[i] & {30{read_select[i]}});
    end
  end

  // SEARCH
  always_comb begin
    for (int i = 0; i < REGION_ENTRIES; i++) begin
      search_match[i] = valid[i] & (base[i] == search_base);
    end
  end

  // ARRAY READ
  always_comb begin
    array_entry = '0;
    for (int i = 0; i < REGION_ENTRIES; i++) begin
      if (array_index == 7'(i)) begin
        array_entry = {valid[i], referenced_q[i], base[i]};
      end
    end
  end

endmodule

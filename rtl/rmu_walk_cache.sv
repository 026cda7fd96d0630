// ----------------------------------------------------------------------
// rmu_walk_cache.sv : cached level-2 and level-1 table entries
// ----------------------------------------------------------------------

module rmu_walk_cache
  import rmu_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                invalidate,

  // Lookup
  input  logic [17:0]         lookup_key,
  output logic                lookup_level2_hit,
  output logic [PPN_BITS-1:0] lookup_level2_page,
  output logic                lookup_level1_hit,
  output logic [PPN_BITS-1:0] lookup_level1_page,

  // Fill
  input  logic                fill_valid,
  input  logic                fill_level1,
  input  logic [17:0]         fill_key,
  input  logic [PPN_BITS-1:0] fill_page
);

  localparam int POINTER_BITS = $clog2(ENTRIES);

  // ----------------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------------

  // Keys are VPN[26:9]. A level-2 entry keeps the whole key of its walk
  // but matches on the upper nine bits alone.
  logic [ENTRIES-1:0]                valid;
  logic [ENTRIES-1:0]                level1;
  logic [ENTRIES-1:0][18-1:0]  key;
  logic [ENTRIES-1:0][PPN_BITS-1:0]  page;

  // ----------------------------------------------------------------------
  // Lookup
  // ----------------------------------------------------------------------

  logic [ENTRIES-1:0] lookup_level2_match;
  logic [ENTRIES-1:0] lookup_level1_match;

  for (genvar w = 0; w < ENTRIES; w++) begin : gen_lookup
    logic upper_equal;
    logic lower_equal;

    assign upper_equal = key[w][17:9] == lookup_key[17:9];
    assign lower_equal = key[w][8:0] == lookup_key[8:0];

    assign lookup_level2_match[w] = valid[w] & ~level1[w] & upper_equal;
    assign lookup_level1_match[w] = valid[w] & level1[w] & upper_equal & lower_equal;
  end

  // A fill never duplicates a key, so at most one entry matches each level
  always_comb begin
    lookup_level2_page = '0;
    lookup_level1_page = '0;
    for (int w = 0; w < ENTRIES; w++) begin
      lookup_level2_page = lookup_level2_page | (page[w] & {PPN_BITS{lookup_level2_match[w]}});
      lookup_level1_page = lookup_level1_page | (page[w] & {PPN_BITS{lookup_level1_match[w]}});
    end
  end

  assign lookup_level2_hit = |lookup_level2_match;
  assign lookup_level1_hit = |lookup_level1_match;

  // ----------------------------------------------------------------------
  // Fill register
  // ----------------------------------------------------------------------

  // A fill is registered before its key search, because the search and
  // the entry's clock-gate enable do not fit behind the response checks.
  logic                fill_q_valid;
  logic                fill_q_level1;
  logic [17:0]         fill_q_key;
  logic [PPN_BITS-1:0] fill_q_page;

  rmu_stage_reg #(
    .WIDTH (1 + 18 + PPN_BITS)
  ) u_fill_reg (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (fill_valid),
    .in_data   ({fill_level1, fill_key, fill_page}),
    .out_valid (fill_q_valid),
    .out_data  ({fill_q_level1, fill_q_key, fill_q_page})
  );

  // ----------------------------------------------------------------------
  // Fill
  // ----------------------------------------------------------------------

  // Concurrent walks under one table page each bring back the same entry,
  // so a fill whose key is already held is dropped.
  logic [ENTRIES-1:0]      fill_match;
  logic                    fill_present;
  logic                    fill_write;
  logic [POINTER_BITS-1:0] victim;

  for (genvar w = 0; w < ENTRIES; w++) begin : gen_fill_match
    logic upper_equal;
    logic lower_equal;

    assign upper_equal = key[w][17:9] == fill_q_key[17:9];
    assign lower_equal = key[w][8:0] == fill_q_key[8:0];

    assign fill_match[w] = valid[w] & (level1[w] == fill_q_level1) & upper_equal & (lower_equal | ~fill_q_level1);
  end

  assign fill_present = |fill_match;
  assign fill_write   = fill_q_valid & ~fill_present & ~invalidate;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      victim <= '0;
    end else if (fill_write) begin
      victim <= (victim == POINTER_BITS'(ENTRIES - 1)) ? '0 : victim + 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Entry registers
  // ----------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (invalidate) begin
      valid <= '0;
    end else if (fill_write) begin
      valid[victim] <= 1'b1;
    end
  end

  // Entry fields have no reset, because the valid bits guard them
  for (genvar w = 0; w < ENTRIES; w++) begin : gen_entry
    logic entry_clk;

    rmu_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (fill_write & (victim == POINTER_BITS'(w))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic                entry_level1;
    logic [18-1:0] entry_key;
    logic [PPN_BITS-1:0] entry_page;

    always_ff @(posedge entry_clk) begin
      entry_level1 <= fill_q_level1;
      entry_key    <= fill_q_key;
      entry_page   <= fill_q_page;
    end

    assign level1[w] = entry_level1;
    assign key[w]    = entry_key;
    assign page[w]   = entry_page;
  end

endmodule

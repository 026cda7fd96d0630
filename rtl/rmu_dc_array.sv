// ----------------------------------------------------------------------
// rmu_dc_array.sv : descriptor cache tags, data, valid and PLRU state
// ----------------------------------------------------------------------

module rmu_dc_array
  import rmu_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,

  input  logic                 lookup_valid,
  input  logic [SPN_BITS-1:0]  lookup_spn,
  output logic                 result_valid,
  output logic                 result_hit,
  output logic [DESC_BITS-1:0] result_desc,
  output logic                 result_corrected,
  output logic                 result_uncorrectable,
  output logic                 result_parity,

  input  logic                 fill_valid,
  input  logic                 fill_phase,
  input  logic [SPN_BITS-1:0]  fill_spn,
  input  logic [DESC_BITS-1:0] fill_desc,
  input  logic                 inject_single,
  input  logic                 inject_double,
  input  logic                 inject_tag_parity,
  output logic                 inject_used,

  input  logic                 inv_one,
  input  logic [SPN_BITS-1:0]  inv_spn,
  input  logic                 inv_all,

  input  logic                 scan_en
);

  localparam int WAYS       = 4;
  localparam int SETS       = 256;
  localparam int SET_BITS   = 8;
  localparam int KEY_BITS   = SPN_BITS - SET_BITS;
  localparam int FIELD_BITS = KEY_BITS + 1;
  localparam int TAG_WORD   = 128;

  // ----------------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------------

  logic                 tag_ce;
  logic                 tag_we;
  logic [SET_BITS-1:0]  tag_addr;
  logic [TAG_WORD-1:0]  tag_wdata;
  logic [TAG_WORD-1:0]  tag_rdata;
  logic [WAYS-1:0]      data_ce;
  logic                 data_we;
  logic [SET_BITS-1:0]  data_addr;
  logic [CODE_BITS-1:0] data_wdata;
  logic [CODE_BITS-1:0] data_rdata [WAYS];

  rmu_sram_256x128 u_tag_ram (
    .clk   (core_clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  for (genvar w = 0; w < WAYS; w++) begin : gen_data
    rmu_sram_256x64 u_data_ram (
      .clk   (core_clk),
      .ce    (data_ce[w]),
      .we    (data_we),
      .addr  (data_addr),
      .wdata (data_wdata),
      .rdata (data_rdata[w])
    );
  end

  // ----------------------------------------------------------------------
  // Valid and PLRU state
  // ----------------------------------------------------------------------

  // Per set: four valid bits and three tree bits. Tree bit 0 points to the
  // half that holds the victim (0 for ways 0 and 1), bit 1 to the victim in
  // ways 0 and 1, bit 2 to the victim in ways 2 and 3.
  logic [SETS-1:0][WAYS-1:0] valid_bits;
  logic [SETS-1:0][2:0]      plru_bits;

  logic                fill_write;
  logic [SET_BITS-1:0] fill_set;
  logic [WAYS-1:0]     fill_way;
  logic                de_lookup;
  logic                de_inv;
  logic [SET_BITS-1:0] de_set;
  logic [WAYS-1:0]     de_kill;
  logic [WAYS-1:0]     de_touch;
  logic                de_touch_any;

  for (genvar s = 0; s < SETS; s++) begin : gen_set
    logic            set_clk;
    logic            fill_here;
    logic            update_here;
    logic [WAYS-1:0] valid;
    logic [2:0]      plru;
    logic [2:0]      plru_write;
    logic [2:0]      plru_value;

    assign fill_here   = fill_write && (fill_set == SET_BITS'(s));
    assign update_here = (de_lookup || de_inv) && (de_set == SET_BITS'(s));

    // Reset and invalidate-all open every gate, so the arrays clear too
    rmu_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (!rst_n || inv_all || fill_here || update_here),
      .scan_en   (scan_en),
      .gated_clk (set_clk)
    );

    // A fill wins over an invalidation of the same way in the same cycle,
    // because the invalidation was found on the word that the fill replaces.
    assign plru_write[0] = fill_here || (update_here && de_touch_any);
    assign plru_write[1] = (fill_here && (fill_way[0] || fill_way[1]))
                        || (update_here && (de_touch[0] || de_touch[1]));
    assign plru_write[2] = (fill_here && (fill_way[2] || fill_way[3]))
                        || (update_here && (de_touch[2] || de_touch[3]));
    assign plru_value[0] = fill_here ? (fill_way[0] || fill_way[1])
                                     : (de_touch[0] || de_touch[1]);
    assign plru_value[1] = (fill_here && (fill_way[0] || fill_way[1])) ? fill_way[0] : de_touch[0];
    assign plru_value[2] = (fill_here && (fill_way[2] || fill_way[3])) ? fill_way[2] : de_touch[2];

    always_ff @(posedge set_clk) begin
      if (!rst_n || inv_all) begin
        valid <= '0;
      end else begin
        valid <= ({WAYS{fill_here}} & fill_way)
               | (valid & ~({WAYS{update_here}} & de_kill));
      end
    end

    always_ff @(posedge set_clk) begin
      if (!rst_n) begin
        plru <= '0;
      end else begin
        plru <= (plru_write & plru_value) | (~plru_write & plru);
      end
    end

    assign valid_bits[s] = valid;
    assign plru_bits[s]  = plru;
  end

  // ----------------------------------------------------------------------
  // Fill way choice
  // ----------------------------------------------------------------------

  logic [WAYS-1:0] fill_valid_ways;
  logic [2:0]      fill_plru;
  logic [WAYS-1:0] first_invalid;
  logic [WAYS-1:0] plru_victim;

  assign fill_write      = fill_valid && fill_phase;
  assign fill_set        = fill_spn[SET_BITS-1:0];
  assign fill_valid_ways = valid_bits[fill_set];
  assign fill_plru       = plru_bits[fill_set];

  assign first_invalid[0] = !fill_valid_ways[0];
  assign first_invalid[1] = fill_valid_ways[0] && !fill_valid_ways[1];
  assign first_invalid[2] = &fill_valid_ways[1:0] && !fill_valid_ways[2];
  assign first_invalid[3] = &fill_valid_ways[2:0] && !fill_valid_ways[3];

  assign plru_victim[0] = !fill_plru[0] && !fill_plru[1];
  assign plru_victim[1] = !fill_plru[0] &&  fill_plru[1];
  assign plru_victim[2] =  fill_plru[0] && !fill_plru[2];
  assign plru_victim[3] =  fill_plru[0] &&  fill_plru[2];

  assign fill_way = (&fill_valid_ways) ? plru_victim : first_invalid;

  // ----------------------------------------------------------------------
  // Macro pins (cycle 0)
  // ----------------------------------------------------------------------

  logic [KEY_BITS-1:0]   fill_key;
  logic [FIELD_BITS-1:0] fill_field;
  logic [CODE_BITS-1:0]  fill_code;

  assign fill_key   = fill_spn[SPN_BITS-1:SET_BITS];
  assign fill_field = {(^fill_key) ^ inject_tag_parity, fill_key};

  rmu_secded_encode u_encode (
    .data (fill_desc),
    .code (fill_code)
  );

  // Phase 1 merges the new tag into the word that phase 0 read, which the
  // tag macro still holds on rd_out, so other ways' tags are never lost.
  always_comb begin
    tag_wdata = '0;
    for (int w = 0; w < WAYS; w++) begin
      tag_wdata[w*FIELD_BITS +: FIELD_BITS] = fill_way[w] ? fill_field
                                                          : tag_rdata[w*FIELD_BITS +: FIELD_BITS];
    end
  end

  assign tag_ce   = lookup_valid || fill_valid || inv_one;
  assign tag_we   = fill_write;
  assign tag_addr = ({SET_BITS{lookup_valid}} & lookup_spn[SET_BITS-1:0])
                  | ({SET_BITS{fill_valid}}   & fill_set)
                  | ({SET_BITS{inv_one}}      & inv_spn[SET_BITS-1:0]);

  assign data_ce    = {WAYS{lookup_valid}} | ({WAYS{fill_write}} & fill_way);
  assign data_we    = fill_write;
  assign data_addr  = ({SET_BITS{lookup_valid}} & lookup_spn[SET_BITS-1:0])
                    | ({SET_BITS{fill_write}}   & fill_set);
  assign data_wdata = fill_code ^ {{(CODE_BITS-2){1'b0}}, inject_double, inject_single || inject_double};

  assign inject_used = fill_write && (inject_single || inject_double || inject_tag_parity);

  // ----------------------------------------------------------------------
  // DL stage (cycle 1)
  // ----------------------------------------------------------------------

  logic                  dl_lookup;
  logic                  dl_inv;
  logic [SET_BITS-1:0]   dl_set;
  logic [KEY_BITS-1:0]   dl_key;
  logic [WAYS-1:0]       dl_valid;
  logic [WAYS-1:0]       dl_equal;
  logic [WAYS-1:0]       dl_parity_bad;
  logic [WAYS-1:0]       dl_hit_way;
  logic [CODE_BITS-1:0]  dl_code;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dl_lookup <= 1'b0;
      dl_inv    <= 1'b0;
    end else begin
      dl_lookup <= lookup_valid;
      dl_inv    <= inv_one;
    end
  end

  always_ff @(posedge core_clk) begin
    dl_set <= ({SET_BITS{lookup_valid}} & lookup_spn[SET_BITS-1:0])
            | ({SET_BITS{inv_one}}      & inv_spn[SET_BITS-1:0]);
    dl_key <= ({KEY_BITS{lookup_valid}} & lookup_spn[SPN_BITS-1:SET_BITS])
            | ({KEY_BITS{inv_one}}      & inv_spn[SPN_BITS-1:SET_BITS]);
  end

  // Ways that the DE stage invalidates in this cycle are masked here, so a
  // pass right behind it sees the way already invalid.
  assign dl_valid = valid_bits[dl_set] & ~(de_set == dl_set ? de_kill : '0);

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      dl_equal[w]      = tag_rdata[w*FIELD_BITS +: KEY_BITS] == dl_key;
      dl_parity_bad[w] = ^tag_rdata[w*FIELD_BITS +: FIELD_BITS];
    end
  end

  assign dl_hit_way = dl_valid & dl_equal & ~dl_parity_bad;

  always_comb begin
    dl_code = '0;
    for (int w = 0; w < WAYS; w++) begin
      dl_code = dl_code | ({CODE_BITS{dl_hit_way[w]}} & data_rdata[w]);
    end
  end

  // ----------------------------------------------------------------------
  // DE stage (cycle 2)
  // ----------------------------------------------------------------------

  logic [WAYS-1:0]      de_hit_way;
  logic [WAYS-1:0]      de_parity_way;
  logic [WAYS-1:0]      de_inv_way;
  logic [CODE_BITS-1:0] de_code;
  logic                 de_hit;
  logic                 de_corrected;
  logic                 de_uncorrectable;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      de_lookup <= 1'b0;
      de_inv    <= 1'b0;
    end else begin
      de_lookup <= dl_lookup;
      de_inv    <= dl_inv;
    end
  end

  always_ff @(posedge core_clk) begin
    de_set        <= dl_set;
    de_hit_way    <= {WAYS{dl_lookup}} & dl_hit_way;
    de_parity_way <= {WAYS{dl_lookup}} & dl_valid & dl_parity_bad;
    de_inv_way    <= {WAYS{dl_inv}} & dl_valid & dl_equal;
    de_code       <= dl_code;
  end

  rmu_secded_decode u_decode (
    .code          (de_code),
    .data          (result_desc),
    .corrected     (de_corrected),
    .uncorrectable (de_uncorrectable)
  );

  assign de_hit       = |de_hit_way;
  assign de_kill      = ({WAYS{de_lookup}} & (de_parity_way | ({WAYS{de_uncorrectable}} & de_hit_way)))
                      | ({WAYS{de_inv}} & de_inv_way);
  assign de_touch     = {WAYS{de_lookup && !de_uncorrectable}} & de_hit_way;
  assign de_touch_any = |de_touch;

  assign result_valid         = de_lookup;
  assign result_hit           = de_lookup && de_hit && !de_uncorrectable;
  assign result_corrected     = de_lookup && de_hit && de_corrected;
  assign result_uncorrectable = de_lookup && de_hit && de_uncorrectable;
  assign result_parity        = de_lookup && (|de_parity_way);

endmodule

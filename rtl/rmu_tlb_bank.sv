// ----------------------------------------------------------------------
// rmu_tlb_bank.sv : one two-way TLB bank with valid and LRU flops
// ----------------------------------------------------------------------

// VPN bits [2:0] pick the bank outside this module
/* verilator lint_off UNUSEDSIGNAL */
module rmu_tlb_bank
  import rmu_pkg::*;
(
  input  logic                core_clk,
  input  logic                rst_n,

  input  logic                lookup_valid,
  input  logic [VPN_BITS-1:0] lookup_vpn,
  output logic                result_hit,
  output logic [PPN_BITS-1:0] result_ppn,
  output logic                result_parity,

  input  logic                fill_valid,
  input  logic [VPN_BITS-1:0] fill_vpn,
  input  logic [PPN_BITS-1:0] fill_ppn,
  input  logic                inject_parity,
  output logic                inject_used,

  input  logic                inv_one,
  input  logic [VPN_BITS-1:0] inv_vpn,
  input  logic                inv_all
);
/* verilator lint_on UNUSEDSIGNAL */

  localparam int WAYS      = 2;
  localparam int SETS      = 128;
  localparam int SET_LOW   = 3;
  localparam int SET_BITS  = 7;
  localparam int KEY_LOW   = SET_LOW + SET_BITS;
  localparam int KEY_BITS  = VPN_BITS - KEY_LOW;
  localparam int WORD_BITS = KEY_BITS + PPN_BITS + 1;

  // ----------------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------------

  logic [WAYS-1:0]     ram_ce;
  logic                ram_we;
  logic [SET_BITS-1:0] ram_addr;
  logic [63:0]         ram_wdata;
  logic [63:0]         ram_rdata [WAYS];

  rmu_sram_128x64 u_way0_ram (
    .clk   (core_clk),
    .ce    (ram_ce[0]),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata[0])
  );

  rmu_sram_128x64 u_way1_ram (
    .clk   (core_clk),
    .ce    (ram_ce[1]),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata[1])
  );

  // ----------------------------------------------------------------------
  // Valid and LRU state
  // ----------------------------------------------------------------------

  // lru names the way to replace next
  logic [SETS-1:0][WAYS-1:0] valid_bits;
  logic [SETS-1:0]           lru_bits;

  logic [SET_BITS-1:0] fill_set;
  logic [WAYS-1:0]     fill_way;
  logic                tl_lookup;
  logic                tl_inv;
  logic [SET_BITS-1:0] tl_set;
  logic [WAYS-1:0]     tl_kill;
  logic [WAYS-1:0]     tl_hit_way;
  logic                tl_hit;

  for (genvar s = 0; s < SETS; s++) begin : gen_set
    logic            fill_here;
    logic            update_here;
    logic [WAYS-1:0] valid;
    logic            lru;

    assign fill_here   = fill_valid && (fill_set == SET_BITS'(s));
    assign update_here = (tl_lookup || tl_inv) && (tl_set == SET_BITS'(s));

    // A fill wins over an invalidation of the same way in the same cycle,
    // because the invalidation was found on the word that the fill replaces.
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        valid <= '0;
        lru   <= 1'b0;
      end else begin
        if (inv_all) begin
          valid <= '0;
        end else if (fill_here || update_here) begin
          valid <= ({WAYS{fill_here}} & fill_way) | (valid & ~({WAYS{update_here}} & tl_kill));
        end
        if (fill_here) begin
          lru <= fill_way[0];
        end else if (update_here && tl_hit) begin
          lru <= tl_hit_way[0];
        end
      end
    end

    assign valid_bits[s] = valid;
    assign lru_bits[s]   = lru;
  end

  // ----------------------------------------------------------------------
  // Fill (cycle 5 of a bubble)
  // ----------------------------------------------------------------------

  logic [WAYS-1:0]     fill_valid_ways;
  logic                fill_lru;
  logic [KEY_BITS-1:0] fill_key;

  assign fill_set        = fill_vpn[KEY_LOW-1:SET_LOW];
  assign fill_key        = fill_vpn[VPN_BITS-1:KEY_LOW];
  assign fill_valid_ways = valid_bits[fill_set];
  assign fill_lru        = lru_bits[fill_set];

  assign fill_way[0] = !fill_valid_ways[0] || (fill_valid_ways[1] && !fill_lru);
  assign fill_way[1] = fill_valid_ways[0] && (!fill_valid_ways[1] || fill_lru);

  assign inject_used = fill_valid && inject_parity;

  // ----------------------------------------------------------------------
  // Macro pins (cycle 5)
  // ----------------------------------------------------------------------

  assign ram_ce    = {WAYS{lookup_valid || inv_one}} | ({WAYS{fill_valid}} & fill_way);
  assign ram_we    = fill_valid;
  assign ram_addr  = ({SET_BITS{lookup_valid}} & lookup_vpn[KEY_LOW-1:SET_LOW])
                   | ({SET_BITS{fill_valid}}   & fill_set)
                   | ({SET_BITS{inv_one}}      & inv_vpn[KEY_LOW-1:SET_LOW]);
  assign ram_wdata = {{(64-WORD_BITS){1'b0}}, (^{fill_ppn, fill_key}) ^ inject_parity, fill_ppn, fill_key};

  // ----------------------------------------------------------------------
  // TL stage (cycle 6)
  // ----------------------------------------------------------------------

  logic [KEY_BITS-1:0] tl_key;
  logic [WAYS-1:0]     tl_valid;
  logic [WAYS-1:0]     tl_equal;
  logic [WAYS-1:0]     tl_parity_bad;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tl_lookup <= 1'b0;
      tl_inv    <= 1'b0;
    end else begin
      tl_lookup <= lookup_valid;
      tl_inv    <= inv_one;
    end
  end

  always_ff @(posedge core_clk) begin
    tl_set <= ({SET_BITS{lookup_valid}} & lookup_vpn[KEY_LOW-1:SET_LOW])
            | ({SET_BITS{inv_one}}      & inv_vpn[KEY_LOW-1:SET_LOW]);
    tl_key <= ({KEY_BITS{lookup_valid}} & lookup_vpn[VPN_BITS-1:KEY_LOW])
            | ({KEY_BITS{inv_one}}      & inv_vpn[VPN_BITS-1:KEY_LOW]);
  end

  assign tl_valid = valid_bits[tl_set];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      tl_equal[w]      = ram_rdata[w][KEY_BITS-1:0] == tl_key;
      tl_parity_bad[w] = ^ram_rdata[w][WORD_BITS-1:0];
    end
  end

  assign tl_hit_way = {WAYS{tl_lookup}} & tl_valid & tl_equal & ~tl_parity_bad;
  assign tl_hit     = |tl_hit_way;
  assign tl_kill    = ({WAYS{tl_lookup}} & tl_valid & tl_parity_bad)
                    | ({WAYS{tl_inv}} & tl_valid & tl_equal);

  assign result_hit    = tl_hit;
  assign result_parity = tl_lookup && (|(tl_valid & tl_parity_bad));
  assign result_ppn    = ({PPN_BITS{tl_hit_way[0]}} & ram_rdata[0][KEY_BITS +: PPN_BITS])
                       | ({PPN_BITS{tl_hit_way[1]}} & ram_rdata[1][KEY_BITS +: PPN_BITS]);

endmodule

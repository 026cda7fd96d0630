// ----------------------------------------------------------------------
// rmu_xbar_fwd.sv : bank arbitration and forward crossbar (XB, TL)
// ----------------------------------------------------------------------

module rmu_xbar_fwd
  import rmu_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // XB stage
  input  logic                               xb_valid,
  input  pass_t                              xb_pass,
  input  logic [LANES-1:0][PV_BITS-1:0]      gen_pv,
  input  logic [LANES-1:0][VPN_BITS-1:0]     gen_vpn,
  input  logic [LANES-1:0][LANE_BITS-1:0]    gen_bank,
  input  logic [LANES-1:0][LANES-1:0]        gen_same_vpn,
  input  logic                               inject_tlb_parity,

  // TLB bank pins
  output logic [LANES-1:0]                   bank_lookup_valid,
  output logic [LANES-1:0][VPN_BITS-1:0]     bank_lookup_vpn,
  output logic [LANES-1:0]                   bank_fill_valid,
  output logic [VPN_BITS-1:0]                bank_fill_vpn,
  output logic [PPN_BITS-1:0]                bank_fill_ppn,
  output logic                               bank_inject_parity,
  input  logic [LANES-1:0]                   bank_hit,
  input  logic [LANES-1:0][PPN_BITS-1:0]     bank_ppn,
  input  logic [LANES-1:0]                   bank_parity,

  // RX stage
  output logic                               rx_valid,
  output pass_t                              rx_pass,
  output lanes_t                             rx_lanes,
  output logic [LANES-1:0]                   rx_hit,
  output logic [LANES-1:0][PPN_BITS-1:0]     rx_ppn,

  output logic                               tlb_parity
);

  // ----------------------------------------------------------------------
  // Lanes that need a lookup
  // ----------------------------------------------------------------------

  logic             lanes_live;
  logic [LANES-1:0] fwd_match;
  logic [LANES-1:0] request;

  assign lanes_live = xb_valid & ~xb_pass.fill & ~xb_pass.fault & ~xb_pass.desc_miss;

  // Lanes on the forwarded page take the walk result and skip the lookup
  for (genvar j = 0; j < LANES; j++) begin : gen_request
    assign fwd_match[j] = lanes_live & xb_pass.fwd_valid & xb_pass.pending[j] & (gen_vpn[j] == xb_pass.fwd_vpn);
    assign request[j]   = lanes_live & xb_pass.pending[j] & ~fwd_match[j];
  end

  // ----------------------------------------------------------------------
  // Per-bank arbitration
  // ----------------------------------------------------------------------

  // The lowest requesting lane of a bank wins, and every lane on its page
  // is served by the same lookup.
  logic [LANES-1:0] win;
  logic [LANES-1:0] served;

  for (genvar i = 0; i < LANES; i++) begin : gen_win
    logic [LANES-1:0] lower_same_bank;
    for (genvar k = 0; k < LANES; k++) begin : gen_lower
      if (k < i) begin : gen_cmp
        assign lower_same_bank[k] = request[k] & (gen_bank[k] == gen_bank[i]);
      end else begin : gen_none
        assign lower_same_bank[k] = 1'b0;
      end
    end
    assign win[i] = request[i] & ~|lower_same_bank;
  end

  for (genvar j = 0; j < LANES; j++) begin : gen_served
    logic [LANES-1:0] merged;
    for (genvar i = 0; i < LANES; i++) begin : gen_merge
      if (i < j) begin : gen_cmp
        assign merged[i] = win[i] & gen_same_vpn[i][j];
      end else if (i == j) begin : gen_self
        assign merged[i] = win[j];
      end else begin : gen_none
        assign merged[i] = 1'b0;
      end
    end
    assign served[j] = request[j] & |merged;
  end

  // ----------------------------------------------------------------------
  // Forward crossbar
  // ----------------------------------------------------------------------

  logic fill_live;

  assign fill_live = xb_valid & xb_pass.fill;

  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      bank_lookup_valid[b] = 1'b0;
      bank_lookup_vpn[b]   = '0;
      for (int i = 0; i < LANES; i++) begin
        if (win[i] && gen_bank[i] == LANE_BITS'(b)) begin
          bank_lookup_valid[b] = 1'b1;
          bank_lookup_vpn[b]   = bank_lookup_vpn[b] | gen_vpn[i];
        end
      end
      bank_fill_valid[b] = fill_live & (xb_pass.fwd_vpn[LANE_BITS-1:0] == LANE_BITS'(b));
    end
  end

  assign bank_fill_vpn      = xb_pass.fwd_vpn;
  assign bank_fill_ppn      = xb_pass.fwd_ppn;
  assign bank_inject_parity = inject_tlb_parity;

  // ----------------------------------------------------------------------
  // TL and RX stage registers
  // ----------------------------------------------------------------------

  lanes_t xb_lanes;
  logic   tl_valid;
  pass_t  tl_pass;
  lanes_t tl_lanes;

  assign xb_lanes.bank_active = bank_lookup_valid;
  assign xb_lanes.served      = served;
  assign xb_lanes.fwd_match   = fwd_match;
  assign xb_lanes.bank        = gen_bank;
  assign xb_lanes.pv          = gen_pv;

  rmu_stage_reg #(
    .WIDTH ($bits(pass_t) + $bits(lanes_t))
  ) u_tl (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (xb_valid),
    .in_data   ({xb_pass, xb_lanes}),
    .out_valid (tl_valid),
    .out_data  ({tl_pass, tl_lanes})
  );

  rmu_stage_reg #(
    .WIDTH ($bits(pass_t) + $bits(lanes_t) + LANES + LANES * PPN_BITS)
  ) u_rx (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (tl_valid),
    .in_data   ({tl_pass, tl_lanes, bank_hit, bank_ppn}),
    .out_valid (rx_valid),
    .out_data  ({rx_pass, rx_lanes, rx_hit, rx_ppn})
  );

  assign tlb_parity = tl_valid & |(bank_parity & tl_lanes.bank_active);

endmodule

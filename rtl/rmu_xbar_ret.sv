// ----------------------------------------------------------------------
// rmu_xbar_ret.sv : return crossbar, beat output and search request
// ----------------------------------------------------------------------

module rmu_xbar_ret
  import rmu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // RX stage
  input  logic                           rx_valid,
  input  pass_t                          rx_pass,
  input  lanes_t                         rx_lanes,
  input  logic [LANES-1:0]               rx_hit,
  input  logic [LANES-1:0][PPN_BITS-1:0] rx_ppn,

  // Miss table search
  output logic                           search_valid,
  output logic                           search_kind,
  output logic [SPN_BITS-1:0]            search_page,
  input  logic                           search_ready,
  input  logic                           search_wait,
  input  logic [ENTRY_BITS-1:0]          search_entry,
  input  result_t                        search_result,

  // Element request link
  output logic                           el_req_valid,
  output logic [LANES-1:0]               el_req_mask,
  output logic [LANES-1:0]               el_req_fault,
  output logic [TAG_BITS-1:0]            el_req_tag,
  output logic [1:0]                     el_req_size,
  output logic [LANES*PA_BITS-1:0]       el_req_addr,
  output logic                           beat_fault,
  output logic                           credit_return,

  // Slot update
  output logic                           update_valid,
  output logic [SLOT_BITS-1:0]           update_slot,
  output logic                           update_release,
  output logic [LANES-1:0]               update_pending,
  output logic                           update_desc_known,
  output logic                           update_desc_fault,
  output logic [DESC_BITS-1:0]           update_desc,
  output logic                           update_fwd_valid,
  output logic                           update_fwd_fault,
  output logic [VPN_BITS-1:0]            update_fwd_vpn,
  output logic [PPN_BITS-1:0]            update_fwd_ppn,
  output logic                           update_ready,
  output logic                           update_wait,
  output logic [ENTRY_BITS-1:0]          update_entry
);

  // ----------------------------------------------------------------------
  // Return crossbar
  // ----------------------------------------------------------------------

  logic                           line_valid;
  logic [LANES-1:0]               lane_hit;
  logic [LANES-1:0]               lane_miss;
  logic [LANES-1:0][PPN_BITS-1:0] lane_ppn;

  assign line_valid = rx_valid & ~rx_pass.fill;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_hit[j]  = 1'b0;
      lane_ppn[j]  = '0;
      for (int b = 0; b < LANES; b++) begin
        if (rx_lanes.bank[j] == LANE_BITS'(b)) begin
          lane_hit[j] = rx_hit[b];
          lane_ppn[j] = rx_ppn[b];
        end
      end
      lane_hit[j]  = lane_hit[j] & rx_lanes.served[j];
      lane_miss[j] = rx_lanes.served[j] & ~lane_hit[j];
    end
  end

  // ----------------------------------------------------------------------
  // Lanes resolved by this pass
  // ----------------------------------------------------------------------

  logic [LANES-1:0]         resolved;
  logic [LANES-1:0]         faulted;
  logic [LANES-1:0]         remaining;
  logic                     beat;
  logic [LANES*PA_BITS-1:0] address;

  assign resolved  = rx_pass.fault ? '1 : (lane_hit | rx_lanes.fwd_match);
  assign faulted   = rx_pass.fault ? '1 : (rx_pass.fwd_fault ? rx_lanes.fwd_match : '0);
  assign remaining = rx_pass.pending & ~resolved;
  assign beat      = line_valid & |resolved;
  assign beat_fault = beat & |faulted;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      address[j*PA_BITS +: PA_BITS] = '0;
      if (lane_hit[j]) begin
        address[j*PA_BITS +: PA_BITS] = {lane_ppn[j], rx_lanes.pv[j][11:0]};
      end else if (rx_lanes.fwd_match[j] && !rx_pass.fwd_fault) begin
        address[j*PA_BITS +: PA_BITS] = {rx_pass.fwd_ppn, rx_lanes.pv[j][11:0]};
      end
    end
  end

  // ----------------------------------------------------------------------
  // Miss search request
  // ----------------------------------------------------------------------

  // Only the first missing lane searches, because the table takes one search
  // per cycle. The other missing lanes look up again on the replay.
  logic                 any_miss;
  logic [LANES-1:0]     first_miss;
  logic [VPN_BITS-1:0]  miss_vpn;

  rmu_first_one #(
    .WIDTH      (LANES),
    .INDEX_BITS (LANE_BITS)
  ) u_miss_pick (
    .request (lane_miss),
    .any     (any_miss),
    .onehot  (first_miss),
    .index   ()
  );

  always_comb begin
    miss_vpn = '0;
    for (int j = 0; j < LANES; j++) begin
      if (first_miss[j]) begin
        miss_vpn = miss_vpn | rx_lanes.pv[j][PV_BITS-1:12];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      el_req_valid  <= 1'b0;
      el_req_mask   <= '0;
      el_req_fault  <= '0;
      el_req_tag    <= '0;
      el_req_size   <= '0;
      el_req_addr   <= '0;
      credit_return <= 1'b0;
    end else begin
      el_req_valid  <= beat;
      el_req_mask   <= beat ? resolved : '0;
      el_req_fault  <= beat ? faulted : '0;
      el_req_tag    <= beat ? rx_pass.tag : '0;
      el_req_size   <= (beat && !rx_pass.fault) ? rx_pass.desc[40:39] : 2'd0;
      el_req_addr   <= beat ? address : '0;
      credit_return <= line_valid & ~beat;
    end
  end

  // ----------------------------------------------------------------------
  // Search and slot update register
  // ----------------------------------------------------------------------

  // The search request is registered here, and the miss table searches in
  // the next cycle. That cycle also writes the slot, so the search outcome
  // reaches the slot on the same edge as the registered lane state.
  logic                 request_desc_miss;
  logic [DESC_BITS-1:0] request_desc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid      <= 1'b0;
      update_slot       <= '0;
      update_release    <= 1'b0;
      update_pending    <= '0;
      request_desc_miss <= 1'b0;
      request_desc      <= '0;
      search_valid      <= 1'b0;
      search_kind       <= 1'b0;
      search_page       <= '0;
    end else begin
      update_valid <= line_valid;
      search_valid <= line_valid & (rx_pass.desc_miss | any_miss);
      if (line_valid) begin
        update_slot       <= rx_pass.slot;
        update_release    <= ~rx_pass.desc_miss & (remaining == '0);
        update_pending    <= remaining;
        request_desc_miss <= rx_pass.desc_miss;
        request_desc      <= rx_pass.desc;
        search_kind       <= rx_pass.desc_miss ? KIND_DESC : KIND_PV;
        search_page       <= rx_pass.desc_miss ? rx_pass.line[LINE_BITS-1:6] : SPN_BITS'(miss_vpn);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Slot update from the search
  // ----------------------------------------------------------------------

  logic desc_forward;
  logic fwd_forward;

  assign desc_forward = request_desc_miss & search_ready;
  assign fwd_forward  = ~request_desc_miss & search_ready;

  assign update_desc_known = ~request_desc_miss | desc_forward;
  assign update_desc_fault = desc_forward & search_result.fault;
  assign update_desc       = request_desc_miss ? search_result.data : request_desc;
  assign update_fwd_valid  = fwd_forward;
  assign update_fwd_fault  = search_result.fault;
  assign update_fwd_vpn    = search_result.vpn;
  assign update_fwd_ppn    = search_result.data[PPN_BITS-1:0];
  assign update_ready      = search_ready | ~search_valid;
  assign update_wait       = search_wait;
  assign update_entry      = search_entry;

endmodule

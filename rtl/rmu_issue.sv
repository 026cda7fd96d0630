// ----------------------------------------------------------------------
// rmu_issue.sv : issue arbiter, element credits and IS stage
// ----------------------------------------------------------------------

module rmu_issue
  import rmu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // FIFO head line request
  input  logic                  head_line_valid,
  input  logic [TAG_BITS-1:0]   head_tag,
  input  logic [LINE_BITS-1:0]  head_line,
  input  logic                  head_region_fault,
  output logic                  line_pop,

  // Line slots
  input  logic [SLOT_COUNT-1:0] slot_free,
  input  logic [SLOT_COUNT-1:0] slot_ready,
  output logic [SLOT_COUNT-1:0] replay_select,
  input  pass_t                 replay_pass,
  output logic                  alloc_valid,
  output logic [SLOT_COUNT-1:0] alloc_select,
  output logic                  replay_valid,

  // Fill requests from the miss table
  input  logic                  fill_request,
  input  logic [SPN_BITS-1:0]   fill_page,
  input  result_t               fill_result,
  output logic                  fill_grant,

  // Descriptor cache pins
  output logic                  dc_lookup_valid,
  output logic [SPN_BITS-1:0]   dc_lookup_spn,
  output logic                  dc_fill_valid,
  output logic                  dc_fill_phase,
  output logic [SPN_BITS-1:0]   dc_fill_spn,
  output logic [DESC_BITS-1:0]  dc_fill_desc,

  // Element credits
  input  logic                  el_credit,
  input  logic                  credit_return,
  output logic                  el_link_up,

  // DL stage
  output logic                  dl_valid,
  output pass_t                 dl_pass
);

  // ----------------------------------------------------------------------
  // Element credits
  // ----------------------------------------------------------------------

  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_ok;
  logic                   credit_take;

  assign credit_ok = credits != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits    <= '0;
      el_link_up <= 1'b0;
    end else begin
      credits    <= credits - CREDIT_BITS'(credit_take) + CREDIT_BITS'(el_credit) + CREDIT_BITS'(credit_return);
      el_link_up <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Slot selection
  // ----------------------------------------------------------------------

  logic                  any_ready;
  logic                  any_free;
  logic [SLOT_BITS-1:0]  alloc_slot;
  logic [SLOT_BITS-1:0]  replay_slot;

  // Fixed priority is enough for replays, because no FIFO line issues while
  // any slot is ready and every replay resolves a lane or waits on a walk.
  rmu_first_one #(
    .WIDTH      (SLOT_COUNT),
    .INDEX_BITS (SLOT_BITS)
  ) u_ready_pick (
    .request (slot_ready),
    .any     (any_ready),
    .onehot  (replay_select),
    .index   (replay_slot)
  );

  rmu_first_one #(
    .WIDTH      (SLOT_COUNT),
    .INDEX_BITS (SLOT_BITS)
  ) u_free_pick (
    .request (slot_free),
    .any     (any_free),
    .onehot  (alloc_select),
    .index   (alloc_slot)
  );

  // ----------------------------------------------------------------------
  // Arbitration
  // ----------------------------------------------------------------------

  // Priority: second bubble of a descriptor fill, a fill, a ready replay,
  // then the FIFO head.
  logic                 fill_second;
  logic [SPN_BITS-1:0]  fill_second_spn;
  logic [DESC_BITS-1:0] fill_second_desc;
  logic                 fill_first;
  logic                 tlb_fill;

  assign fill_grant   = ~fill_second & fill_request;
  assign fill_first   = fill_grant & (fill_result.kind == KIND_DESC);
  assign tlb_fill     = fill_grant & (fill_result.kind == KIND_PV);
  assign replay_valid = ~fill_second & ~fill_request & any_ready & credit_ok;
  assign alloc_valid  = ~fill_second & ~fill_request & ~any_ready & credit_ok & head_line_valid & any_free;
  assign line_pop     = alloc_valid;
  assign credit_take  = replay_valid | alloc_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_second      <= 1'b0;
      fill_second_spn  <= '0;
      fill_second_desc <= '0;
    end else begin
      fill_second <= fill_first;
      if (fill_first) begin
        fill_second_spn  <= fill_page;
        fill_second_desc <= fill_result.data;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Descriptor cache pins
  // ----------------------------------------------------------------------

  assign dc_lookup_valid = (alloc_valid & ~head_region_fault) | (replay_valid & replay_pass.lookup);
  assign dc_lookup_spn   = any_ready ? replay_pass.line[LINE_BITS-1:6] : head_line[LINE_BITS-1:6];
  assign dc_fill_valid   = fill_first | fill_second;
  assign dc_fill_phase   = fill_second;
  assign dc_fill_spn     = fill_second ? fill_second_spn : fill_page;
  assign dc_fill_desc    = fill_second ? fill_second_desc : fill_result.data;

  // ----------------------------------------------------------------------
  // Pass formed at IS
  // ----------------------------------------------------------------------

  pass_t issue_pass;
  logic  issue_valid;

  always_comb begin
    issue_pass = '0;
    if (tlb_fill) begin
      issue_pass.fill    = 1'b1;
      issue_pass.fwd_vpn = fill_result.vpn;
      issue_pass.fwd_ppn = fill_result.data[PPN_BITS-1:0];
    end else if (any_ready) begin
      issue_pass      = replay_pass;
      issue_pass.slot = replay_slot;
    end else begin
      issue_pass.slot    = alloc_slot;
      issue_pass.tag     = head_tag;
      issue_pass.line    = head_line;
      issue_pass.pending = '1;
      issue_pass.lookup  = ~head_region_fault;
      issue_pass.fault   = head_region_fault;
    end
  end

  assign issue_valid = tlb_fill | replay_valid | alloc_valid;

  rmu_stage_reg #(
    .WIDTH ($bits(pass_t))
  ) u_dl (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (issue_valid),
    .in_data   (issue_pass),
    .out_valid (dl_valid),
    .out_data  (dl_pass)
  );

endmodule

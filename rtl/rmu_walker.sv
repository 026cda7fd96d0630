// ----------------------------------------------------------------------
// rmu_walker.sv : descriptor and PV table walker
// ----------------------------------------------------------------------

module rmu_walker
  import rmu_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Walk start from the miss table
  input  logic                 start_valid,
  input  logic [ID_BITS-1:0]   start_entry,
  input  logic                 start_kind,
  // A descriptor word is 8-byte aligned, so address bits 2:0 are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PA_BITS-1:0]   start_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [VPN_BITS-1:0]  start_vpn,

  // Walk result
  output logic                 done_valid,
  output logic [ID_BITS-1:0]   done_entry,
  output logic                 done_fault,
  output logic [63:0]          done_data,

  // Configuration and status
  input  logic [PPN_BITS-1:0]  pv_root,
  input  logic                 walk_cache_inv,
  output logic                 busy,
  output logic                 link_up,

  // Table link
  output logic                 tbl_req_valid,
  output logic [63:0]          tbl_req_data,
  input  logic                 tbl_req_credit,
  input  logic                 tbl_rsp_valid,
  input  logic [ID_BITS-1:0]   tbl_rsp_id,
  input  logic                 tbl_rsp_err,
  input  logic [511:0]         tbl_rsp_data
);

  // ----------------------------------------------------------------------
  // Start register
  // ----------------------------------------------------------------------

  logic                start_q_valid;
  logic [ID_BITS-1:0]  start_q_entry;
  logic                start_q_kind;
  logic [PA_BITS-1:3]  start_q_addr;
  logic [VPN_BITS-1:0] start_q_vpn;

  rmu_stage_reg #(
    .WIDTH (ID_BITS + 1 + PA_BITS - 3 + VPN_BITS)
  ) u_start_reg (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (start_valid),
    .in_data   ({start_entry, start_kind, start_addr[PA_BITS-1:3], start_vpn}),
    .out_valid (start_q_valid),
    .out_data  ({start_q_entry, start_q_kind, start_q_addr, start_q_vpn})
  );

  // ----------------------------------------------------------------------
  // Walk cache lookup and first level
  // ----------------------------------------------------------------------

  logic                level2_hit;
  logic [PPN_BITS-1:0] level2_page;
  logic                level1_hit;
  logic [PPN_BITS-1:0] level1_page;

  logic                fill_valid;
  logic                fill_level1;
  logic [17:0]         fill_key;
  logic [PPN_BITS-1:0] fill_page;

  rmu_walk_cache #(
    .ENTRIES (16)
  ) u_walk_cache (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .invalidate         (walk_cache_inv),
    .lookup_key         (start_q_vpn[26:9]),
    .lookup_level2_hit  (level2_hit),
    .lookup_level2_page (level2_page),
    .lookup_level1_hit  (level1_hit),
    .lookup_level1_page (level1_page),
    .fill_valid         (fill_valid),
    .fill_level1        (fill_level1),
    .fill_key           (fill_key),
    .fill_page          (fill_page)
  );

  // A descriptor read is walked as a single level-0 read, with the word's
  // page in the page field and its index (address bits 11:3) in VPN[8:0].
  logic [1:0]          first_level;
  logic [PPN_BITS-1:0] first_page;
  logic [VPN_BITS-1:0] first_vpn;

  always_comb begin
    first_vpn = start_q_vpn;
    if (start_q_kind == KIND_DESC) begin
      first_level    = 2'd0;
      first_page     = start_q_addr[47:12];
      first_vpn[8:0] = start_q_addr[11:3];
    end else if (level1_hit) begin
      first_level = 2'd0;
      first_page  = level1_page;
    end else if (level2_hit) begin
      first_level = 2'd1;
      first_page  = level2_page;
    end else begin
      first_level = 2'd2;
      first_page  = pv_root;
    end
  end

  // ----------------------------------------------------------------------
  // Walk entries
  // ----------------------------------------------------------------------

  logic [MISS_DEPTH-1:0]                open;
  logic [MISS_DEPTH-1:0]                pending;
  logic [MISS_DEPTH-1:0]                outstanding;
  logic [MISS_DEPTH-1:0]                kind;
  logic [MISS_DEPTH-1:0][1:0]           level;
  logic [MISS_DEPTH-1:0][PPN_BITS-1:0]  page;
  logic [MISS_DEPTH-1:0][VPN_BITS-1:0]  vpn;
  logic [MISS_DEPTH-1:0][2:0]           word_index;
  logic [MISS_DEPTH-1:0][LINE_BITS-1:0] line;
  logic [MISS_DEPTH-1:0][17:0]          walk_key;

  logic [MISS_DEPTH-1:0] start_write;
  logic [MISS_DEPTH-1:0] descend_write;
  logic [MISS_DEPTH-1:0] finish_write;
  logic [MISS_DEPTH-1:0] answer_write;
  logic [MISS_DEPTH-1:0] issue_grant;

  logic                word_valid;
  logic [ID_BITS-1:0]  word_id;
  logic                word_err;
  logic [63:0]         word_data;
  logic                descend;
  logic                finish;
  logic                answer;

  for (genvar e = 0; e < MISS_DEPTH; e++) begin : gen_entry
    logic [8:0] table_index;

    assign start_write[e]   = start_q_valid & (start_q_entry == ID_BITS'(e));
    assign descend_write[e] = descend & (word_id == ID_BITS'(e));
    assign finish_write[e]  = finish & (word_id == ID_BITS'(e));
    assign answer_write[e]  = answer & (word_id == ID_BITS'(e));

    // Table page, written at start and at each level
    logic page_clk;

    rmu_clock_gate u_page_gate (
      .clk       (core_clk),
      .enable    (start_write[e] | descend_write[e]),
      .scan_en   (scan_en),
      .gated_clk (page_clk)
    );

    logic [PPN_BITS-1:0] entry_page;

    always_ff @(posedge page_clk) begin
      entry_page <= start_write[e] ? first_page : word_data[47:12];
    end

    assign page[e] = entry_page;

    // VPN, written at start
    logic vpn_clk;

    rmu_clock_gate u_vpn_gate (
      .clk       (core_clk),
      .enable    (start_write[e]),
      .scan_en   (scan_en),
      .gated_clk (vpn_clk)
    );

    logic [VPN_BITS-1:0] entry_vpn;

    always_ff @(posedge vpn_clk) begin
      entry_vpn <= first_vpn;
    end

    assign vpn[e] = entry_vpn;

    // Next read
    assign table_index = (level[e] == 2'd2) ? vpn[e][26:18] : (level[e] == 2'd1) ? vpn[e][17:9] : vpn[e][8:0];

    assign line[e]       = {page[e], table_index[8:3]};
    assign word_index[e] = table_index[2:0];
    assign walk_key[e]   = vpn[e][26:9];
  end

  // ----------------------------------------------------------------------
  // Walk state
  // ----------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      open        <= '0;
      pending     <= '0;
      outstanding <= '0;
      kind        <= '0;
      level       <= '0;
    end else begin
      for (int e = 0; e < MISS_DEPTH; e++) begin
        if (start_write[e]) begin
          open[e]  <= 1'b1;
          kind[e]  <= start_q_kind;
          level[e] <= first_level;
        end else if (finish_write[e]) begin
          open[e] <= 1'b0;
        end else if (descend_write[e]) begin
          level[e] <= level[e] - 2'd1;
        end

        if (start_write[e] | descend_write[e]) begin
          pending[e] <= 1'b1;
        end else if (issue_grant[e]) begin
          pending[e] <= 1'b0;
        end

        if (issue_grant[e]) begin
          outstanding[e] <= 1'b1;
        end else if (answer_write[e]) begin
          outstanding[e] <= 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Read issue
  // ----------------------------------------------------------------------

  // Round robin: the lowest pending entry at or above the pointer, else
  // the lowest pending entry.
  logic                  credit_ok;
  logic [ID_BITS-1:0]    issue_pointer;
  logic [MISS_DEPTH-1:0] upper_request;
  logic                  upper_any;
  logic [MISS_DEPTH-1:0] upper_grant;
  logic [ID_BITS-1:0]    upper_index;
  logic                  lower_any;
  logic [MISS_DEPTH-1:0] lower_grant;
  logic [ID_BITS-1:0]    lower_index;
  logic                  issue_valid;
  logic [ID_BITS-1:0]    issue_id;
  logic [LINE_BITS-1:0]  issue_line;

  for (genvar e = 0; e < MISS_DEPTH; e++) begin : gen_upper
    assign upper_request[e] = pending[e] & (ID_BITS'(e) >= issue_pointer);
  end

  rmu_first_one #(
    .WIDTH      (MISS_DEPTH),
    .INDEX_BITS (ID_BITS)
  ) u_upper_first (
    .request (upper_request),
    .any     (upper_any),
    .onehot  (upper_grant),
    .index   (upper_index)
  );

  rmu_first_one #(
    .WIDTH      (MISS_DEPTH),
    .INDEX_BITS (ID_BITS)
  ) u_lower_first (
    .request (pending),
    .any     (lower_any),
    .onehot  (lower_grant),
    .index   (lower_index)
  );

  assign issue_valid = credit_ok & lower_any;
  assign issue_grant = {MISS_DEPTH{credit_ok}} & (upper_any ? upper_grant : lower_grant);
  assign issue_id    = upper_any ? upper_index : lower_index;

  always_comb begin
    issue_line = '0;
    for (int e = 0; e < MISS_DEPTH; e++) begin
      issue_line = issue_line | (line[e] & {LINE_BITS{issue_grant[e]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issue_pointer <= '0;
    end else if (issue_valid) begin
      issue_pointer <= issue_id + 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Table port
  // ----------------------------------------------------------------------

  logic [ID_BITS-1:0] arriving_id;
  logic [2:0]         arriving_word_index;

  always_comb begin
    arriving_word_index = '0;
    for (int e = 0; e < MISS_DEPTH; e++) begin
      if (arriving_id == ID_BITS'(e)) begin
        arriving_word_index = word_index[e];
      end
    end
  end

  rmu_table_port u_table_port (
    .core_clk            (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .issue_valid         (issue_valid),
    .issue_id            (issue_id),
    .issue_line          (issue_line),
    .credit_ok           (credit_ok),
    .arriving_id         (arriving_id),
    .arriving_word_index (arriving_word_index),
    .word_valid          (word_valid),
    .word_id             (word_id),
    .word_err            (word_err),
    .word_data           (word_data),
    .link_up             (link_up),
    .tbl_req_valid       (tbl_req_valid),
    .tbl_req_data        (tbl_req_data),
    .tbl_req_credit      (tbl_req_credit),
    .tbl_rsp_valid       (tbl_rsp_valid),
    .tbl_rsp_id          (tbl_rsp_id),
    .tbl_rsp_err         (tbl_rsp_err),
    .tbl_rsp_data        (tbl_rsp_data)
  );

  // ----------------------------------------------------------------------
  // Response word against its walk
  // ----------------------------------------------------------------------

  // A word is dropped unless its entry's read was on the link by the cycle
  // in which the response arrived. Reads granted in the two cycles before
  // the word's stage were not, and the request register and its copy
  // still hold them.
  logic               request_valid;
  logic [ID_BITS-1:0] request_id;
  logic               request_old_valid;
  logic [ID_BITS-1:0] request_old_id;
  logic               request_recent;

  assign request_valid = tbl_req_valid;
  assign request_id    = tbl_req_data[48 +: ID_BITS];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_old_valid <= 1'b0;
      request_old_id    <= '0;
    end else begin
      request_old_valid <= request_valid;
      request_old_id    <= request_id;
    end
  end

  assign request_recent = (request_valid & (request_id == word_id)) | (request_old_valid & (request_old_id == word_id));

  logic                word_kind;
  logic [1:0]          word_level;
  logic [17:0]         word_key;
  logic                word_fault;
  logic                word_last;

  always_comb begin
    answer     = 1'b0;
    word_kind  = 1'b0;
    word_level = 2'd0;
    word_key   = '0;
    for (int e = 0; e < MISS_DEPTH; e++) begin
      if (word_id == ID_BITS'(e)) begin
        answer     = word_valid & outstanding[e] & ~request_recent;
        word_kind  = kind[e];
        word_level = level[e];
        word_key   = walk_key[e];
      end
    end
  end

  assign word_fault = word_err | ((word_kind == KIND_PV) & ~word_data[0]);
  assign word_last  = (word_kind == KIND_DESC) | (word_level == 2'd0);
  assign finish     = answer & (word_fault | word_last);
  assign descend    = answer & ~word_fault & ~word_last;

  // ----------------------------------------------------------------------
  // Walk cache fill
  // ----------------------------------------------------------------------

  assign fill_valid  = descend;
  assign fill_level1 = word_level == 2'd1;
  assign fill_key    = word_key;
  assign fill_page   = word_data[47:12];

  // ----------------------------------------------------------------------
  // Result register
  // ----------------------------------------------------------------------

  logic [63:0] result_data;

  assign result_data = (word_kind == KIND_PV) ? {28'b0, word_data[47:12]} : word_data;

  rmu_stage_reg #(
    .WIDTH (ID_BITS + 1 + 64)
  ) u_done_reg (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (finish),
    .in_data   ({word_id, word_fault, result_data}),
    .out_valid (done_valid),
    .out_data  ({done_entry, done_fault, done_data})
  );

  assign busy = start_q_valid | (|open) | done_valid;

endmodule

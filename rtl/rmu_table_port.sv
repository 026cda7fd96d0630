// ----------------------------------------------------------------------
// rmu_table_port.sv : table link registers, credits and word select
// ----------------------------------------------------------------------

module rmu_table_port
  import rmu_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Read requests from the walker
  input  logic                 issue_valid,
  input  logic [ID_BITS-1:0]   issue_id,
  input  logic [LINE_BITS-1:0] issue_line,
  output logic                 credit_ok,

  // Word index lookup of the arriving response
  output logic [ID_BITS-1:0]   arriving_id,
  input  logic [2:0]           arriving_word_index,

  // Selected response word
  output logic                 word_valid,
  output logic [ID_BITS-1:0]   word_id,
  output logic                 word_err,
  output logic [63:0]          word_data,

  // Table link
  output logic                 link_up,
  output logic                 tbl_req_valid,
  output logic [63:0]          tbl_req_data,
  input  logic                 tbl_req_credit,
  input  logic                 tbl_rsp_valid,
  input  logic [ID_BITS-1:0]   tbl_rsp_id,
  input  logic                 tbl_rsp_err,
  input  logic [511:0]         tbl_rsp_data
);

  // ----------------------------------------------------------------------
  // Link up
  // ----------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      link_up <= 1'b0;
    end else begin
      link_up <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Credits
  // ----------------------------------------------------------------------

  logic                   credit_return;
  logic [CREDIT_BITS-1:0] credits;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits       <= '0;
    end else begin
      credit_return <= tbl_req_credit;
      credits       <= credits + CREDIT_BITS'(credit_return) - CREDIT_BITS'(issue_valid);
    end
  end

  assign credit_ok = credits != '0;

  // ----------------------------------------------------------------------
  // Request register
  // ----------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tbl_req_valid <= 1'b0;
      tbl_req_data  <= '0;
    end else begin
      tbl_req_valid <= issue_valid;
      tbl_req_data  <= {11'b0, issue_id, issue_line, 6'b0};
    end
  end

  // ----------------------------------------------------------------------
  // Response register
  // ----------------------------------------------------------------------

  logic                 response_valid;
  logic [ID_BITS-1:0]   response_id;
  logic                 response_err;
  logic [7:0]           response_select;
  logic [511:0]         response_line;
  logic                 response_clk;

  assign arriving_id = tbl_rsp_id;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= tbl_rsp_valid;
    end
  end

  rmu_clock_gate u_response_gate (
    .clk       (core_clk),
    .enable    (tbl_rsp_valid),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  // The word index is looked up as the response arrives and kept one-hot,
  // so the select of the next cycle starts at flops and only needs its
  // fanout tree. The payload has no reset, because nothing reads it
  // unless response_valid, which is reset, marks it.
  always_ff @(posedge response_clk) begin
    response_id     <= tbl_rsp_id;
    response_err    <= tbl_rsp_err;
    response_select <= 8'b1 << arriving_word_index;
    response_line   <= tbl_rsp_data;
  end

  // ----------------------------------------------------------------------
  // Word select
  // ----------------------------------------------------------------------

  logic [63:0] response_word;

  always_comb begin
    response_word = '0;
    for (int w = 0; w < 8; w++) begin
      response_word = response_word | (response_line[64*w +: 64] & {64{response_select[w]}});
    end
  end

  rmu_stage_reg #(
    .WIDTH (ID_BITS + 1 + 64)
  ) u_word_reg (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (response_valid),
    .in_data   ({response_id, response_err, response_word}),
    .out_valid (word_valid),
    .out_data  ({word_id, word_err, word_data})
  );

endmodule

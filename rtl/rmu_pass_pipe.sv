// ----------------------------------------------------------------------
// rmu_pass_pipe.sv : DL to XB stage registers and descriptor select
// ----------------------------------------------------------------------

module rmu_pass_pipe
  import rmu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // DL stage
  input  logic                 dl_valid,
  input  pass_t                dl_pass,

  // Descriptor cache result in DE
  input  logic                 dc_result_hit,
  input  logic [DESC_BITS-1:0] dc_result_desc,

  // Element generator inputs in G1
  output logic                 gen_valid,
  output logic [PV_BITS-1:0]   gen_base,
  output logic [1:0]           gen_size,
  output logic [15:0]          gen_stride,
  output logic [5:0]           gen_line,

  // XB stage
  output logic                 xb_valid,
  output pass_t                xb_pass
);

  // ----------------------------------------------------------------------
  // DE
  // ----------------------------------------------------------------------

  logic  de_valid;
  pass_t de_pass;
  pass_t de_resolved;

  rmu_stage_reg #(
    .WIDTH ($bits(pass_t))
  ) u_de (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (dl_valid),
    .in_data   (dl_pass),
    .out_valid (de_valid),
    .out_data  (de_pass)
  );

  // Descriptor from the cache on a lookup, else the one the slot carried
  always_comb begin
    de_resolved = de_pass;
    if (de_pass.lookup) begin
      de_resolved.desc      = dc_result_desc;
      de_resolved.desc_miss = ~dc_result_hit;
    end
  end

  // ----------------------------------------------------------------------
  // G1
  // ----------------------------------------------------------------------

  logic  g1_valid;
  pass_t g1_pass;

  rmu_stage_reg #(
    .WIDTH ($bits(pass_t))
  ) u_g1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (de_valid),
    .in_data   (de_resolved),
    .out_valid (g1_valid),
    .out_data  (g1_pass)
  );

  assign gen_valid  = g1_valid & ~g1_pass.fill & ~g1_pass.fault & ~g1_pass.desc_miss;
  assign gen_base   = g1_pass.desc[38:0];
  assign gen_size   = g1_pass.desc[40:39];
  assign gen_stride = g1_pass.desc[56:41];
  assign gen_line   = g1_pass.line[5:0];

  // ----------------------------------------------------------------------
  // G2 and XB
  // ----------------------------------------------------------------------

  logic  g2_valid;
  pass_t g2_pass;

  rmu_stage_reg #(
    .WIDTH ($bits(pass_t))
  ) u_g2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (g1_valid),
    .in_data   (g1_pass),
    .out_valid (g2_valid),
    .out_data  (g2_pass)
  );

  rmu_stage_reg #(
    .WIDTH ($bits(pass_t))
  ) u_xb (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (g2_valid),
    .in_data   (g2_pass),
    .out_valid (xb_valid),
    .out_data  (xb_pass)
  );

endmodule

// ----------------------------------------------------------------------
// rmu_elem_gen.sv : eight element address generators, G1 and G2
// ----------------------------------------------------------------------

module rmu_elem_gen
  import rmu_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // G1 inputs
  input  logic                           in_valid,
  input  logic [PV_BITS-1:0]             in_base,
  input  logic [1:0]                     in_size,
  input  logic [15:0]                    in_stride,
  input  logic [5:0]                     in_line,

  // XB inputs
  output logic                           out_valid,
  output logic [LANES-1:0][PV_BITS-1:0]  out_pv,
  output logic [LANES-1:0][VPN_BITS-1:0] out_vpn,
  output logic [LANES-1:0][2:0]          out_bank,
  output logic [LANES-1:0][LANES-1:0]    out_same_vpn
);

  // Stride scaled by the element size, and up to seven times that
  localparam int STEP_BITS   = 19;
  localparam int OFFSET_BITS = 22;
  localparam int PAIRS       = LANES * (LANES - 1) / 2;
  localparam int SEGMENT     = 13;

  localparam int G1_BITS = 2 * PV_BITS + STEP_BITS + 3 * OFFSET_BITS;
  localparam int G2_BITS = LANES * PV_BITS + PAIRS;

  // Position of lane pair (i, j), i < j, in the upper triangle
  function automatic int pair_index(input int i, input int j);
    return i * LANES - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  // Three operands to sum and carry, modulo 2^39
  function automatic logic [2*PV_BITS-1:0] carry_save(
    input logic [PV_BITS-1:0] a,
    input logic [PV_BITS-1:0] b,
    input logic [PV_BITS-1:0] c
  );
    logic [PV_BITS-1:0] sum;
    logic [PV_BITS-1:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Sum of two operands, modulo 2^39, as a carry-select adder of three
  // 13-bit segments, because ABC maps a written-out prefix network back
  // into one long ripple. Each upper segment is formed for both carries,
  // with the carry-in written as a low bit of both operands so that it is
  // not built as an incrementer behind the other sum.
  function automatic logic [PV_BITS-1:0] split_sum(
    input logic [PV_BITS-1:0] a,
    input logic [PV_BITS-1:0] b
  );
    logic [SEGMENT:0]   low;
    logic [SEGMENT:0]   sum_zero;
    logic [SEGMENT+1:0] sum_one;
    logic               carry;
    low                    = {1'b0, a[SEGMENT-1:0]} + {1'b0, b[SEGMENT-1:0]};
    split_sum[SEGMENT-1:0] = low[SEGMENT-1:0];
    carry                  = low[SEGMENT];
    for (int base = SEGMENT; base < PV_BITS; base = base + SEGMENT) begin
      sum_zero = {1'b0, a[base +: SEGMENT]} + {1'b0, b[base +: SEGMENT]};
      sum_one  = {1'b0, a[base +: SEGMENT], 1'b1} + {1'b0, b[base +: SEGMENT], 1'b1};
      split_sum[base +: SEGMENT] = carry ? sum_one[SEGMENT:1] : sum_zero[SEGMENT-1:0];
      carry                      = carry ? sum_one[SEGMENT+1] : sum_zero[SEGMENT];
    end
  endfunction

  // ----------------------------------------------------------------------
  // G1: scaled stride
  // ----------------------------------------------------------------------

  logic [STEP_BITS-1:0] step;
  logic [PV_BITS-1:0]   step_wide;

  assign step      = {{3{in_stride[15]}}, in_stride} << in_size;
  assign step_wide = {{(PV_BITS-STEP_BITS){step[STEP_BITS-1]}}, step};

  // ----------------------------------------------------------------------
  // G1: odd lane multiples
  // ----------------------------------------------------------------------

  // Lanes 2, 4 and 6 are shifts of lanes 1 and 3, so only the three odd
  // multiples need an adder and a register.
  logic [OFFSET_BITS-1:0] step_offset;
  logic [OFFSET_BITS-1:0] offset_3;
  logic [OFFSET_BITS-1:0] offset_5;
  logic [OFFSET_BITS-1:0] offset_7;

  assign step_offset = step_wide[OFFSET_BITS-1:0];
  assign offset_3    = step_offset + (step_offset << 1);
  assign offset_5    = step_offset + (step_offset << 2);
  assign offset_7    = (step_offset << 3) - step_offset;

  // ----------------------------------------------------------------------
  // G1: line base in carry-save form
  // ----------------------------------------------------------------------

  // Base plus 8 x line x step is reduced from seven operands to two by
  // four carry-save levels. The carry-propagate add is left to G2, where
  // it merges with the lane add, so G1 has no long carry chain.
  logic [5:0][PV_BITS-1:0] line_term;

  for (genvar i = 0; i < 6; i++) begin : gen_line_term
    assign line_term[i] = in_line[i] ? (step_wide << (i + 3)) : '0;
  end

  logic [PV_BITS-1:0] level1_sum [2];
  logic [PV_BITS-1:0] level1_carry [2];
  logic [PV_BITS-1:0] level2_sum;
  logic [PV_BITS-1:0] level2_carry;
  logic [PV_BITS-1:0] level3_sum;
  logic [PV_BITS-1:0] level3_carry;
  logic [PV_BITS-1:0] line_sum;
  logic [PV_BITS-1:0] line_carry;

  assign {level1_carry[0], level1_sum[0]} = carry_save(in_base, line_term[0], line_term[1]);
  assign {level1_carry[1], level1_sum[1]} = carry_save(line_term[2], line_term[3], line_term[4]);
  assign {level2_carry, level2_sum}       = carry_save(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign {level3_carry, level3_sum}       = carry_save(level2_sum, level2_carry, level1_carry[1]);
  assign {line_carry, line_sum}           = carry_save(level3_sum, level3_carry, line_term[5]);

  // ----------------------------------------------------------------------
  // G1 register
  // ----------------------------------------------------------------------

  logic               g1_valid;
  logic [G1_BITS-1:0] g1_data;

  logic [PV_BITS-1:0]     g1_sum;
  logic [PV_BITS-1:0]     g1_carry;
  logic [STEP_BITS-1:0]   g1_step;
  logic [OFFSET_BITS-1:0] g1_offset_3;
  logic [OFFSET_BITS-1:0] g1_offset_5;
  logic [OFFSET_BITS-1:0] g1_offset_7;

  rmu_stage_reg #(
    .WIDTH (G1_BITS)
  ) u_g1_reg (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_data   ({line_sum, line_carry, step, offset_3, offset_5, offset_7}),
    .out_valid (g1_valid),
    .out_data  (g1_data)
  );

  assign {g1_sum, g1_carry, g1_step, g1_offset_3, g1_offset_5, g1_offset_7} = g1_data;

  // ----------------------------------------------------------------------
  // G2: lane addresses
  // ----------------------------------------------------------------------

  logic [OFFSET_BITS-1:0]              g1_step_offset;
  logic [LANES-1:0][OFFSET_BITS-1:0]   lane_offset;
  logic [LANES-1:0][PV_BITS-1:0]       lane_sum;
  logic [LANES-1:0][PV_BITS-1:0]       lane_carry;
  logic [LANES-1:0][PV_BITS-1:0]       lane_pv;

  assign g1_step_offset = {{(OFFSET_BITS-STEP_BITS){g1_step[STEP_BITS-1]}}, g1_step};

  assign lane_offset[0] = '0;
  assign lane_offset[1] = g1_step_offset;
  assign lane_offset[2] = g1_step_offset << 1;
  assign lane_offset[3] = g1_offset_3;
  assign lane_offset[4] = g1_step_offset << 2;
  assign lane_offset[5] = g1_offset_5;
  assign lane_offset[6] = g1_offset_3 << 1;
  assign lane_offset[7] = g1_offset_7;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [PV_BITS-1:0] offset_wide;

    assign offset_wide = {{(PV_BITS-OFFSET_BITS){lane_offset[lane][OFFSET_BITS-1]}}, lane_offset[lane]};

    assign {lane_carry[lane], lane_sum[lane]} = carry_save(g1_sum, g1_carry, offset_wide);
    assign lane_pv[lane] = split_sum(lane_sum[lane], lane_carry[lane]);
  end

  // ----------------------------------------------------------------------
  // G2: lane-pair page match
  // ----------------------------------------------------------------------

  logic [PAIRS-1:0] pair_same;

  for (genvar i = 0; i < LANES; i++) begin : gen_pair_row
    for (genvar j = i + 1; j < LANES; j++) begin : gen_pair_column
      assign pair_same[pair_index(i, j)] = lane_pv[i][PV_BITS-1:12] == lane_pv[j][PV_BITS-1:12];
    end
  end

  // ----------------------------------------------------------------------
  // G2 register
  // ----------------------------------------------------------------------

  logic [G2_BITS-1:0]            g2_data;
  logic [PAIRS-1:0]              g2_same;
  logic [LANES-1:0][PV_BITS-1:0] g2_pv;

  rmu_stage_reg #(
    .WIDTH (G2_BITS)
  ) u_g2_reg (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (g1_valid),
    .in_data   ({lane_pv, pair_same}),
    .out_valid (out_valid),
    .out_data  (g2_data)
  );

  assign {g2_pv, g2_same} = g2_data;

  // ----------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------

  assign out_pv = g2_pv;

  for (genvar i = 0; i < LANES; i++) begin : gen_out_lane
    assign out_vpn[i]  = g2_pv[i][PV_BITS-1:12];
    assign out_bank[i] = g2_pv[i][14:12];

    for (genvar j = 0; j < LANES; j++) begin : gen_out_pair
      if (i == j) begin : gen_self
        assign out_same_vpn[i][j] = 1'b1;
      end else if (i < j) begin : gen_upper
        assign out_same_vpn[i][j] = g2_same[pair_index(i, j)];
      end else begin : gen_lower
        assign out_same_vpn[i][j] = g2_same[pair_index(j, i)];
      end
    end
  end

endmodule

// ----------------------------------------------------------------------
// rmu_secded_decode.sv : SEC-DED (64,57) check and correction
// ----------------------------------------------------------------------

module rmu_secded_decode
  import rmu_pkg::*;
(
  input  logic [CODE_BITS-1:0] code,
  output logic [DESC_BITS-1:0] data,
  output logic                 corrected,
  output logic                 uncorrectable
);

  // ----------------------------------------------------------------------
  // Parity check matrix
  // ----------------------------------------------------------------------

  // Same matrix as rmu_secded_encode: data bit i takes the i-th value in
  // 3..63 that is not a power of two.
  function automatic logic [5:0] column(input int position);
    int index;
    column = '0;
    index  = 0;
    for (int value = 3; value < 64; value++) begin
      if ((value & (value - 1)) != 0) begin
        if (index == position) begin
          column = value[5:0];
        end
        index++;
      end
    end
  endfunction

  function automatic logic [DESC_BITS-1:0] check_mask(input logic [2:0] check);
    logic [5:0] value;
    for (int position = 0; position < DESC_BITS; position++) begin
      value                = column(position);
      check_mask[position] = value[check];
    end
  endfunction

  localparam logic [DESC_BITS-1:0] MASK_0 = check_mask(0);
  localparam logic [DESC_BITS-1:0] MASK_1 = check_mask(1);
  localparam logic [DESC_BITS-1:0] MASK_2 = check_mask(2);
  localparam logic [DESC_BITS-1:0] MASK_3 = check_mask(3);
  localparam logic [DESC_BITS-1:0] MASK_4 = check_mask(4);
  localparam logic [DESC_BITS-1:0] MASK_5 = check_mask(5);

  // ----------------------------------------------------------------------
  // Syndrome
  // ----------------------------------------------------------------------

  logic [DESC_BITS-1:0] received;
  logic [5:0]           syndrome;
  logic                 parity;

  assign received    = code[DESC_BITS-1:0];
  assign syndrome[0] = ^(received & MASK_0) ^ code[57];
  assign syndrome[1] = ^(received & MASK_1) ^ code[58];
  assign syndrome[2] = ^(received & MASK_2) ^ code[59];
  assign syndrome[3] = ^(received & MASK_3) ^ code[60];
  assign syndrome[4] = ^(received & MASK_4) ^ code[61];
  assign syndrome[5] = ^(received & MASK_5) ^ code[62];
  assign parity      = ^code;

  // ----------------------------------------------------------------------
  // Correction
  // ----------------------------------------------------------------------

  // The flip is not qualified by the overall parity, to keep the data
  // path short. A two-bit error may flip one more data bit, and the word
  // is then reported as uncorrectable.
  always_comb begin
    for (int position = 0; position < DESC_BITS; position++) begin
      data[position] = received[position] ^ (syndrome == column(position));
    end
  end

  assign corrected     = parity;
  assign uncorrectable = !parity && (syndrome != '0);

endmodule

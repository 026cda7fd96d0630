// ----------------------------------------------------------------------
// rmu_secded_encode.sv : SEC-DED (64,57) check bit generator
// ----------------------------------------------------------------------

module rmu_secded_encode
  import rmu_pkg::*;
(
  input  logic [DESC_BITS-1:0] data,
  output logic [CODE_BITS-1:0] code
);

  // ----------------------------------------------------------------------
  // Parity check matrix
  // ----------------------------------------------------------------------

  // Data bit i takes the i-th syndrome value in 3..63 that is not a power
  // of two, and check bit j (code bit 57+j) takes 2^j. Code bit 63 makes
  // the parity of the whole word even.
  function automatic logic [DESC_BITS-1:0] check_mask(input logic [2:0] check);
    logic [5:0] column;
    int         index;
    check_mask = '0;
    index      = 0;
    for (int value = 3; value < 64; value++) begin
      if ((value & (value - 1)) != 0) begin
        column            = value[5:0];
        check_mask[index] = column[check];
        index++;
      end
    end
  endfunction

  // Overall parity folds in the six check bits, so it covers the data
  // bits whose syndrome value has even weight.
  function automatic logic [DESC_BITS-1:0] parity_mask();
    int index;
    parity_mask = '0;
    index       = 0;
    for (int value = 3; value < 64; value++) begin
      if ((value & (value - 1)) != 0) begin
        parity_mask[index] = ~^value[5:0];
        index++;
      end
    end
  endfunction

  localparam logic [DESC_BITS-1:0] MASK_0      = check_mask(0);
  localparam logic [DESC_BITS-1:0] MASK_1      = check_mask(1);
  localparam logic [DESC_BITS-1:0] MASK_2      = check_mask(2);
  localparam logic [DESC_BITS-1:0] MASK_3      = check_mask(3);
  localparam logic [DESC_BITS-1:0] MASK_4      = check_mask(4);
  localparam logic [DESC_BITS-1:0] MASK_5      = check_mask(5);
  localparam logic [DESC_BITS-1:0] MASK_PARITY = parity_mask();

  // ----------------------------------------------------------------------
  // Code word
  // ----------------------------------------------------------------------

  assign code[DESC_BITS-1:0] = data;
  assign code[57]            = ^(data & MASK_0);
  assign code[58]            = ^(data & MASK_1);
  assign code[59]            = ^(data & MASK_2);
  assign code[60]            = ^(data & MASK_3);
  assign code[61]            = ^(data & MASK_4);
  assign code[62]            = ^(data & MASK_5);
  assign code[63]            = ^(data & MASK_PARITY);

endmodule

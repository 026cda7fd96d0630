// ----------------------------------------------------------------------
// rmu_first_one.sv : lowest set bit as one-hot and index
// ----------------------------------------------------------------------

module rmu_first_one #(
  parameter int WIDTH      = 8,
  parameter int INDEX_BITS = 3
) (
  input  logic [WIDTH-1:0]      request,
  output logic                  any,
  output logic [WIDTH-1:0]      onehot,
  output logic [INDEX_BITS-1:0] index
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  // ----------------------------------------------------------------------
  // Prefix OR of the lower bits
  // ----------------------------------------------------------------------

  // A log-depth prefix network keeps the wide encoders at six gate levels
  // instead of a ripple chain across every request.
  logic [WIDTH-1:0] prefix [LEVELS+1];

  assign prefix[0] = request;

  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
      if (i >= (1 << level)) begin : gen_or
        assign prefix[level+1][i] = prefix[level][i] | prefix[level][i-(1<<level)];
      end else begin : gen_pass
        assign prefix[level+1][i] = prefix[level][i];
      end
    end
  end

  assign any = prefix[LEVELS][WIDTH-1];

  // ----------------------------------------------------------------------
  // One-hot and encoded index
  // ----------------------------------------------------------------------

  assign onehot[0] = request[0];

  for (genvar i = 1; i < WIDTH; i++) begin : gen_onehot
    assign onehot[i] = request[i] & ~prefix[LEVELS][i-1];
  end

  for (genvar b = 0; b < INDEX_BITS; b++) begin : gen_index
    logic [WIDTH-1:0] select;
    for (genvar i = 0; i < WIDTH; i++) begin : gen_select
      assign select[i] = onehot[i] & (((i >> b) & 1) == 1);
    end
    assign index[b] = |select;
  end

endmodule

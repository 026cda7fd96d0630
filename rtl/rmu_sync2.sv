// ----------------------------------------------------------------------
// rmu_sync2.sv : two-flop synchronizer for a level
// ----------------------------------------------------------------------

module rmu_sync2 (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first_stage;
  logic second_stage;

  // The first stage feeds the second stage and nothing else. Tie rst_n
  // high where the crossing must keep working through a reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= d;
      second_stage <= first_stage;
    end
  end

  assign q = second_stage;

endmodule

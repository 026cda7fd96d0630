// ----------------------------------------------------------------------
// rmu_reset_sync.sv : reset synchronizer, asynchronous assertion
// ----------------------------------------------------------------------

module rmu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  // Asynchronous clear maps to DFFASRHQNx1, the only ASAP7 flop with a
  // reset pin, so these two flops stay off the scan chains.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Test bypass
  assign rst_n_out = test_mode ? rst_n_in : second_stage;

endmodule

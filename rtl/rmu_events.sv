// ----------------------------------------------------------------------
// rmu_events.sv : event pulse registers
// ----------------------------------------------------------------------

module rmu_events (
  input  logic clk,
  input  logic rst_n,

  input  logic dc_result_valid,
  input  logic dc_corrected,
  input  logic dc_uncorrectable,
  input  logic dc_parity,
  input  logic tlb_parity,
  input  logic beat_fault,

  output logic evt_ecc_corrected,
  output logic evt_ecc_uncorrectable,
  output logic evt_parity,
  output logic evt_fault
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_ecc_corrected     <= 1'b0;
      evt_ecc_uncorrectable <= 1'b0;
      evt_parity            <= 1'b0;
      evt_fault             <= 1'b0;
    end else begin
      evt_ecc_corrected     <= dc_result_valid & dc_corrected;
      evt_ecc_uncorrectable <= dc_result_valid & dc_uncorrectable;
      evt_parity            <= (dc_result_valid & dc_parity) | tlb_parity;
      evt_fault             <= beat_fault;
    end
  end

endmodule

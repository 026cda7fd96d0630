// ----------------------------------------------------------------------
// fakeram7_128x64.sv : simulation model of the 128x64 TLB macro
// ----------------------------------------------------------------------

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:127];

  // An unknown write enable or address corrupts the whole array, and an
  // edge without ce_in leaves rd_out unknown, as in the kit's other
  // fakeram models. A write replaces the word and the read returns the
  // old word.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int index = 0; index < 128; index++) begin
          mem[index] <= 'x;
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

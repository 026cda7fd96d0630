// ----------------------------------------------------------------------
// rmu_front_end.sv : request decode, registers and serialization
// ----------------------------------------------------------------------

module rmu_front_end
  import rmu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // FIFO head
  input  logic                  read_valid,
  input  logic [63:0]           read_data,
  output logic                  read_pop,

  // Line request towards issue
  output logic                  head_line_valid,
  output logic [TAG_BITS-1:0]   head_tag,
  output logic [LINE_BITS-1:0]  head_line,
  output logic                  head_region_fault,
  input  logic                  line_pop,

  // Quiet conditions
  input  logic                  slots_idle,
  input  logic                  miss_idle,
  input  logic                  walker_busy,

  // Registers
  output logic [PA_BITS-1:3]    desc_root,
  output logic [PPN_BITS-1:0]   pv_root,
  output logic [SPN_BITS-1:0]   region_base,

  // Error injection
  output logic                  inject_single,
  output logic                  inject_double,
  output logic                  inject_tag_parity,
  output logic                  inject_tlb_parity,
  input  logic                  dc_inject_used,
  input  logic                  tlb_inject_used,

  // Invalidates
  output logic                  dc_inv_one,
  output logic                  dc_inv_all,
  output logic [SPN_BITS-1:0]   inv_spn,
  output logic [LANES-1:0]      tlb_inv_one,
  output logic                  tlb_inv_all,
  output logic [VPN_BITS-1:0]   inv_vpn,
  output logic                  walk_cache_inv
);

  // ----------------------------------------------------------------------
  // Head decode
  // ----------------------------------------------------------------------

  logic [1:0]          head_op;
  logic                head_serial;
  logic                head_reserved;
  logic [SPN_BITS-1:0] head_spn;
  logic                below_base;
  logic                above_limit;

  logic                enable;
  logic [SPN_BITS-1:0] region_limit;

  assign head_op       = read_data[63:62];
  assign head_serial   = read_valid & ((head_op == OP_CONFIG) | (head_op == OP_INVALIDATE));
  assign head_reserved = read_valid & (head_op == 2'b11);

  assign head_line_valid = read_valid & (head_op == OP_LINE);
  assign head_tag        = read_data[53:42];
  assign head_line       = read_data[41:0];
  assign head_spn        = read_data[41:6];

  assign below_base        = head_spn < region_base;
  assign above_limit       = head_spn > region_limit;
  assign head_region_fault = ~enable | below_base | above_limit;

  // ----------------------------------------------------------------------
  // Serialization
  // ----------------------------------------------------------------------

  // Every pass in the pipeline holds a line slot or a lingering miss-table
  // entry, so empty slots and entries also mean an empty pipeline. The packet
  // must have been at the head for a full cycle before this test counts,
  // because a line popped in the cycle before holds no slot yet.
  logic       serial_seen;
  logic       apply;
  logic       apply_next;
  logic [1:0] apply_op;
  logic [2:0]  apply_register;
  logic [47:0] apply_value;

  assign apply_next = head_serial & serial_seen & ~apply & slots_idle & miss_idle & ~walker_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serial_seen    <= 1'b0;
      apply          <= 1'b0;
      apply_op       <= 2'b00;
      apply_register <= 3'd0;
      apply_value    <= 48'd0;
    end else begin
      serial_seen <= head_serial & ~apply;
      apply       <= apply_next;
      if (apply_next) begin
        apply_op       <= head_op;
        apply_register <= read_data[58:56];
        apply_value    <= read_data[47:0];
      end
    end
  end

  assign read_pop = line_pop | head_reserved | apply;

  // ----------------------------------------------------------------------
  // Configuration registers
  // ----------------------------------------------------------------------

  logic       write_config;
  logic [3:0] error_inject;

  assign write_config = apply & (apply_op == OP_CONFIG);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_root    <= '0;
      pv_root      <= '0;
      region_base  <= '0;
      region_limit <= '0;
      enable       <= 1'b0;
    end else if (write_config) begin
      if (apply_register == 3'd0) begin
        desc_root <= apply_value[47:3];
      end
      if (apply_register == 3'd1) begin
        pv_root <= apply_value[47:12];
      end
      if (apply_register == 3'd2) begin
        region_base <= apply_value[35:0];
      end
      if (apply_register == 3'd3) begin
        region_limit <= apply_value[35:0];
      end
      if (apply_register == 3'd4) begin
        enable <= apply_value[0];
      end
    end
  end

  // Injection flags are one-shot and cleared by the fill that used them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_inject <= 4'd0;
    end else if (write_config && apply_register == 3'd5) begin
      error_inject <= apply_value[3:0];
    end else begin
      if (dc_inject_used) begin
        error_inject[2:0] <= 3'd0;
      end
      if (tlb_inject_used) begin
        error_inject[3] <= 1'b0;
      end
    end
  end

  assign inject_single     = error_inject[0];
  assign inject_double     = error_inject[1];
  assign inject_tag_parity = error_inject[2];
  assign inject_tlb_parity = error_inject[3];

  // ----------------------------------------------------------------------
  // Invalidates
  // ----------------------------------------------------------------------

  logic       write_invalidate;
  logic [1:0] apply_kind;

  // The invalidate kind sits in the low two bits of the register field
  assign apply_kind       = apply_register[1:0];
  assign write_invalidate = apply & (apply_op == OP_INVALIDATE);

  assign inv_spn        = apply_value[35:0];
  assign inv_vpn        = apply_value[26:0];
  assign dc_inv_one     = write_invalidate & (apply_kind == 2'd0);
  assign dc_inv_all     = write_invalidate & (apply_kind == 2'd2);
  assign tlb_inv_all    = write_invalidate & (apply_kind == 2'd3);
  assign walk_cache_inv = tlb_inv_all;

  for (genvar b = 0; b < LANES; b++) begin : gen_tlb_inv
    assign tlb_inv_one[b] = write_invalidate & (apply_kind == 2'd1) & (apply_value[2:0] == b[2:0]);
  end

endmodule

// ----------------------------------------------------------------------
// rmu_front_end.sv : request decode, registers and serialization
// ----------------------------------------------------------------------

module rmu_front_end
  import rmu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // FIFO read
  input  logic                  read_valid,
  input  logic [63:0]           read_data,
  output logic                  read_pop,
  input  logic                  read_flush,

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

  // Unsigned a < b with a log-depth tree of less and equal terms
  function automatic logic less_than(
    input logic [SPN_BITS-1:0] a,
    input logic [SPN_BITS-1:0] b
  );
    logic [SPN_BITS-1:0] less;
    logic [SPN_BITS-1:0] equal;
    less  = ~a & b;
    equal = ~(a ^ b);
    for (int span = 1; span < SPN_BITS; span = span * 2) begin
      for (int i = 0; i + span < SPN_BITS; i = i + 2 * span) begin
        less[i]  = less[i+span] | (equal[i+span] & less[i]);
        equal[i] = equal[i+span] & equal[i];
      end
    end
    return less[0];
  endfunction

  // ----------------------------------------------------------------------
  // Word decode
  // ----------------------------------------------------------------------

  logic                enable;
  logic [SPN_BITS-1:0] region_limit;
  logic                write_config;

  logic [1:0]          read_op;
  logic [SPN_BITS-1:0] read_spn;
  logic                read_region_fault;

  assign read_op           = read_data[63:62];
  assign read_spn          = read_data[41:6];
  assign read_region_fault = ~enable | less_than(read_spn, region_base) | less_than(region_limit, read_spn);

  // ----------------------------------------------------------------------
  // Head register
  // ----------------------------------------------------------------------

  // The issue stage reads the FIFO head from these flops, with the word
  // already decoded and region checked. A register write changes that
  // check, so no word is taken in the cycle of the write.
  logic        head_serial;
  logic        head_reserved;
  logic        head_valid;
  logic        head_pop;
  logic        head_load;
  logic [1:0]  head_op;
  logic [2:0]  head_register;
  logic [53:0] head_field;
  logic        apply;

  assign head_valid = head_line_valid | head_serial | head_reserved;
  assign head_pop   = line_pop | head_reserved | apply;
  assign head_load  = read_valid & (~head_valid | head_pop) & ~write_config;
  assign read_pop   = head_load;

  always_ff @(posedge clk) begin
    if (!rst_n || read_flush) begin
      head_line_valid <= 1'b0;
      head_serial     <= 1'b0;
      head_reserved   <= 1'b0;
    end else if (head_load) begin
      head_line_valid <= read_op == OP_LINE;
      head_serial     <= (read_op == OP_CONFIG) | (read_op == OP_INVALIDATE);
      head_reserved   <= read_op == 2'b11;
    end else if (head_pop) begin
      head_line_valid <= 1'b0;
      head_serial     <= 1'b0;
      head_reserved   <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_op           <= 2'b00;
      head_register     <= 3'd0;
      head_field        <= '0;
      head_region_fault <= 1'b0;
    end else if (head_load) begin
      head_op           <= read_op;
      head_register     <= read_data[58:56];
      head_field        <= read_data[53:0];
      head_region_fault <= read_region_fault;
    end
  end

  assign head_tag  = head_field[53:42];
  assign head_line = head_field[41:0];

  // ----------------------------------------------------------------------
  // Serialization
  // ----------------------------------------------------------------------

  // Every pass in the pipeline holds a line slot or a lingering miss-table
  // entry, so empty slots and entries also mean an empty pipeline. The packet
  // must have been at the head for a full cycle before this test counts,
  // because a line popped in the cycle before holds no slot yet.
  logic       serial_seen;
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
        apply_register <= head_register;
        apply_value    <= head_field[47:0];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Configuration registers
  // ----------------------------------------------------------------------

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

// ----------------------------------------------------------------------
// rmu_model.sv : transaction-level reference model of the remap unit
// ----------------------------------------------------------------------

package rmu_model_pkg;

  // ----------------------------------------------------------------------
  // Request words and fields
  // ----------------------------------------------------------------------

  localparam int REG_DESC_ROOT    = 0;
  localparam int REG_PV_ROOT      = 1;
  localparam int REG_REGION_BASE  = 2;
  localparam int REG_REGION_LIMIT = 3;
  localparam int REG_ENABLE       = 4;
  localparam int REG_ERR_INJECT   = 5;

  localparam int INV_DESC_ONE = 0;
  localparam int INV_PV_ONE   = 1;
  localparam int INV_DESC_ALL = 2;
  localparam int INV_PV_ALL   = 3;

  localparam bit [63:0] MASK_39 = 64'h0000_007F_FFFF_FFFF;

  function automatic bit [63:0] line_word(bit [11:0] tag, bit [41:0] line_address);
    return {2'b00, 8'h00, tag, line_address};
  endfunction

  function automatic bit [63:0] config_word(int number, bit [47:0] value);
    bit [63:0] word;
    word = 64'h0;
    word[63:62] = 2'b01;
    word[58:56] = 3'(number);
    word[47:0]  = value;
    return word;
  endfunction

  function automatic bit [63:0] invalidate_word(int kind, bit [35:0] page);
    bit [63:0] word;
    word = 64'h0;
    word[63:62] = 2'b10;
    word[57:56] = 2'(kind);
    word[35:0]  = page;
    return word;
  endfunction

  function automatic bit [63:0] descriptor_word(bit valid, bit [38:0] base, bit [1:0] size,
                                                bit [15:0] stride);
    // Bits 62 to 57 are ignored by the unit, so they carry a pattern
    return {valid, 6'b101101, stride, size, base};
  endfunction

  // ----------------------------------------------------------------------
  // Expected outcome of one line request
  // ----------------------------------------------------------------------

  localparam int OUTCOME_LANES  = 0;
  localparam int OUTCOME_REGION = 1;
  localparam int OUTCOME_DESC   = 2;

  typedef struct packed {
    bit [1:0]        outcome;
    bit [1:0]        size;
    bit [7:0]        fault;
    bit [7:0][47:0]  address;
    bit [7:0][26:0]  vpn;
    bit [35:0]       spn;
  } line_expect_t;

  // ----------------------------------------------------------------------
  // Table memory image
  // ----------------------------------------------------------------------

  // The PV tables are generated from the address, so the image needs no
  // storage for them: 16 level-2 tables at pages 0x100000 + r, their level-1
  // tables from page 0x200000 and their level-0 tables from page 0x400000.
  localparam bit [35:0] LEVEL2_PAGE = 36'h0_0010_0000;
  localparam bit [35:0] LEVEL1_PAGE = 36'h0_0020_0000;
  localparam bit [35:0] LEVEL0_PAGE = 36'h0_0040_0000;
  localparam bit [35:0] LEVEL0_END  = 36'h0_0080_0000;

  class rmu_memory;
    bit [63:0] words[bit [44:0]];
    bit        error_lines[bit [41:0]];

    function automatic bit [35:0] leaf_ppn(int tree, bit [26:0] vpn);
      bit [63:0] product;
      product = 64'(vpn) * 64'h0000_0000_9E37_79B1;
      return product[35:0] ^ {4'(tree), 32'h5A00_0000} ^ 36'h8_0000_0000;
    endfunction

    function automatic bit [63:0] generated_word(bit [47:0] address);
      bit [35:0] page;
      bit [8:0]  index;
      bit [35:0] offset;
      page  = address[47:12];
      index = address[11:3];
      if (page >= LEVEL2_PAGE && page < LEVEL2_PAGE + 16) begin
        offset = page - LEVEL2_PAGE;
        return {16'h0, LEVEL1_PAGE + offset * 512 + 36'(index), 12'h001};
      end
      if (page >= LEVEL1_PAGE && page < LEVEL1_PAGE + 16 * 512) begin
        offset = page - LEVEL1_PAGE;
        return {16'hA5A5, LEVEL0_PAGE + offset * 512 + 36'(index), 12'h001};
      end
      if (page >= LEVEL0_PAGE && page < LEVEL0_END) begin
        offset = page - LEVEL0_PAGE;
        // Level-0 entries carry attribute bits that the unit must ignore
        return {16'h0F0F, leaf_ppn(int'(offset[21:18]), {offset[17:0], index}), 12'h6A1};
      end
      return 64'h0;
    endfunction

    function automatic bit [63:0] read_word(bit [47:0] address);
      if (words.exists(address[47:3]))
        return words[address[47:3]];
      return generated_word({address[47:3], 3'b000});
    endfunction

    function automatic void write_word(bit [47:0] address, bit [63:0] value);
      words[address[47:3]] = value;
    endfunction

    function automatic bit [511:0] read_line(bit [41:0] line);
      bit [511:0] data;
      for (int w = 0; w < 8; w++)
        data[64*w +: 64] = read_word({line, 3'(w), 3'b000});
      return data;
    endfunction

    function automatic bit line_error(bit [41:0] line);
      return error_lines.exists(line);
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Registers, mapping and walks
  // ----------------------------------------------------------------------

  class rmu_model;
    rmu_memory memory;
    bit [47:0] desc_root;
    bit [35:0] pv_root;
    bit [35:0] region_base;
    bit [35:0] region_limit;
    bit        enable;
    bit [3:0]  err_inject;

    // Table lines that some request since the start could need
    bit        needed_lines[bit [41:0]];

    function new(rmu_memory memory_handle);
      memory = memory_handle;
      reset_registers();
    endfunction

    function automatic void reset_registers();
      desc_root    = 48'h0;
      pv_root      = 36'h0;
      region_base  = 36'h0;
      region_limit = 36'h0;
      enable       = 1'b0;
      err_inject   = 4'h0;
    endfunction

    function automatic void apply_word(bit [63:0] word);
      bit [47:0] value;
      if (word[63:62] != 2'b01)
        return;
      value = word[47:0];
      case (int'(word[58:56]))
        REG_DESC_ROOT:    desc_root    = {value[47:3], 3'b000};
        REG_PV_ROOT:      pv_root      = value[47:12];
        REG_REGION_BASE:  region_base  = value[35:0];
        REG_REGION_LIMIT: region_limit = value[35:0];
        REG_ENABLE:       enable       = value[0];
        REG_ERR_INJECT:   err_inject   = value[3:0];
        default: ;
      endcase
    endfunction

    function automatic bit in_region(bit [35:0] spn);
      return enable && spn >= region_base && spn <= region_limit;
    endfunction

    function automatic bit [47:0] descriptor_address(bit [35:0] spn);
      bit [63:0] sum;
      sum = 64'(desc_root) + 64'(spn - region_base) * 8;
      return sum[47:0];
    endfunction

    // Walk one VPN; returns 1 on a translation fault
    function automatic bit walk(bit [26:0] vpn, output bit [35:0] ppn);
      bit [47:0] address;
      bit [63:0] entry;
      bit [35:0] table_page;
      bit [8:0]  index;
      ppn        = 36'h0;
      table_page = pv_root;
      for (int level = 2; level >= 0; level--) begin
        index   = vpn[9*level +: 9];
        address = {table_page, index, 3'b000};
        needed_lines[address[47:6]] = 1'b1;
        if (memory.line_error(address[47:6]))
          return 1'b1;
        entry = memory.read_word(address);
        if (!entry[0])
          return 1'b1;
        table_page = entry[47:12];
      end
      ppn = table_page;
      return 1'b0;
    endfunction

    function automatic line_expect_t predict(bit [41:0] line_address);
      line_expect_t expect_line;
      bit [35:0] spn;
      bit [5:0]  line;
      bit [47:0] address;
      bit [63:0] descriptor;
      bit [38:0] base;
      bit [1:0]  size;
      longint    stride;
      longint    offset;
      bit [63:0] pv;
      bit [35:0] ppn;
      bit        lane_fault;

      expect_line = '0;
      spn  = line_address[41:6];
      line = line_address[5:0];
      expect_line.spn     = spn;
      expect_line.outcome = 2'(OUTCOME_DESC);
      expect_line.fault   = 8'hFF;

      if (!in_region(spn)) begin
        expect_line.outcome = 2'(OUTCOME_REGION);
        return expect_line;
      end

      address = descriptor_address(spn);
      needed_lines[address[47:6]] = 1'b1;
      if (memory.line_error(address[47:6]))
        return expect_line;
      descriptor = memory.read_word(address);
      base = descriptor[38:0];
      size = descriptor[40:39];
      if (!descriptor[63])
        return expect_line;
      if ((base & ((39'd1 << size) - 39'd1)) != 39'd0)
        return expect_line;

      expect_line.outcome = 2'(OUTCOME_LANES);
      expect_line.size    = size;
      expect_line.fault   = 8'h00;
      stride = longint'(signed'(descriptor[56:41]));
      for (int j = 0; j < 8; j++) begin
        offset = longint'(8 * int'(line) + j) * stride * (longint'(1) << size);
        pv     = (64'(base) + 64'(offset)) & MASK_39;
        expect_line.vpn[j] = pv[38:12];
        lane_fault = walk(pv[38:12], ppn);
        if (lane_fault)
          expect_line.fault[j] = 1'b1;
        else
          expect_line.address[j] = {ppn, pv[11:0]};
      end
      return expect_line;
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Beats of a line whose translations are all cached
  // ----------------------------------------------------------------------

  // Each pass takes the lowest pending lane of every bank and the lanes that
  // share its VPN; returns the masks in pass order.
  function automatic int warm_passes(line_expect_t expect_line, output bit [7:0] masks [8]);
    bit [7:0] pending;
    bit [7:0] taken;
    bit [7:0] bank_done;
    int       count;
    for (int p = 0; p < 8; p++)
      masks[p] = 8'h00;
    if (expect_line.outcome != 2'(OUTCOME_LANES)) begin
      masks[0] = 8'hFF;
      return 1;
    end
    pending = 8'hFF;
    count   = 0;
    while (pending != 8'h00 && count < 8) begin
      taken     = 8'h00;
      bank_done = 8'h00;
      for (int j = 0; j < 8; j++) begin
        if (pending[j] && !bank_done[expect_line.vpn[j][2:0]]) begin
          bank_done[expect_line.vpn[j][2:0]] = 1'b1;
          for (int k = j; k < 8; k++)
            if (pending[k] && expect_line.vpn[k] == expect_line.vpn[j])
              taken[k] = 1'b1;
        end
      end
      masks[count] = taken;
      pending = pending & ~taken;
      count++;
    end
    return count;
  endfunction

endpackage

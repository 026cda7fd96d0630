// ----------------------------------------------------------------------
// rmu_miss_table.sv : miss table with single-cycle search and allocate
// ----------------------------------------------------------------------

module rmu_miss_table
  import rmu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Search in the cycle after RX
  input  logic                  line_valid,
  input  logic [SLOT_BITS-1:0]  line_slot,
  input  logic                  search_valid,
  input  logic                  search_kind,
  input  logic [SPN_BITS-1:0]   search_page,
  output logic                  search_ready,
  output logic                  search_wait,
  output logic [ENTRY_BITS-1:0] search_entry,
  output result_t               search_result,

  // Walker
  input  logic [PA_BITS-1:3]    desc_root,
  input  logic [SPN_BITS-1:0]   region_base,
  output logic                  start_valid,
  output logic [ID_BITS-1:0]    start_entry,
  output logic                  start_kind,
  output logic [PA_BITS-1:0]    start_addr,
  output logic [VPN_BITS-1:0]   start_vpn,
  input  logic                  done_valid,
  input  logic [ID_BITS-1:0]    done_entry,
  input  logic                  done_fault,
  input  logic [63:0]           done_data,

  // Result broadcast to waiting slots
  output logic                  bcast_valid,
  output logic [ENTRY_BITS-1:0] bcast_entry,
  output result_t               bcast_result,

  // Fill bubbles
  output logic                  fill_request,
  output logic [SPN_BITS-1:0]   fill_page,
  output result_t               fill_result,
  input  logic                  fill_grant,

  // Wait queue
  output logic                  wake_valid,
  output logic [SLOT_BITS-1:0]  wake_slot,

  output logic                  miss_idle
);

  localparam int         ADDR_BITS    = PA_BITS - 3;
  localparam int         SEGMENT      = 15;

  localparam logic [1:0] STATE_FREE   = 2'd0;
  localparam logic [1:0] STATE_WALK   = 2'd1;
  localparam logic [1:0] STATE_RESULT = 2'd2;
  localparam logic [1:0] STATE_LINGER = 2'd3;

  // Sum modulo 2^45 as a carry-select adder of three 15-bit segments.
  // Each upper segment is formed for both carries. A carry-in is written
  // as a low bit of both operands, so that it is not built as an
  // incrementer behind the other sum.
  function automatic logic [ADDR_BITS-1:0] select_sum(
    input logic [ADDR_BITS-1:0] a,
    input logic [ADDR_BITS-1:0] b,
    input logic                 carry_in
  );
    logic [SEGMENT+1:0] low;
    logic [SEGMENT:0]   sum_zero;
    logic [SEGMENT+1:0] sum_one;
    logic               carry;
    low                     = {1'b0, a[SEGMENT-1:0], carry_in} + {1'b0, b[SEGMENT-1:0], carry_in};
    select_sum[SEGMENT-1:0] = low[SEGMENT:1];
    carry                   = low[SEGMENT+1];
    for (int base = SEGMENT; base < ADDR_BITS; base = base + SEGMENT) begin
      sum_zero = {1'b0, a[base +: SEGMENT]} + {1'b0, b[base +: SEGMENT]};
      sum_one  = {1'b0, a[base +: SEGMENT], 1'b1} + {1'b0, b[base +: SEGMENT], 1'b1};
      select_sum[base +: SEGMENT] = carry ? sum_one[SEGMENT:1] : sum_zero[SEGMENT-1:0];
      carry                       = carry ? sum_one[SEGMENT+1] : sum_zero[SEGMENT];
    end
  endfunction

  // ----------------------------------------------------------------------
  // Entry views
  // ----------------------------------------------------------------------

  logic [MISS_DEPTH-1:0] entry_free;
  logic [MISS_DEPTH-1:0] entry_match;
  logic [MISS_DEPTH-1:0] entry_has_result;
  logic [MISS_DEPTH-1:0] entry_fill;
  logic [MISS_DEPTH-1:0] entry_kind;
  logic [SPN_BITS-1:0]   entry_page  [MISS_DEPTH];
  logic                  entry_fault [MISS_DEPTH];
  logic [DESC_BITS-1:0]  entry_data  [MISS_DEPTH];

  // ----------------------------------------------------------------------
  // Search and allocate
  // ----------------------------------------------------------------------

  // Search, allocate and the entry update form one loop through the entry
  // registers, so a miss in the next cycle sees this cycle's allocation.
  logic                  reserve_active;
  logic [MISS_DEPTH-1:0] reserve_onehot;
  logic [SLOT_BITS-1:0]  reserve_slot;
  logic                  grant_now;
  logic [MISS_DEPTH-1:0] grant_onehot;
  logic                  any_free;
  logic                  holder;
  logic [MISS_DEPTH-1:0] blocked;
  logic [MISS_DEPTH-1:0] available;
  logic                  any_available;
  logic [MISS_DEPTH-1:0] alloc_onehot;
  logic [ENTRY_BITS-1:0] alloc_entry;
  logic                  found;
  logic [ENTRY_BITS-1:0] match_entry;
  logic                  allocate;
  logic [MISS_DEPTH-1:0] alloc_hit;
  logic                  search_queue;

  assign holder    = reserve_active & (line_slot == reserve_slot);
  assign blocked   = holder ? '0 : (reserve_active ? reserve_onehot : (grant_now ? grant_onehot : '0));
  assign available = entry_free & ~blocked;

  rmu_first_one #(
    .WIDTH      (MISS_DEPTH),
    .INDEX_BITS (ENTRY_BITS)
  ) u_alloc_pick (
    .request (available),
    .any     (any_available),
    .onehot  (alloc_onehot),
    .index   (alloc_entry)
  );

  // At most one entry holds a key, so the match vector is one-hot and is
  // encoded without a priority chain
  always_comb begin
    match_entry = '0;
    for (int e = 0; e < MISS_DEPTH; e++) begin
      if (entry_match[e]) begin
        match_entry = match_entry | ENTRY_BITS'(e);
      end
    end
  end

  assign found = |entry_match;

  assign allocate     = search_valid & ~found & any_available;
  assign alloc_hit    = allocate ? alloc_onehot : '0;
  assign search_queue = search_valid & ~found & ~any_available;
  assign search_ready = search_valid & |(entry_match & entry_has_result);
  assign search_wait  = search_valid & ~search_ready & ~search_queue;
  assign search_entry = found ? match_entry : alloc_entry;

  always_comb begin
    search_result      = '0;
    search_result.kind = search_kind;
    search_result.vpn  = search_page[VPN_BITS-1:0];
    for (int e = 0; e < MISS_DEPTH; e++) begin
      if (entry_match[e]) begin
        search_result.fault = search_result.fault | entry_fault[e];
        search_result.data  = search_result.data  | entry_data[e];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Walk results
  // ----------------------------------------------------------------------

  logic [1:0] done_size;
  logic       misaligned;
  logic       desc_invalid;

  // A descriptor is usable only when valid and its base is aligned to its size
  assign done_size    = done_data[40:39];
  assign misaligned   = ((done_size == 2'd1) & done_data[0]) |
                        ((done_size == 2'd2) & (done_data[1:0] != 2'd0)) |
                        ((done_size == 2'd3) & (done_data[2:0] != 3'd0));
  assign desc_invalid = ~done_data[63] | misaligned;

  // ----------------------------------------------------------------------
  // Fill head
  // ----------------------------------------------------------------------

  // The next fill is chosen a cycle ahead and held in flops, so the issue
  // stage and the cache pins see no priority logic. The held entry stays
  // in the result state until its bubble is granted.
  logic                  fill_head_valid;
  logic [MISS_DEPTH-1:0] fill_head_onehot;
  logic                  fill_load;
  logic [MISS_DEPTH-1:0] fill_candidates;
  logic                  fill_next_valid;
  logic [MISS_DEPTH-1:0] fill_next_onehot;
  logic [MISS_DEPTH-1:0] fill_hit;
  logic                  fill_next_kind;
  logic [SPN_BITS-1:0]   fill_next_page;
  logic [DESC_BITS-1:0]  fill_next_data;

  assign fill_load       = ~fill_head_valid | fill_grant;
  assign fill_candidates = entry_fill & ~fill_head_onehot;

  rmu_first_one #(
    .WIDTH      (MISS_DEPTH),
    .INDEX_BITS (ENTRY_BITS)
  ) u_fill_pick (
    .request (fill_candidates),
    .any     (fill_next_valid),
    .onehot  (fill_next_onehot),
    .index   ()
  );

  always_comb begin
    fill_next_kind = 1'b0;
    fill_next_page = '0;
    fill_next_data = '0;
    for (int e = 0; e < MISS_DEPTH; e++) begin
      if (fill_next_onehot[e]) begin
        fill_next_kind = fill_next_kind | entry_kind[e];
        fill_next_page = fill_next_page | entry_page[e];
        fill_next_data = fill_next_data | entry_data[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_head_valid  <= 1'b0;
      fill_head_onehot <= '0;
      fill_page        <= '0;
      fill_result      <= '0;
    end else if (fill_load) begin
      fill_head_valid  <= fill_next_valid;
      fill_head_onehot <= fill_next_onehot;
      fill_page        <= fill_next_page;
      fill_result.kind <= fill_next_kind;
      fill_result.vpn  <= fill_next_page[VPN_BITS-1:0];
      fill_result.data <= fill_next_data;
    end
  end

  assign fill_request = fill_head_valid;
  assign fill_hit     = fill_grant ? fill_head_onehot : '0;

  // ----------------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------------

  for (genvar e = 0; e < MISS_DEPTH; e++) begin : gen_entry
    logic [1:0]             state;
    logic                   kind;
    logic [SPN_BITS-1:0]    page;
    logic                   fault;
    logic [DESC_BITS-1:0]   data;
    logic [LINGER_BITS-1:0] linger;

    logic                   hit_done;
    logic                   result_fault;
    logic                   gated_clk;

    assign hit_done     = done_valid & (done_entry == ID_BITS'(e));
    assign result_fault = done_fault | ((kind == KIND_DESC) & desc_invalid);

    rmu_clock_gate u_gate (
      .clk       (clk),
      .enable    (~rst_n | alloc_hit[e] | hit_done | fill_hit[e] | (state == STATE_LINGER)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        state  <= STATE_FREE;
        kind   <= 1'b0;
        page   <= '0;
        fault  <= 1'b0;
        data   <= '0;
        linger <= '0;
      end else begin
        if (alloc_hit[e]) begin
          state <= STATE_WALK;
          kind  <= search_kind;
          page  <= search_page;
        end

        // Faulted results are never filled, so they linger at once
        if (hit_done) begin
          state  <= result_fault ? STATE_LINGER : STATE_RESULT;
          fault  <= result_fault;
          data   <= done_data[DESC_BITS-1:0];
          linger <= LINGER_BITS'(LINGER);
        end

        if (fill_hit[e]) begin
          state  <= STATE_LINGER;
          linger <= LINGER_BITS'(LINGER);
        end

        if (state == STATE_LINGER) begin
          linger <= linger - 1'b1;
          if (linger == LINGER_BITS'(1)) begin
            state <= STATE_FREE;
          end
        end
      end
    end

    assign entry_free[e]       = state == STATE_FREE;
    assign entry_has_result[e] = state[1];
    assign entry_fill[e]       = state == STATE_RESULT;
    assign entry_match[e]      = (state != STATE_FREE) & (kind == search_kind) & (page == search_page);
    assign entry_kind[e]       = kind;
    assign entry_page[e]       = page;
    assign entry_fault[e]      = fault;
    assign entry_data[e]       = data;
  end

  assign miss_idle = &entry_free;

  // ----------------------------------------------------------------------
  // Broadcast
  // ----------------------------------------------------------------------

  logic                  done_kind;
  logic [VPN_BITS-1:0]   done_vpn;

  always_comb begin
    done_kind = 1'b0;
    done_vpn  = '0;
    for (int e = 0; e < MISS_DEPTH; e++) begin
      if (done_entry == ID_BITS'(e)) begin
        done_kind = entry_kind[e];
        done_vpn  = entry_page[e][VPN_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast_valid  <= 1'b0;
      bcast_entry  <= '0;
      bcast_result <= '0;
    end else begin
      bcast_valid <= done_valid;
      if (done_valid) begin
        bcast_entry        <= done_entry[ENTRY_BITS-1:0];
        bcast_result.kind  <= done_kind;
        bcast_result.fault <= done_fault | ((done_kind == KIND_DESC) & desc_invalid);
        bcast_result.vpn   <= done_vpn;
        bcast_result.data  <= done_data[DESC_BITS-1:0];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Walk start
  // ----------------------------------------------------------------------

  logic [SPN_BITS-1:0]  start_page;
  logic [ADDR_BITS-1:0] desc_base;

  // The request is captured on every search, so only start_valid waits for
  // the allocate at the end of the search loop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
      start_entry <= '0;
      start_kind  <= 1'b0;
      start_page  <= '0;
    end else begin
      start_valid <= allocate;
      if (search_valid) begin
        start_entry <= ID_BITS'(alloc_entry);
        start_kind  <= search_kind;
        start_page  <= search_page;
      end
    end
  end

  // The descriptor table base less the region base changes only with a
  // register write, which waits for an idle unit, and no walk starts within
  // nine cycles of it. The address is then one add after the allocate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_base <= '0;
    end else begin
      desc_base <= select_sum(desc_root, ~ADDR_BITS'(region_base), 1'b1);
    end
  end

  assign start_addr = {select_sum(desc_base, ADDR_BITS'(start_page), 1'b0), 3'b000};
  assign start_vpn  = start_page[VPN_BITS-1:0];

  // ----------------------------------------------------------------------
  // Wait queue and reserved entry
  // ----------------------------------------------------------------------

  logic [SLOT_BITS-1:0] queue [SLOT_COUNT];
  logic [SLOT_BITS-1:0] queue_head;
  logic [SLOT_BITS-1:0] queue_tail;
  logic [SLOT_BITS:0]   queue_count;
  logic [SLOT_BITS-1:0] head_slot;

  rmu_first_one #(
    .WIDTH      (MISS_DEPTH),
    .INDEX_BITS (ENTRY_BITS)
  ) u_grant_pick (
    .request (entry_free),
    .any     (any_free),
    .onehot  (grant_onehot),
    .index   ()
  );

  // An entry is held for the oldest waiter whenever one is free, not only on
  // a release edge, so a waiter queued as an entry frees is never stranded.
  assign grant_now    = ~reserve_active & (queue_count != '0) & any_free;
  assign head_slot    = queue[queue_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head     <= '0;
      queue_tail     <= '0;
      queue_count    <= '0;
      reserve_active <= 1'b0;
      reserve_onehot <= '0;
      reserve_slot   <= '0;
      wake_valid     <= 1'b0;
      wake_slot      <= '0;
    end else begin
      queue_count <= queue_count + (SLOT_BITS+1)'(search_queue) - (SLOT_BITS+1)'(grant_now);
      if (search_queue) begin
        queue_tail <= (queue_tail == SLOT_BITS'(SLOT_COUNT - 1)) ? '0 : queue_tail + 1'b1;
      end
      if (grant_now) begin
        queue_head <= (queue_head == SLOT_BITS'(SLOT_COUNT - 1)) ? '0 : queue_head + 1'b1;
      end

      wake_valid <= grant_now;
      if (grant_now) begin
        wake_slot      <= head_slot;
        reserve_active <= 1'b1;
        reserve_onehot <= grant_onehot;
        reserve_slot   <= head_slot;
      end else if (holder && line_valid) begin
        reserve_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < SLOT_COUNT; q++) begin
      if (!rst_n) begin
        queue[q] <= '0;
      end else if (search_queue && queue_tail == SLOT_BITS'(q)) begin
        queue[q] <= line_slot;
      end
    end
  end

endmodule

// ----------------------------------------------------------------------
// rmu_miss_table.sv : miss table with single-cycle search and allocate
// ----------------------------------------------------------------------

module rmu_miss_table
  import rmu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Search at RX
  input  logic                  rx_valid,
  input  logic [SLOT_BITS-1:0]  rx_slot,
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

  localparam logic [1:0] STATE_FREE   = 2'd0;
  localparam logic [1:0] STATE_WALK   = 2'd1;
  localparam logic [1:0] STATE_RESULT = 2'd2;
  localparam logic [1:0] STATE_LINGER = 2'd3;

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
  logic [MISS_DEPTH-1:0] match_onehot;
  logic [ENTRY_BITS-1:0] match_entry;
  logic                  allocate;
  logic [MISS_DEPTH-1:0] alloc_hit;
  logic                  search_queue;

  assign holder    = reserve_active & (rx_slot == reserve_slot);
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

  // At most one entry holds a key, so the match vector is one-hot
  rmu_first_one #(
    .WIDTH      (MISS_DEPTH),
    .INDEX_BITS (ENTRY_BITS)
  ) u_match_encode (
    .request (entry_match),
    .any     (found),
    .onehot  (match_onehot),
    .index   (match_entry)
  );

  assign allocate     = search_valid & ~found & any_available;
  assign alloc_hit    = allocate ? alloc_onehot : '0;
  assign search_queue = search_valid & ~found & ~any_available;
  assign search_ready = search_valid & |(match_onehot & entry_has_result);
  assign search_wait  = search_valid & ~search_ready & ~search_queue;
  assign search_entry = found ? match_entry : alloc_entry;

  always_comb begin
    search_result      = '0;
    search_result.kind = search_kind;
    search_result.vpn  = search_page[VPN_BITS-1:0];
    for (int e = 0; e < MISS_DEPTH; e++) begin
      if (match_onehot[e]) begin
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
  // Fill selection
  // ----------------------------------------------------------------------

  logic [MISS_DEPTH-1:0] fill_onehot;
  logic [MISS_DEPTH-1:0] fill_hit;

  rmu_first_one #(
    .WIDTH      (MISS_DEPTH),
    .INDEX_BITS (ENTRY_BITS)
  ) u_fill_pick (
    .request (entry_fill),
    .any     (fill_request),
    .onehot  (fill_onehot),
    .index   ()
  );

  assign fill_hit = fill_grant ? fill_onehot : '0;

  always_comb begin
    fill_page   = '0;
    fill_result = '0;
    for (int e = 0; e < MISS_DEPTH; e++) begin
      if (fill_onehot[e]) begin
        fill_page        = fill_page        | entry_page[e];
        fill_result.kind = fill_result.kind | entry_kind[e];
        fill_result.vpn  = fill_result.vpn  | entry_page[e][VPN_BITS-1:0];
        fill_result.data = fill_result.data | entry_data[e];
      end
    end
  end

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

  logic [SPN_BITS-1:0] start_page;
  logic [SPN_BITS-1:0] desc_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
      start_entry <= '0;
      start_kind  <= 1'b0;
      start_page  <= '0;
    end else begin
      start_valid <= allocate;
      if (allocate) begin
        start_entry <= ID_BITS'(alloc_entry);
        start_kind  <= search_kind;
        start_page  <= search_page;
      end
    end
  end

  // Descriptor word address, formed after the allocate to keep the adders
  // out of the search loop
  assign desc_index = start_page - region_base;
  assign start_addr = {desc_root + (PA_BITS-3)'(desc_index), 3'b000};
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
      end else if (holder && rx_valid) begin
        reserve_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < SLOT_COUNT; q++) begin
      if (!rst_n) begin
        queue[q] <= '0;
      end else if (search_queue && queue_tail == SLOT_BITS'(q)) begin
        queue[q] <= rx_slot;
      end
    end
  end

endmodule

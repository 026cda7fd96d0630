// ----------------------------------------------------------------------
// rmu_async_fifo.sv : request FIFO from fabric_clk to core_clk
// ----------------------------------------------------------------------

module rmu_async_fifo (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_rst_n,
  input  logic        fab_req_valid,
  output logic        fab_req_ready,
  input  logic [63:0] fab_req_data,

  input  logic        core_clk,
  input  logic        core_rst_sync_n,
  output logic        read_valid,
  output logic [63:0] read_data,
  input  logic        read_pop,
  output logic        read_flush,
  input  logic        core_idle,

  input  logic        test_mode,
  input  logic        scan_en
);

  localparam int DEPTH      = 16;
  localparam int INDEX_BITS = 4;
  localparam int PTR_BITS   = INDEX_BITS + 1;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] binary);
    to_gray = binary ^ (binary >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] to_binary(input logic [PTR_BITS-1:0] gray);
    for (int bit_index = 0; bit_index < PTR_BITS; bit_index++) begin
      to_binary[bit_index] = ^(gray >> bit_index);
    end
  endfunction

  // Reset rules. A reset of one domain alone never touches a Gray pointer
  // or its synchronizer. The read side closes and its pointer follows the
  // synchronized write pointer, and the write side keeps ready low until
  // it has seen the read side close and open again and its synchronized
  // reset levels have released, in either order. The pointers return to
  // zero only while both resets are seen.
  //
  // Minimum reset length: the write side learns of either reset through
  // a two-flop level synchronizer behind the reset synchronizer, so a
  // reset must span three rising edges of fabric_clk. After a shorter
  // pulse the read side may flush words that the write side accepted
  // after the pulse. The read side sees both resets at assertion, so it
  // sets no further bound.

  // ----------------------------------------------------------------------
  // Write side reset levels
  // ----------------------------------------------------------------------

  logic fabric_reset_write_n;
  logic core_reset_write_n;
  logic fabric_reset_synced_n;
  logic core_reset_synced_n;
  logic fabric_level_n;
  logic core_level_n;
  logic write_hold;
  logic write_both_reset;

  // Each reset is first synchronized like any other, then passed through
  // a second synchronizer, so that write_hold also asserts on a clock
  // edge and never cuts a write short.
  rmu_reset_sync u_fabric_reset_write (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_reset_write_n)
  );

  rmu_reset_sync u_core_reset_write (
    .clk       (fabric_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_write_n)
  );

  rmu_sync2 u_fabric_level_write (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (fabric_reset_write_n),
    .q     (fabric_reset_synced_n)
  );

  rmu_sync2 u_core_level_write (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (core_reset_write_n),
    .q     (core_reset_synced_n)
  );

  assign fabric_level_n   = test_mode ? fabric_reset_write_n : fabric_reset_synced_n;
  assign core_level_n     = test_mode ? core_reset_write_n   : core_reset_synced_n;
  assign write_hold       = !fabric_level_n || !core_level_n;
  assign write_both_reset = !fabric_level_n && !core_level_n;

  // ----------------------------------------------------------------------
  // Pointer crossings
  // ----------------------------------------------------------------------

  logic [PTR_BITS-1:0] write_ptr_gray;
  logic [PTR_BITS-1:0] write_ptr_synced;
  logic [PTR_BITS-1:0] read_ptr_gray;
  logic [PTR_BITS-1:0] read_ptr_synced;
  logic                read_open;
  logic                read_open_synced;

  for (genvar b = 0; b < PTR_BITS; b++) begin : gen_ptr_sync
    rmu_sync2 u_write_ptr_sync (
      .clk   (core_clk),
      .rst_n (1'b1),
      .d     (write_ptr_gray[b]),
      .q     (write_ptr_synced[b])
    );

    rmu_sync2 u_read_ptr_sync (
      .clk   (fabric_clk),
      .rst_n (1'b1),
      .d     (read_ptr_gray[b]),
      .q     (read_ptr_synced[b])
    );
  end

  rmu_sync2 u_read_open_sync (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (read_open),
    .q     (read_open_synced)
  );

  // ----------------------------------------------------------------------
  // Write side handshake
  // ----------------------------------------------------------------------

  logic                await_close;
  logic                await_open;
  logic                await_release;
  logic                await_close_next;
  logic                await_open_next;
  logic                await_release_next;
  logic                await_none;
  logic                ready_q;
  logic                write_enable;
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] write_ptr_next;
  logic [PTR_BITS-1:0] write_gray_next;
  logic                full_next;

  // Three waits, at most one set. A hold that finds no wait starts one
  // from the read side's level: await_close while the read side is open,
  // await_open once it is closed. A close seen in any wait, or during a
  // hold, leads to await_open; an open seen in await_open ends the wait,
  // or leads to await_release while write_hold is still high, which ends
  // when write_hold falls. A close seen in await_release restarts the
  // wait. At power-up the read side is closed while both resets are
  // asserted, so await_open is set and the other two are cleared.
  assign await_none         = !await_close && !await_open && !await_release;
  assign await_close_next   = read_open_synced && (await_close || (write_hold && await_none));
  assign await_open_next    = !read_open_synced && (write_hold || await_close || await_open || await_release);
  assign await_release_next = read_open_synced && write_hold && (await_open || await_release);

  assign write_enable    = fab_req_valid && ready_q && !write_hold;
  assign write_ptr_next  = write_ptr + PTR_BITS'(write_enable);
  assign write_gray_next = to_gray(write_ptr_next);
  assign full_next       = write_gray_next == {~read_ptr_synced[PTR_BITS-1:PTR_BITS-2],
                                               read_ptr_synced[PTR_BITS-3:0]};

  always_ff @(posedge fabric_clk) begin
    await_close   <= await_close_next;
    await_open    <= await_open_next;
    await_release <= await_release_next;
    // await_release_next is low whenever write_hold is
    ready_q       <= !write_hold && !await_close_next && !await_open_next && !full_next;
  end

  always_ff @(posedge fabric_clk) begin
    if (write_both_reset) begin
      write_ptr      <= '0;
      write_ptr_gray <= '0;
    end else begin
      write_ptr      <= write_ptr_next;
      write_ptr_gray <= write_gray_next;
    end
  end

  // Raw reset pins gate the ready pin only
  assign fab_req_ready = ready_q && fabric_rst_n && core_rst_n;

  // ----------------------------------------------------------------------
  // Storage
  // ----------------------------------------------------------------------

  logic [DEPTH-1:0][63:0] words;

  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic        entry_clk;
    logic [63:0] word;

    rmu_clock_gate u_gate (
      .clk       (fabric_clk),
      .enable    (write_enable && (write_ptr[INDEX_BITS-1:0] == INDEX_BITS'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= fab_req_data;
    end

    assign words[e] = word;
  end

  // ----------------------------------------------------------------------
  // Read side
  // ----------------------------------------------------------------------

  logic                fabric_rst_read_n;
  logic                read_closed;
  logic                read_both_reset;
  logic [PTR_BITS-1:0] read_ptr;
  logic                pointers_match;
  logic                pointers_match_q;

  // The fabric reset reaches the read side with asynchronous assertion,
  // so reads stop before any word written in the write side's own
  // synchronizer delay can appear in write_ptr_synced.
  rmu_reset_sync u_fabric_reset_read (
    .clk       (core_clk),
    .rst_n_in  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_read_n)
  );

  assign read_closed     = !core_rst_sync_n || !fabric_rst_read_n;
  assign read_flush      = read_closed;
  assign read_both_reset = !core_rst_sync_n && !fabric_rst_read_n;
  assign pointers_match  = read_ptr_gray == write_ptr_synced;
  assign read_valid      = read_open && !pointers_match;
  assign read_data       = words[read_ptr[INDEX_BITS-1:0]];

  // Flush by following the write pointer
  always_ff @(posedge core_clk) begin
    if (read_both_reset) begin
      read_ptr      <= '0;
      read_ptr_gray <= '0;
    end else if (!read_open) begin
      read_ptr      <= to_binary(write_ptr_synced);
      read_ptr_gray <= write_ptr_synced;
    end else if (read_valid && read_pop) begin
      read_ptr      <= read_ptr + 1'b1;
      read_ptr_gray <= to_gray(read_ptr + 1'b1);
    end
  end

  // Open two cycles after the last pointer move, once no line is left
  always_ff @(posedge core_clk) begin
    pointers_match_q <= pointers_match;
    read_open        <= !read_closed && (read_open || (pointers_match && pointers_match_q && core_idle));
  end

endmodule

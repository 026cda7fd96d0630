// ----------------------------------------------------------------------
// rmu_tb.sv : self-checking top-level testbench of the remap unit
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module rmu_tb;

  import rmu_model_pkg::*;

  localparam int MISS_DEPTH = rmu_pkg::MISS_DEPTH;

  // ----------------------------------------------------------------------
  // Clocks, resets and ports
  // ----------------------------------------------------------------------

  real          core_period   = 1.25;
  real          fabric_period = 1.0;
  bit           fabric_clock_held = 1'b0;

  logic         core_clk      = 1'b0;
  logic         fabric_clk    = 1'b0;
  logic         core_rst_n    = 1'b1;
  logic         fabric_rst_n  = 1'b1;

  logic         fab_req_valid = 1'b0;
  logic         fab_req_ready;
  logic [63:0]  fab_req_data  = 64'h0;

  logic         el_req_valid;
  logic [7:0]   el_req_mask;
  logic [7:0]   el_req_fault;
  logic [11:0]  el_req_tag;
  logic [1:0]   el_req_size;
  logic [383:0] el_req_addr;
  logic         el_link_up;
  logic         el_credit     = 1'b0;

  logic         tbl_req_valid;
  logic [63:0]  tbl_req_data;
  logic         tbl_link_up;
  logic         tbl_req_credit = 1'b0;
  logic         tbl_rsp_valid  = 1'b0;
  logic [4:0]   tbl_rsp_id     = 5'h0;
  logic         tbl_rsp_err    = 1'b0;
  logic [511:0] tbl_rsp_data   = 512'h0;

  logic         evt_ecc_corrected;
  logic         evt_ecc_uncorrectable;
  logic         evt_parity;
  logic         evt_fault;

  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in   = 16'h0;
  logic [15:0]  scan_out;

  rmu dut (
    .core_clk              (core_clk),
    .fabric_clk            (fabric_clk),
    .core_rst_n            (core_rst_n),
    .fabric_rst_n          (fabric_rst_n),
    .fab_req_valid         (fab_req_valid),
    .fab_req_ready         (fab_req_ready),
    .fab_req_data          (fab_req_data),
    .el_req_valid          (el_req_valid),
    .el_req_mask           (el_req_mask),
    .el_req_fault          (el_req_fault),
    .el_req_tag            (el_req_tag),
    .el_req_size           (el_req_size),
    .el_req_addr           (el_req_addr),
    .el_link_up            (el_link_up),
    .el_credit             (el_credit),
    .tbl_req_valid         (tbl_req_valid),
    .tbl_req_data          (tbl_req_data),
    .tbl_link_up           (tbl_link_up),
    .tbl_req_credit        (tbl_req_credit),
    .tbl_rsp_valid         (tbl_rsp_valid),
    .tbl_rsp_id            (tbl_rsp_id),
    .tbl_rsp_err           (tbl_rsp_err),
    .tbl_rsp_data          (tbl_rsp_data),
    .evt_ecc_corrected     (evt_ecc_corrected),
    .evt_ecc_uncorrectable (evt_ecc_uncorrectable),
    .evt_parity            (evt_parity),
    .evt_fault             (evt_fault),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  // ----------------------------------------------------------------------
  // Run state
  // ----------------------------------------------------------------------

  string        test_name      = "workload";
  int           seed           = 1;
  int           error_count    = 0;
  bit           finished       = 1'b0;
  longint       core_cycle     = 0;
  longint       fabric_edges   = 0;
  longint       last_progress  = 0;
  longint       watchdog_limit = 200000;
  bit [31:0]    random_state   = 32'h2545_F491;

  rmu_memory    memory;
  rmu_model     model;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic void report_error(string text);
    if (finished)
      return;
    error_count++;
    $display("ERROR %0.3f ns cycle %0d: %s", $realtime, core_cycle, text);
    if (error_count >= 12) begin
      finished = 1'b1;
      $display("BENCH FAIL %0d errors in test=%s", error_count, test_name);
      $finish;
    end
  endfunction

  // ----------------------------------------------------------------------
  // Scoreboard
  // ----------------------------------------------------------------------

  typedef struct {
    bit [41:0]    line_address;
    line_expect_t expect_line;
    bit [7:0]     received;
    int           beats;
    bit [7:0]     beat_masks [8];
    bit           check_beats;
    bit [7:0]     warm_masks [8];
    int           warm_count;
    bit           measure_latency;
    longint       accept_edges;
    longint       accept_cycle;
    int           order;
    int           group;
    bit           before_fabric_reset;
    bit           has_alternative;
    line_expect_t alternative;
  } line_record_t;

  typedef struct {
    bit [63:0]    word;
    bit           check_beats;
    bit           measure_latency;
    int           group;
  } send_item_t;

  line_record_t lines [int];
  send_item_t   send_queue [$];
  int           free_tags [$];
  bit           tag_busy [4096];
  bit           dropped_tag [4096];

  longint       core_edges          = 0;
  int           word_sequence       = 0;
  int           lines_accepted      = 0;
  int           lines_completed     = 0;
  int           configs_accepted    = 0;
  int           invalidates_accepted = 0;
  int           beats_received      = 0;
  int           faulted_beats       = 0;
  int           lines_dropped       = 0;
  int           group_completed [16];
  int           max_latency         = -1;
  int           min_latency         = 1000;
  int           latency_samples     = 0;
  int           max_beat_sequence   = -1;
  bit           window_open         = 1'b0;
  int           window_lines        = 0;

  function automatic int allocate_tag();
    int tag;
    if (free_tags.size() == 0)
      return -1;
    tag = free_tags.pop_front();
    tag_busy[tag]    = 1'b1;
    dropped_tag[tag] = 1'b0;
    return tag;
  endfunction

  function automatic void release_tag(int tag);
    tag_busy[tag] = 1'b0;
    free_tags.push_back(tag);
  endfunction

  // Take a particular free tag, so that tags of dropped lines can be reused at once
  function automatic bit claim_tag(int tag);
    int index [$];
    if (tag_busy[tag])
      return 1'b0;
    index = free_tags.find_first_index(t) with (t == tag);
    if (index.size() == 0)
      return 1'b0;
    free_tags.delete(index[0]);
    tag_busy[tag]    = 1'b1;
    dropped_tag[tag] = 1'b0;
    return 1'b1;
  endfunction

  function automatic void complete_line(int tag, line_record_t record);
    bit [7:0] expected [8];
    bit [7:0] seen [8];
    bit       matched;
    if (record.check_beats) begin
      if (record.beats != record.warm_count)
        report_error($sformatf("tag %0d LA %h: %0d beats, expected %0d on a warm TLB", tag,
                               record.line_address, record.beats, record.warm_count));
      else begin
        expected = record.warm_masks;
        seen     = record.beat_masks;
        for (int i = 0; i < record.beats; i++) begin
          matched = 1'b0;
          for (int k = 0; k < record.warm_count; k++)
            if (!matched && expected[k] == seen[i]) begin
              expected[k] = 8'h00;
              matched     = 1'b1;
            end
          if (!matched)
            report_error($sformatf("tag %0d LA %h: beat mask %h is not a stated pass", tag,
                                   record.line_address, seen[i]));
        end
      end
    end
    lines_completed++;
    if (record.group >= 0 && record.group < 16) begin
      group_completed[record.group]++;
    end
    if (window_open)
      window_lines++;
    if (record.before_fabric_reset)
      note_ready_condition();
    lines.delete(tag);
    release_tag(tag);
  endfunction

  // Describe how a beat differs from one expected outcome (empty when it fits)
  function automatic string beat_mismatch(line_expect_t expect_line, bit [7:0] mask, bit [7:0] fault,
                                          bit [1:0] size, bit [383:0] address);
    bit [47:0] lane_address;
    if (expect_line.outcome != 2'(OUTCOME_LANES)) begin
      if (mask != 8'hFF || fault != 8'hFF || size != 2'd0)
        return $sformatf("%s fault expected one beat FF/FF size 0, got mask %h fault %h size %0d",
                         expect_line.outcome == 2'(OUTCOME_REGION) ? "region" : "descriptor",
                         mask, fault, size);
      return "";
    end
    if (size != expect_line.size)
      return $sformatf("size %0d, expected %0d", size, expect_line.size);
    for (int j = 0; j < 8; j++) begin
      if (!mask[j])
        continue;
      lane_address = address[48*j +: 48];
      if (fault[j] != expect_line.fault[j])
        return $sformatf("lane %0d: fault %0d, expected %0d (VPN %h)", j, fault[j],
                         expect_line.fault[j], expect_line.vpn[j]);
      if (!fault[j] && lane_address != expect_line.address[j])
        return $sformatf("lane %0d: address %h, expected %h (VPN %h)", j, lane_address,
                         expect_line.address[j], expect_line.vpn[j]);
    end
    return "";
  endfunction

  // A line ahead of an invalidate may see the table word from before or after
  // the change that the invalidate covers
  function automatic void allow_changed_tables();
    line_expect_t changed;
    foreach (lines[tag]) begin
      changed = model.predict(lines[tag].line_address);
      if (changed != lines[tag].expect_line) begin
        lines[tag].has_alternative = 1'b1;
        lines[tag].alternative     = changed;
      end
    end
  endfunction

  function automatic void take_beat(bit [11:0] tag, bit [7:0] mask, bit [7:0] fault,
                                    bit [1:0] size, bit [383:0] address);
    line_record_t record;
    bit [47:0]    lane_address;
    longint       latency;
    string        mismatch;
    beats_received++;
    last_progress = core_cycle;
    if (fault != 8'h00)
      faulted_beats++;
    if (mask == 8'h00)
      report_error($sformatf("tag %0d: beat with an empty mask", tag));
    if ((fault & ~mask) != 8'h00)
      report_error($sformatf("tag %0d: fault %h outside mask %h", tag, fault, mask));
    if (dropped_tag[tag]) begin
      report_error($sformatf("tag %0d: beat of a line dropped by a reset", tag));
      return;
    end
    if (!lines.exists(int'(tag))) begin
      report_error($sformatf("tag %0d: beat with no outstanding line", tag));
      return;
    end
    record = lines[int'(tag)];
    if ((record.received & mask) != 8'h00)
      report_error($sformatf("tag %0d LA %h: lanes %h carried twice", tag, record.line_address,
                             record.received & mask));
    for (int j = 0; j < 8; j++) begin
      lane_address = address[48*j +: 48];
      if ((!mask[j] || fault[j]) && lane_address != 48'h0)
        report_error($sformatf("tag %0d LA %h lane %0d: address %h, expected 0", tag,
                               record.line_address, j, lane_address));
    end
    mismatch = beat_mismatch(record.expect_line, mask, fault, size, address);
    if (mismatch != "" && record.has_alternative &&
        beat_mismatch(record.alternative, mask, fault, size, address) == "")
      mismatch = "";
    if (mismatch != "")
      report_error($sformatf("tag %0d LA %h: %s", tag, record.line_address, mismatch));
    if (record.beats == 0 && record.measure_latency) begin
      latency = core_edges - record.accept_edges - 4;
      latency_samples++;
      if (latency > longint'(max_latency))
        max_latency = int'(latency);
      if (latency < longint'(min_latency))
        min_latency = int'(latency);
    end
    if (record.beats < 8)
      record.beat_masks[record.beats] = mask;
    record.beats++;
    record.received |= mask;
    if (record.order > max_beat_sequence)
      max_beat_sequence = record.order;
    if (record.received == 8'hFF)
      complete_line(int'(tag), record);
    else
      lines[int'(tag)] = record;
  endfunction

  function automatic void accept_word(send_item_t item);
    line_record_t record;
    bit [63:0]    word;
    int           tag;
    word = item.word;
    last_progress = core_cycle;
    case (word[63:62])
      2'b00: begin
        tag = int'(word[53:42]);
        if (lines.exists(tag))
          report_error($sformatf("bench: tag %0d reused while outstanding", tag));
        record.line_address    = word[41:0];
        record.received        = 8'h00;
        record.beats           = 0;
        record.warm_count      = 0;
        record.before_fabric_reset = 1'b0;
        record.has_alternative     = 1'b0;
        record.alternative         = '0;
        for (int i = 0; i < 8; i++) begin
          record.beat_masks[i] = 8'h00;
          record.warm_masks[i] = 8'h00;
        end
        record.expect_line     = model.predict(word[41:0]);
        record.check_beats     = item.check_beats;
        record.measure_latency = item.measure_latency;
        record.accept_edges    = core_edges;
        record.accept_cycle    = core_cycle;
        record.order        = word_sequence;
        record.group           = item.group;
        if (item.check_beats)
          record.warm_count = warm_passes(record.expect_line, record.warm_masks);
        lines[tag] = record;
        lines_accepted++;
      end
      2'b01: begin
        model.apply_word(word);
        configs_accepted++;
      end
      2'b10: invalidates_accepted++;
      default: ;
    endcase
    word_sequence++;
  endfunction

  // ----------------------------------------------------------------------
  // Fabric driver
  // ----------------------------------------------------------------------

  int           fabric_gap_percent  = 0;
  bit           recovery_pending    = 1'b0;
  bit           fabric_only_pending = 1'b0;
  longint       condition_edge      = 0;
  int           first_accept_checks = 0;
  bit           expect_first_accept = 1'b0;

  function automatic void note_ready_condition();
    condition_edge = fabric_edges;
  endfunction

  function automatic void resolve_fabric_reset();
    int keys [$];
    int dropped_min;
    dropped_min = 32'h7FFF_FFFF;
    foreach (lines[tag])
      if (lines[tag].before_fabric_reset)
        keys.push_back(tag);
    foreach (keys[i]) begin
      if (lines[keys[i]].received == 8'h00) begin
        if (lines[keys[i]].order < dropped_min)
          dropped_min = lines[keys[i]].order;
        dropped_tag[keys[i]] = 1'b1;
        lines.delete(keys[i]);
        release_tag(keys[i]);
        lines_dropped++;
      end else begin
        report_error($sformatf("tag %0d: fab_req_ready rose while a line taken before the fabric reset was still open (mask %h)",
                               keys[i], lines[keys[i]].received));
        lines[keys[i]].before_fabric_reset = 1'b0;
      end
    end
    if (dropped_min <= max_beat_sequence)
      report_error($sformatf("words taken before the fabric reset are not a prefix (word %0d dropped, word %0d taken)",
                             dropped_min, max_beat_sequence));
  endfunction

  always @(posedge fabric_clk) begin
    fabric_edges++;
    if ((!core_rst_n || !fabric_rst_n) && fab_req_ready)
      report_error("fab_req_ready high while a reset pin is low");

    // Recovery after a reset
    if (recovery_pending && core_rst_n && fabric_rst_n && fab_req_ready) begin
      if (fabric_edges - condition_edge > 17)
        report_error($sformatf("fab_req_ready rose %0d fabric edges after the last reset condition",
                               fabric_edges - condition_edge));
      if (fabric_only_pending)
        resolve_fabric_reset();
      recovery_pending    = 1'b0;
      fabric_only_pending = 1'b0;
      if (expect_first_accept && fab_req_valid)
        first_accept_checks++;
    end

    // Transfer
    if (fab_req_valid && fab_req_ready) begin
      if (!core_rst_n || !fabric_rst_n)
        report_error("word transferred while a reset pin is low");
      if (send_queue.size() == 0 || send_queue[0].word != fab_req_data)
        report_error("bench: fabric queue out of step");
      else begin
        accept_word(send_queue[0]);
        void'(send_queue.pop_front());
      end
    end

    // Next word
    if (send_queue.size() > 0 &&
        (fabric_gap_percent == 0 || random_range(0, 99) >= fabric_gap_percent)) begin
      fab_req_valid <= 1'b1;
      fab_req_data  <= send_queue[0].word;
    end else begin
      fab_req_valid <= 1'b0;
      fab_req_data  <= {random_word(), random_word()};
    end
  end

  // ----------------------------------------------------------------------
  // Element partner
  // ----------------------------------------------------------------------

  int           element_limit        = 32;
  bit           element_hold         = 1'b0;
  bit           element_return       = 1'b1;
  int           element_return_min   = 1;
  int           element_return_max   = 3;
  int           element_given        = 0;
  longint       element_busy [$];
  bit           element_credit_real  = 1'b0;
  bit           element_link_seen    = 1'b0;
  int           element_granted      = 0;
  bit           junk_in_reset        = 1'b0;
  int           core_reset_edges     = 0;
  int           edges_since_release  = 100;
  bit           link_was_up          = 1'b0;

  int           count_corrected      = 0;
  int           count_uncorrectable  = 0;
  int           count_parity         = 0;
  int           expect_corrected     = 0;
  int           expect_uncorrectable = 0;
  int           expect_parity        = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    core_edges++;
    if (!core_rst_n) begin
      core_reset_edges++;
      edges_since_release = 0;
      if (core_reset_edges >= 2) begin
        if (el_req_valid || tbl_req_valid || el_link_up || tbl_link_up)
          report_error($sformatf("core reset: outputs not quiet (el_req_valid %0d tbl_req_valid %0d link-ups %0d %0d)",
                                 el_req_valid, tbl_req_valid, el_link_up, tbl_link_up));
        if (evt_ecc_corrected || evt_ecc_uncorrectable || evt_parity || evt_fault)
          report_error("core reset: an event output is high");
      end
      element_given       = 0;
      element_busy.delete();
      element_link_seen   = 1'b0;
      link_was_up         = 1'b0;
      element_credit_real <= 1'b0;
      el_credit           <= junk_in_reset ? random_word() % 2 == 0 : 1'b0;
    end else begin
      core_reset_edges = 0;
      if (edges_since_release < 100)
        edges_since_release++;

      // Link-up
      if (el_link_up != tbl_link_up)
        report_error("el_link_up and tbl_link_up differ");
      if (edges_since_release >= 5 && !el_link_up)
        report_error("el_link_up still low four core edges after core_rst_n rose");
      if (link_was_up && !el_link_up)
        report_error("el_link_up fell outside a core reset");
      link_was_up = el_link_up;

      // Beat
      if (el_req_valid) begin
        if (!el_link_up)
          report_error("element beat before link-up");
        if (element_given <= 0)
          report_error($sformatf("element beat without a credit (tag %0d)", el_req_tag));
        element_given--;
        element_busy.push_back(core_cycle + random_range(element_return_min, element_return_max));
        take_beat(el_req_tag, el_req_mask, el_req_fault, el_req_size, el_req_addr);
      end
      if (evt_fault != (el_req_valid && el_req_fault != 8'h00))
        report_error($sformatf("evt_fault %0d with beat valid %0d fault %h", evt_fault,
                               el_req_valid, el_req_fault));

      // Idle element fields
      if (!el_req_valid) begin
        if (el_req_mask != '0)
          report_error($sformatf("el_req_mask %h while el_req_valid is low", el_req_mask));
        if (el_req_fault != '0)
          report_error($sformatf("el_req_fault %h while el_req_valid is low", el_req_fault));
        if (el_req_tag != '0)
          report_error($sformatf("el_req_tag %h while el_req_valid is low", el_req_tag));
        if (el_req_size != '0)
          report_error($sformatf("el_req_size %h while el_req_valid is low", el_req_size));
        if (el_req_addr != '0)
          report_error($sformatf("el_req_addr %h while el_req_valid is low", el_req_addr));
      end

      if (evt_ecc_corrected)
        count_corrected++;
      if (evt_ecc_uncorrectable)
        count_uncorrectable++;
      if (evt_parity)
        count_parity++;

      // Credit
      if (element_credit_real) begin
        element_given++;
        element_granted++;
      end
      if (element_return)
        while (element_busy.size() > 0 && element_busy[0] <= core_cycle)
          void'(element_busy.pop_front());
      if (el_link_up)
        element_link_seen = 1'b1;
      if (element_link_seen && !element_hold &&
          element_given + element_busy.size() < element_limit) begin
        el_credit           <= 1'b1;
        element_credit_real <= 1'b1;
      end else begin
        el_credit           <= 1'b0;
        element_credit_real <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Table memory partner
  // ----------------------------------------------------------------------

  typedef struct {
    int        id;
    bit [41:0] line;
    longint    due;
  } response_t;

  int           table_limit        = 32;
  bit           table_hold         = 1'b0;
  int           table_release      = 0;
  bit           table_return       = 1'b1;
  int           table_latency_min  = 4;
  int           table_latency_max  = 24;
  bit           table_reorder      = 1'b1;
  bit           table_stray        = 1'b0;
  int           table_given        = 0;
  int           table_busy         = 0;
  bit           table_credit_real  = 1'b0;
  bit           table_link_seen    = 1'b0;
  bit           table_open [32];
  response_t    table_queue [$];
  int           table_reads        = 0;
  int           table_responses    = 0;
  int           table_line_reads [bit [41:0]];
  int           table_line_answers [bit [41:0]];
  int           table_stray_sent   = 0;
  bit           table_fast         = 1'b0;
  bit [41:0]    table_fast_line    = 42'h0;

  function automatic int reads_of(bit [47:0] address);
    if (table_line_reads.exists(address[47:6]))
      return table_line_reads[address[47:6]];
    return 0;
  endfunction

  function automatic int answers_of(bit [47:0] address);
    if (table_line_answers.exists(address[47:6]))
      return table_line_answers[address[47:6]];
    return 0;
  endfunction

  function automatic int table_outstanding();
    int count;
    count = 0;
    for (int i = 0; i < 32; i++)
      if (table_open[i])
        count++;
    return count;
  endfunction

  function automatic void take_read(bit [63:0] data);
    int        id;
    bit [41:0] line;
    response_t response;
    id   = int'(data[52:48]);
    line = data[47:6];
    table_reads++;
    last_progress = core_cycle;
    if (data[5:0] != 6'h0 || data[63:53] != 11'h0)
      report_error($sformatf("table read word %h has nonzero reserved bits", data));
    if (id >= MISS_DEPTH)
      report_error($sformatf("table read id %0d beyond the miss table", id));
    if (table_open[id])
      report_error($sformatf("second outstanding table read for id %0d", id));
    if (table_given <= 0)
      report_error("table read without a credit");
    if (!model.needed_lines.exists(line))
      report_error($sformatf("table read of line %h that no request needs", {line, 6'h0}));
    table_given--;
    table_busy++;
    table_open[id] = 1'b1;
    if (table_line_reads.exists(line))
      table_line_reads[line]++;
    else
      table_line_reads[line] = 1;
    response.id   = id;
    response.line = line;
    response.due  = core_cycle + random_range(table_latency_min, table_latency_max);
    table_queue.push_back(response);
  endfunction

  always @(posedge core_clk) begin
    int        pick;
    int        due_count;
    bit [41:0] table_queue_line;
    if (!core_rst_n) begin
      table_given       = 0;
      table_busy        = 0;
      table_link_seen   = 1'b0;
      table_queue.delete();
      for (int i = 0; i < 32; i++)
        table_open[i] = 1'b0;
      table_credit_real <= 1'b0;
      tbl_req_credit    <= junk_in_reset ? random_word() % 2 == 0 : 1'b0;
      tbl_rsp_valid     <= junk_in_reset ? random_word() % 2 == 0 : 1'b0;
      tbl_rsp_id        <= 5'(random_word());
      tbl_rsp_err       <= 1'(random_word());
      tbl_rsp_data      <= {16{random_word()}};
    end else begin
      if (tbl_req_valid) begin
        if (!tbl_link_up)
          report_error("table read before link-up");
        take_read(tbl_req_data);
      end
      if (table_credit_real)
        table_given++;

      // Response
      tbl_rsp_valid <= 1'b0;
      tbl_rsp_err   <= 1'b0;
      tbl_rsp_id    <= 5'(random_word());
      tbl_rsp_data  <= {16{random_word()}};
      pick      = -1;
      due_count = 0;
      if (!table_hold || table_release > 0 || table_fast) begin
        foreach (table_queue[i])
          if (table_queue[i].due <= core_cycle &&
              (!table_hold || table_release > 0 || table_queue[i].line == table_fast_line)) begin
            due_count++;
            if (pick < 0 || (table_reorder && random_range(0, due_count - 1) == 0))
              pick = i;
          end
      end
      if (pick >= 0) begin
        table_queue_line = table_queue[pick].line;
        tbl_rsp_valid <= 1'b1;
        tbl_rsp_id    <= 5'(table_queue[pick].id);
        tbl_rsp_err   <= memory.line_error(table_queue[pick].line);
        tbl_rsp_data  <= memory.read_line(table_queue[pick].line);
        table_open[table_queue[pick].id] = 1'b0;
        if (table_line_answers.exists(table_queue[pick].line))
          table_line_answers[table_queue[pick].line]++;
        else
          table_line_answers[table_queue[pick].line] = 1;
        table_queue.delete(pick);
        table_responses++;
        last_progress = core_cycle;
        if (table_hold && table_release > 0 && !(table_fast && table_queue_line == table_fast_line))
          table_release--;
        if (table_return)
          table_busy--;
      end else if (table_stray && table_given == 0 && !table_credit_real) begin
        // Without a credit the unit cannot have a read in flight that the
        // partner has not seen, so an identifier that is not open is safe.
        for (int i = 0; i < MISS_DEPTH; i++)
          if (!table_open[i] && pick < 0 && random_range(0, 3) == 0)
            pick = i;
        if (pick >= 0) begin
          tbl_rsp_valid <= 1'b1;
          tbl_rsp_id    <= 5'(pick);
          tbl_rsp_err   <= 1'(random_word());
          table_stray_sent++;
        end
      end

      // Credit
      if (tbl_link_up)
        table_link_seen = 1'b1;
      if (table_link_seen && table_given + table_busy < table_limit) begin
        tbl_req_credit    <= 1'b1;
        table_credit_real <= 1'b1;
      end else begin
        tbl_req_credit    <= 1'b0;
        table_credit_real <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------------

  always @(posedge core_clk) begin
    if (!finished && core_cycle > watchdog_limit) begin
      report_error($sformatf("watchdog: run exceeded %0d core cycles", watchdog_limit));
      finish_run();
    end
    if (!finished && core_cycle % 1024 == 0)
      foreach (lines[tag])
        if (core_cycle - lines[tag].accept_cycle > 20000 && !finished) begin
          report_error($sformatf("tag %0d LA %h open for %0d cycles (lanes %h received)", tag,
                                 lines[tag].line_address, core_cycle - lines[tag].accept_cycle,
                                 lines[tag].received));
          finish_run();
        end
    if (!finished && (lines.num() > 0 || send_queue.size() > 0) &&
        core_cycle - last_progress > 8000) begin
      report_error($sformatf("no progress for 8000 cycles: %0d lines open, %0d words queued, ready %0d",
                             lines.num(), send_queue.size(), fab_req_ready));
      finish_run();
    end
  end

  // ----------------------------------------------------------------------
  // Common steps
  // ----------------------------------------------------------------------

  localparam bit [47:0] DESC_ROOT_A  = 48'h0000_8000_0048;
  localparam bit [47:0] DESC_ROOT_B  = 48'h0000_9000_0010;
  localparam bit [35:0] REGION_BASE  = 36'h0_0012_3400;
  localparam bit [35:0] REGION_LIMIT = 36'h0_0012_43FF;
  localparam bit [47:0] PV_ROOT_A    = {LEVEL2_PAGE, 12'h000};
  localparam bit [47:0] PV_ROOT_B    = {LEVEL2_PAGE + 36'd1, 12'h000};

  function automatic bit [35:0] spn_of(int index);
    return REGION_BASE + 36'(index);
  endfunction

  function automatic bit [41:0] line_of(int index, int line);
    return {spn_of(index), 6'(line)};
  endfunction

  function automatic bit [47:0] descriptor_address_of(bit [47:0] root, int index);
    return root + 48'(index) * 8;
  endfunction

  // A descriptor that a request may have cached is only rewritten where the
  // test invalidates it afterwards
  function automatic void set_descriptor(int index, bit valid, bit [26:0] vpn, bit [11:0] offset,
                                         bit [1:0] size, int stride, bit rewrite = 1'b0);
    bit [47:0] address;
    bit [63:0] word;
    address = descriptor_address_of(DESC_ROOT_A, index);
    word    = descriptor_word(valid, {vpn, offset}, size, 16'(stride));
    if (!rewrite && memory.words.exists(address[47:3]) && memory.words[address[47:3]] != word &&
        model.needed_lines.exists(address[47:6]))
      report_error($sformatf("bench: descriptor %h rewritten without an invalidate", index));
    memory.write_word(address, word);
  endfunction

  function automatic bit [47:0] level_address(bit [35:0] root_page, bit [26:0] vpn, int level);
    bit [35:0] page;
    bit [63:0] entry;
    page = root_page;
    for (int l = 2; l > level; l--) begin
      entry = memory.read_word({page, vpn[9*l +: 9], 3'b000});
      page  = entry[47:12];
    end
    return {page, vpn[9*level +: 9], 3'b000};
  endfunction

  // Background senders are counted, because wait fork is not used
  int senders_running = 0;

  task automatic wait_senders();
    while (senders_running > 0)
      @(posedge core_clk);
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic enqueue(bit [63:0] word, bit check_beats = 1'b0, bit measure_latency = 1'b0,
                         int group = 0);
    send_item_t item;
    item.word            = word;
    item.check_beats     = check_beats;
    item.measure_latency = measure_latency;
    item.group           = group;
    send_queue.push_back(item);
  endtask

  task automatic send_line(bit [41:0] line_address, int group = 0, bit check_beats = 1'b0,
                           bit measure_latency = 1'b0);
    int tag;
    tag = allocate_tag();
    while (tag < 0) begin
      @(posedge core_clk);
      tag = allocate_tag();
    end
    enqueue(line_word(12'(tag), line_address), check_beats, measure_latency, group);
  endtask

  task automatic send_config(int number, bit [47:0] value);
    enqueue(config_word(number, value));
  endtask

  task automatic send_invalidate(int kind, bit [35:0] page);
    enqueue(invalidate_word(kind, page));
  endtask

  task automatic configure_unit();
    send_config(REG_DESC_ROOT,    DESC_ROOT_A);
    send_config(REG_PV_ROOT,      PV_ROOT_A);
    send_config(REG_REGION_BASE,  48'(REGION_BASE));
    send_config(REG_REGION_LIMIT, 48'(REGION_LIMIT));
    send_config(REG_ENABLE,       48'h1);
  endtask

  task automatic wait_idle(int limit, string step);
    int waited;
    waited = 0;
    while (send_queue.size() > 0 || fab_req_valid || lines.num() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("%s: not idle after %0d cycles (%0d lines open, %0d words queued)",
                               step, limit, lines.num(), send_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_reads_open(int count, int limit, string step);
    int waited;
    waited = 0;
    while (table_outstanding() < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("%s: %0d table reads open after %0d cycles, expected %0d", step,
                               table_outstanding(), limit, count));
        return;
      end
    end
  endtask

  task automatic check_events(string step);
    if (count_corrected != expect_corrected || count_uncorrectable != expect_uncorrectable ||
        count_parity != expect_parity)
      report_error($sformatf("%s: events corrected/uncorrectable/parity %0d/%0d/%0d, expected %0d/%0d/%0d",
                             step, count_corrected, count_uncorrectable, count_parity,
                             expect_corrected, expect_uncorrectable, expect_parity));
  endtask

  task automatic finish_run();
    if (finished)
      return;
    $display("RUN test=%s: %0d words sent, %0d lines accepted, %0d completed, %0d dropped by resets",
             test_name, word_sequence, lines_accepted, lines_completed, lines_dropped);
    $display("RUN %0d configuration writes, %0d invalidates, %0d beats (%0d with faults)",
             configs_accepted, invalidates_accepted, beats_received, faulted_beats);
    $display("RUN %0d table reads, %0d responses, %0d stray responses, %0d element credits granted",
             table_reads, table_responses, table_stray_sent, element_granted);
    $display("RUN events: corrected %0d uncorrectable %0d parity %0d; %0d core cycles",
             count_corrected, count_uncorrectable, count_parity, core_cycle);
    finished = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test=%s", error_count, test_name);
    $finish;
  endtask

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  function automatic void reset_asserted(bit core, bit fabric);
    int keys [$];
    if (core) begin
      foreach (lines[tag])
        keys.push_back(tag);
      foreach (keys[i]) begin
        dropped_tag[keys[i]] = 1'b1;
        lines.delete(keys[i]);
        release_tag(keys[i]);
        lines_dropped++;
      end
      model.reset_registers();
      fabric_only_pending = 1'b0;
    end else if (fabric) begin
      foreach (lines[tag])
        lines[tag].before_fabric_reset = 1'b1;
      if (!recovery_pending || fabric_only_pending)
        fabric_only_pending = 1'b1;
    end
    recovery_pending = 1'b1;
  endfunction

  // Move a reset edge off any clock edge by a few picoseconds, so that the
  // unit and the partners see it on the same side of every edge
  realtime last_core_edge   = 0.0;
  realtime last_fabric_edge = 0.0;

  task automatic guard_edges();
    while ($realtime - last_core_edge < 0.003 || last_core_edge + core_period - $realtime < 0.003 ||
           $realtime - last_fabric_edge < 0.001 || last_fabric_edge + fabric_period - $realtime < 0.001)
      #(0.002);
  endtask

  // Hold the chosen resets for the minimum length of the specification
  // (20 ns and 16 rising edges of each clock), plus an extra time.
  task automatic pulse_reset(bit core, bit fabric, real extra_ns = 0.0);
    guard_edges();
    if (core)
      core_rst_n = 1'b0;
    if (fabric)
      fabric_rst_n = 1'b0;
    reset_asserted(core, fabric);
    fork
      repeat (16) @(posedge core_clk);
      repeat (16) @(posedge fabric_clk);
      #(20.0);
    join
    if (extra_ns > 0.0)
      #(extra_ns);
    if (core)
      core_rst_n = 1'b1;
    if (fabric)
      fabric_rst_n = 1'b1;
    if (core_rst_n && fabric_rst_n)
      note_ready_condition();
  endtask

  // Let the unit run after a core reset until link-up, then configure it
  task automatic recover_core(string step);
    int waited;
    waited = 0;
    while (!el_link_up) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20) begin
        report_error($sformatf("%s: no link-up after a core reset", step));
        return;
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Workload descriptors
  // ----------------------------------------------------------------------

  typedef struct {
    int        index;
    bit [1:0]  size;
    int        stride;
    bit [26:0] vpn;
    bit [11:0] offset;
  } descriptor_plan_t;

  descriptor_plan_t workload_plan [12];
  int               workload_lines [8] = '{0, 1, 2, 3, 5, 8, 13, 21};
  bit [41:0]        hit_lines [$];

  task automatic plan_workload();
    // Unit, odd and sub-page strides at many bank alignments and offsets
    workload_plan[0]  = '{'h011, 2'd3,    512, 27'h0001000, 12'h000};
    workload_plan[1]  = '{'h022, 2'd2,   1024, 27'h0002083, 12'h124};
    workload_plan[2]  = '{'h033, 2'd3,   1536, 27'h0003105, 12'h7F8};
    workload_plan[3]  = '{'h044, 2'd3,   -512, 27'h0004187, 12'h010};
    workload_plan[4]  = '{'h055, 2'd1,  10240, 27'h0005206, 12'hFFE};
    workload_plan[5]  = '{'h066, 2'd0,  28672, 27'h0006291, 12'h001};
    workload_plan[6]  = '{'h077, 2'd3,      0, 27'h0007302, 12'h888};
    workload_plan[7]  = '{'h088, 2'd3,      1, 27'h0008383, 12'hF80};
    workload_plan[8]  = '{'h099, 2'd3,     64, 27'h0009404, 12'h100};
    workload_plan[9]  = '{'h0AA, 2'd3,  32256, 27'h000A4A8, 12'h208};
    workload_plan[10] = '{'h0BB, 2'd3,  -1536, 27'h000B65F, 12'h3F0};
    workload_plan[11] = '{'h0CC, 2'd2,    768, 27'h000C595, 12'h040};
    hit_lines.delete();
    foreach (workload_plan[d]) begin
      set_descriptor(workload_plan[d].index, 1'b1, workload_plan[d].vpn, workload_plan[d].offset,
                     workload_plan[d].size, workload_plan[d].stride);
      foreach (workload_lines[l])
        hit_lines.push_back(line_of(workload_plan[d].index, workload_lines[l]));
    end
  endtask

  // The hit set must fit the TLB (two ways) and need one pass per line
  task automatic check_hit_set();
    check_footprint(hit_lines, 1'b1);
  endtask

  task automatic check_footprint(bit [41:0] line_set [$], bit one_pass);
    int           used [bit [9:0]];
    bit           seen [bit [26:0]];
    line_expect_t expect_line;
    bit [7:0]     masks [8];
    foreach (line_set[i]) begin
      expect_line = model.predict(line_set[i]);
      if (expect_line.outcome != 2'(OUTCOME_LANES) || expect_line.fault != 8'h00)
        report_error($sformatf("bench: line %h does not translate", line_set[i]));
      if (one_pass && warm_passes(expect_line, masks) != 1)
        report_error($sformatf("bench: hit line %h needs more than one pass", line_set[i]));
      for (int j = 0; j < 8; j++)
        if (!seen.exists(expect_line.vpn[j])) begin
          seen[expect_line.vpn[j]] = 1'b1;
          if (used.exists(expect_line.vpn[j][9:0]))
            used[expect_line.vpn[j][9:0]]++;
          else
            used[expect_line.vpn[j][9:0]] = 1;
          if (used[expect_line.vpn[j][9:0]] > 2)
            report_error($sformatf("bench: line set overfills TLB bank/set %h", expect_line.vpn[j][9:0]));
        end
    end
  endtask

  task automatic warm_hit_set(string step);
    int reads_before;
    foreach (hit_lines[i])
      send_line(hit_lines[i], 1);
    wait_idle(20000, {step, " warm-up"});
    reads_before = table_reads;
    foreach (hit_lines[i])
      send_line(hit_lines[i], 1);
    wait_idle(5000, {step, " hit check"});
    if (table_reads != reads_before)
      report_error($sformatf("%s: %0d table reads for lines whose descriptors and translations are cached",
                             step, table_reads - reads_before));
  endtask

  // Offer hit lines at every fabric edge
  task automatic stream_hits(int count, int group);
    for (int i = 0; i < count; i++) begin
      while (send_queue.size() >= 40)
        @(posedge fabric_clk);
      send_line(hit_lines[random_range(0, hit_lines.size() - 1)], group);
    end
  endtask

  task automatic basic_setup();
    plan_workload();
    configure_unit();
  endtask

  // ----------------------------------------------------------------------
  // Test: workload
  // ----------------------------------------------------------------------

  task automatic test_workload();
    int     window_cycles;
    longint window_start;
    int     figure;
    element_return_min = 1;
    element_return_max = 3;
    table_latency_min  = 8;
    table_latency_max  = 40;
    basic_setup();
    warm_hit_set("workload");
    check_hit_set();

    // Latency of uncontended hits at many phases
    for (int i = 0; i < 40; i++) begin
      send_line(hit_lines[random_range(0, hit_lines.size() - 1)], 2, 1'b0, 1'b1);
      wait_idle(200, "workload latency");
      core_wait(random_range(2, 9));
      #(0.125 * random_range(0, 7));
    end

    // Sustained hits
    senders_running++;
    fork
      begin
        stream_hits(4000, 3);
        senders_running--;
      end
    join_none
    while (group_completed[3] < 400)
      @(posedge core_clk);
    window_cycles = 3000;
    window_lines  = 0;
    window_open   = 1'b1;
    window_start  = core_cycle;
    core_wait(window_cycles);
    window_open = 1'b0;
    figure = (1000 * window_lines) / window_cycles;
    wait_senders();
    wait_idle(5000, "workload stream");
    check_events("workload");

    $display("RUN workload: %0d hit lines in the window of %0d cycles from cycle %0d", window_lines,
             window_cycles, window_start);
    $display("RUN workload: %0d latency samples from %0d to %0d cycles", latency_samples, min_latency,
             max_latency);
    $display("FIGURE hit_lines_per_kcycle %0d", figure);
    $display("FIGURE hit_latency_cycles %0d", max_latency);
    if (latency_samples == 0)
      report_error("workload: no latency sample");
  endtask

  // ----------------------------------------------------------------------
  // Exact table-read counts per step
  // ----------------------------------------------------------------------

  // Reads each table line must see in one step. Upper-level lines are
  // listed apart, because which reads the walk cache saves is not stated.
  int step_expect [bit [41:0]];
  int step_start  [bit [41:0]];
  bit step_upper  [bit [41:0]];
  int step_walks  = 0;

  function automatic void step_begin();
    step_expect.delete();
    step_upper.delete();
    step_start = table_line_reads;
    step_walks = 0;
  endfunction

  function automatic void expect_read(bit [47:0] address);
    if (step_expect.exists(address[47:6]))
      step_expect[address[47:6]]++;
    else
      step_expect[address[47:6]] = 1;
  endfunction

  function automatic void expect_walk(bit [26:0] vpn);
    bit [47:0] address;
    expect_read(level_address(LEVEL2_PAGE, vpn, 0));
    for (int level = 1; level <= 2; level++) begin
      address = level_address(LEVEL2_PAGE, vpn, level);
      step_upper[address[47:6]] = 1'b1;
    end
    step_walks++;
  endfunction

  function automatic int reads_in_step(bit [41:0] line);
    int present;
    int earlier;
    present = table_line_reads.exists(line) ? table_line_reads[line] : 0;
    earlier = step_start.exists(line) ? step_start[line] : 0;
    return present - earlier;
  endfunction

  task automatic step_check(string step);
    int wrong;
    int upper;
    wrong = 0;
    upper = 0;
    foreach (step_expect[line])
      if (reads_in_step(line) != step_expect[line]) begin
        wrong++;
        if (wrong <= 3)
          report_error($sformatf("%s: %0d reads of table line %h, expected %0d", step,
                                 reads_in_step(line), {line, 6'h0}, step_expect[line]));
      end
    foreach (table_line_reads[line])
      if (!step_expect.exists(line) && reads_in_step(line) != 0) begin
        if (step_upper.exists(line))
          upper += reads_in_step(line);
        else begin
          wrong++;
          if (wrong <= 3)
            report_error($sformatf("%s: %0d reads of table line %h, expected none", step,
                                   reads_in_step(line), {line, 6'h0}));
        end
      end
    if (upper > 2 * step_walks)
      report_error($sformatf("%s: %0d upper-level reads for %0d walks", step, upper, step_walks));
    if (wrong > 3)
      report_error($sformatf("%s: %0d table lines with a wrong read count", step, wrong));
  endtask

  // ----------------------------------------------------------------------
  // Test: conflicts
  // ----------------------------------------------------------------------

  descriptor_plan_t conflict_plan [12];
  int               conflict_lines [4] = '{0, 1, 7, 30};
  int               conflict_stated [12] = '{2, 8, 4, 2, 8, 8, 1, 1, 1, 2, 4, 4};

  // Sweep of every TLB bank and set and every descriptor set. Group g of
  // 256 descriptors maps position p (0 to 1023) to VPN SWEEP_VPN[g] + p,
  // which is bank p[2:0] and set p[9:3] under the group's own tag, so one
  // line per position visits each bank and set once. Group 3 is a second
  // set of descriptors for the pages of group 0.
  localparam bit [26:0] SWEEP_VPN [3] = '{27'h0740_0000, 27'h0740_0400, 27'h0740_0800};
  localparam int        SWEEP_INDEX   = 'hC00;

  function automatic int sweep_index(int group, int position);
    if (group == 4)
      return 'h800 + position / 4;
    return SWEEP_INDEX + 256 * group + position / 4;
  endfunction

  function automatic bit [26:0] sweep_vpn(int group, int position);
    return SWEEP_VPN[group == 3 ? 0 : group == 4 ? 1 : group] + 27'(position);
  endfunction

  // Which page of a set is kept across the eviction. The last set of each
  // bank keeps the other way, so a set whose replacement state follows the
  // lookups of another set evicts the wrong page. The next round swaps ways.
  function automatic int sweep_kept(int position, int round);
    return ((position / 8 == 127) ? 1 : 0) ^ (round % 2);
  endfunction

  task automatic sweep_send(int group, int position);
    send_line(line_of(sweep_index(group, position), 16 * (position % 4)), 5);
  endtask

  // Lines of one group to every bank and set; each position walks once when
  // miss is set, and each descriptor is read once when its set misses
  task automatic sweep_step(string step, int group, bit miss, bit descriptor_miss, int round,
                            int choose = -1);
    int page_group;
    step_begin();
    for (int p = 0; p < 1024; p++) begin
      page_group = choose < 0 ? group : (sweep_kept(p, round) == choose ? 0 : 1);
      if (miss)
        expect_walk(sweep_vpn(page_group, p));
      if (descriptor_miss && p % 4 == 0)
        expect_read(descriptor_address_of(DESC_ROOT_A, sweep_index(page_group, p)));
      sweep_send(page_group, p);
    end
    wait_idle(30000, step);
    step_check(step);
  endtask

  // One line of each descriptor of a group, at position 4k + offset
  task automatic sweep_touch(string step, int group, int offset, bit descriptor_miss, bit miss);
    step_begin();
    for (int k = 0; k < 256; k++) begin
      if (descriptor_miss)
        expect_read(descriptor_address_of(DESC_ROOT_A, sweep_index(group, 4 * k)));
      if (miss)
        expect_walk(sweep_vpn(group, 4 * k + offset));
      send_line(line_of(sweep_index(group, 4 * k), 16 * offset), 5);
    end
    wait_idle(20000, step);
    step_check(step);
  endtask

  task automatic sweep_sets();
    table_latency_min = 1;
    table_latency_max = 6;
    for (int g = 0; g < 5; g++)
      for (int k = 0; k < 256; k++)
        set_descriptor(sweep_index(g, 4 * k), 1'b1, sweep_vpn(g, 4 * k), 12'h000, 2'd3, 4);
    send_invalidate(INV_DESC_ALL, 36'h0);
    for (int round = 0; round < 2; round++) begin
      send_invalidate(INV_PV_ALL, 36'h0);
      wait_idle(2000, "sweep invalidate");

      // Pages 0 and 1 fill both ways, the kept page is used, page 2 evicts
      // the other, the kept page still hits and the other misses
      sweep_step("sweep first ways", 0, 1'b1, round == 0, round);
      sweep_step("sweep second ways", 1, 1'b1, round == 0, round);
      sweep_step("sweep kept hits", 0, 1'b0, 1'b0, round, 0);
      sweep_step("sweep third pages", 2, 1'b1, round == 0, round);
      sweep_step("sweep kept after eviction", 0, 1'b0, 1'b0, round, 0);
      sweep_step("sweep evicted pages", 0, 1'b1, 1'b0, round, 1);
      if (round == 0) begin
        // Fourth descriptor way of every set, then all four ways hit
        sweep_step("sweep fourth descriptors", 3, 1'b0, 1'b1, round);
        step_begin();
        for (int p = 0; p < 1024; p++)
          if (p % 4 == 0) begin
            sweep_send(0, p);
            sweep_send(1, p);
            sweep_send(3, p);
          end
        wait_idle(20000, "sweep descriptor ways");
        step_check("sweep descriptor ways");
      end else begin
        step_begin();
        for (int p = 0; p < 1024; p++) begin
          sweep_send(0, p);
          sweep_send(1, p);
        end
        wait_idle(20000, "sweep both pages");
        step_check("sweep both pages");

        // Descriptor ways used in the order 0, 1, 2, 3 of their groups, so
        // a fifth descriptor of the set replaces the one of group 0
        sweep_touch("sweep descriptor use 0", 0, 0, 1'b0, 1'b0);
        sweep_touch("sweep descriptor use 1", 1, 0, 1'b0, 1'b0);
        sweep_touch("sweep descriptor use 2", 2, 0, 1'b0, 1'b1);
        sweep_touch("sweep descriptor use 3", 3, 1, 1'b0, 1'b0);
        sweep_touch("sweep fifth descriptors", 4, 1, 1'b1, 1'b0);
        sweep_touch("sweep descriptors kept 1", 1, 1, 1'b0, 1'b0);
        sweep_touch("sweep descriptors kept 2", 2, 0, 1'b0, 1'b0);
        sweep_touch("sweep descriptors kept 3", 3, 1, 1'b0, 1'b0);
        sweep_touch("sweep descriptors kept 4", 4, 1, 1'b0, 1'b0);
        sweep_touch("sweep descriptors replaced", 0, 1, 1'b1, 1'b0);
      end
    end
    $display("RUN conflicts: every TLB set of every bank and every descriptor set swept");
  endtask

  task automatic test_conflicts();
    bit [41:0]    conflict_set [$];
    line_expect_t expect_line;
    bit [7:0]     masks [8];
    int           passes;
    int           beats_before;
    int           lines_before;
    basic_setup();
    conflict_plan[0]  = '{'h111, 2'd3,  1024, 27'h0100_003, 12'h018};
    conflict_plan[1]  = '{'h122, 2'd3,  4096, 27'h0110_025, 12'h000};
    conflict_plan[2]  = '{'h133, 2'd2,  4096, 27'h0120_111, 12'h104};
    conflict_plan[3]  = '{'h144, 2'd3,  3072, 27'h0130_006, 12'hFF8};
    conflict_plan[4]  = '{'h155, 2'd3,  8192, 27'h0140_127, 12'h200};
    conflict_plan[5]  = '{'h166, 2'd3, 12288, 27'h0150_002, 12'h008};
    conflict_plan[6]  = '{'h177, 2'd3,     0, 27'h0160_004, 12'h7F0};
    conflict_plan[7]  = '{'h188, 2'd0,     1, 27'h0170_023, 12'hFFD};
    conflict_plan[8]  = '{'h199, 2'd3,  2560, 27'h0180_021, 12'h040};
    conflict_plan[9]  = '{'h1AA, 2'd3,  5120, 27'h0190_076, 12'h018};
    conflict_plan[10] = '{'h1BB, 2'd3, -2048, 27'h01A0_64D, 12'h000};
    conflict_plan[11] = '{'h1CC, 2'd3,  6144, 27'h01B0_0FA, 12'h100};
    foreach (conflict_plan[d]) begin
      set_descriptor(conflict_plan[d].index, 1'b1, conflict_plan[d].vpn, conflict_plan[d].offset,
                     conflict_plan[d].size, conflict_plan[d].stride);
      foreach (conflict_lines[l])
        conflict_set.push_back(line_of(conflict_plan[d].index, conflict_lines[l]));
    end

    // Warm every translation
    foreach (conflict_set[i])
      send_line(conflict_set[i], 1);
    wait_idle(20000, "conflicts warm-up");
    foreach (conflict_set[i]) begin
      expect_line = model.predict(conflict_set[i]);
      passes = warm_passes(expect_line, masks);
      if (passes != conflict_stated[i / 4])
        report_error($sformatf("bench: line %h gives %0d passes, the stated count is %0d",
                               conflict_set[i], passes, conflict_stated[i / 4]));
    end

    // One at a time, then back to back, then mixed with hits
    beats_before = beats_received;
    lines_before = lines_completed;
    foreach (conflict_set[i]) begin
      send_line(conflict_set[i], 2, 1'b1);
      wait_idle(500, "conflicts single");
    end
    $display("RUN conflicts: %0d lines one at a time in %0d beats", lines_completed - lines_before,
             beats_received - beats_before);
    for (int round = 0; round < 4; round++)
      foreach (conflict_set[i])
        send_line(conflict_set[(i * 7 + round) % conflict_set.size()], 3, 1'b1);
    wait_idle(5000, "conflicts back to back");

    // Mixed with hits of two pages, all warm
    for (int i = 0; i < 16; i++) begin
      conflict_set.push_back(hit_lines[i]);
      send_line(hit_lines[i], 1);
    end
    wait_idle(2000, "conflicts hit warm-up");
    check_footprint(conflict_set, 1'b0);
    for (int i = 0; i < 400; i++)
      send_line(conflict_set[random_range(0, conflict_set.size() - 1)], 4, 1'b1);
    wait_idle(5000, "conflicts mixed");
    sweep_sets();
    check_events("conflicts");
    $display("RUN conflicts: %0d lines checked beat by beat", group_completed[2] + group_completed[3] +
             group_completed[4]);
  endtask

  // ----------------------------------------------------------------------
  // Test: misses
  // ----------------------------------------------------------------------

  // A descriptor of one VPN page (stride of one element, lines stay in the page)
  function automatic void set_page_descriptor(int index, bit [26:0] vpn);
    set_descriptor(index, 1'b1, vpn, 12'h000, 2'd3, 1);
  endfunction

  // ----------------------------------------------------------------------
  // Misses: mixed parking and the walk cache
  // ----------------------------------------------------------------------

  // 2 x MISS_DEPTH lines parked at once, half on descriptor walks and half on
  // PV walks, between hits, woken by responses in random order
  task automatic park_mixed();
    bit [26:0] vpn [24];
    bit        hit_position [bit [9:0]];
    bit [26:0] candidate;
    int        found;
    int        index;
    int        order [48];
    int        swap;
    int        pick;
    int        parked_before;
    line_expect_t expect_line;
    foreach (hit_lines[i]) begin
      expect_line = model.predict(hit_lines[i]);
      for (int j = 0; j < 8; j++)
        hit_position[expect_line.vpn[j][9:0]] = 1'b1;
    end

    // Pages whose TLB sets hold no hit page, so hits stay hits. Every other
    // descriptor-miss page is VPN 0, whose set holds one hit page, so a
    // forwarded translation left at zero in a slot gives a wrong address.
    send_invalidate(INV_PV_ALL, 36'h0);
    found     = 0;
    candidate = 27'h0780_0000;
    while (found < MISS_DEPTH) begin
      if (found < MISS_DEPTH / 2 && found % 2 == 0) begin
        vpn[found] = 27'h0;
        set_page_descriptor('h6D0 + found, 27'h0);
        found++;
      end else if (!hit_position.exists(candidate[9:0])) begin
        vpn[found] = candidate;
        set_page_descriptor('h6D0 + found, candidate);
        found++;
      end
      candidate += 27'd9;
    end
    for (int i = 0; i < MISS_DEPTH; i++)
      send_line(line_of('h6D0 + i, 0));
    wait_idle(4000, "mixed parking warm-up");
    warm_hit_set("mixed parking");
    table_latency_min = 1;
    table_latency_max = 40;
    table_reorder     = 1'b1;

    for (int round = 0; round < 8; round++) begin
      for (int i = 0; i < MISS_DEPTH; i++) begin
        if (i < MISS_DEPTH / 2)
          send_invalidate(INV_DESC_ONE, spn_of('h6D0 + i));
        if (i >= MISS_DEPTH / 2 || i % 2 == 1)
          send_invalidate(INV_PV_ONE, 36'(vpn[i]));
      end
      wait_idle(2000, "mixed parking invalidate");
      parked_before = group_completed[6];
      step_begin();
      for (int i = 0; i < MISS_DEPTH; i++) begin
        if (i < MISS_DEPTH / 2)
          expect_read(descriptor_address_of(DESC_ROOT_A, 'h6D0 + i));
        if (i >= MISS_DEPTH / 2 || i % 2 == 1)
          expect_walk(vpn[i]);
      end

      // Two lines per page, in a shuffled order between hits
      for (int n = 0; n < 2 * MISS_DEPTH; n++)
        order[n] = n;
      for (int n = 2 * MISS_DEPTH - 1; n > 0; n--) begin
        pick        = random_range(0, n);
        swap        = order[n];
        order[n]    = order[pick];
        order[pick] = swap;
      end
      table_hold    = 1'b1;
      table_release = 0;
      for (int n = 0; n < 2 * (round % 4) + round / 4; n++)
        send_line(hit_lines[random_range(0, hit_lines.size() - 1)]);
      for (int n = 0; n < 2 * MISS_DEPTH; n++) begin
        for (int h = 0; h < (n + round) % (2 + round / 4); h++)
          send_line(hit_lines[random_range(0, hit_lines.size() - 1)]);
        index = order[n] % MISS_DEPTH;
        send_line(line_of('h6D0 + index, 1 + 2 * round + order[n] / MISS_DEPTH), 6);
      end
      wait_reads_open(MISS_DEPTH, 3000, "mixed parking");
      stream_hits(60, 0);
      core_wait(60);
      if (group_completed[6] != parked_before)
        report_error("mixed parking: a parked line completed while its walk was held");
      table_hold = 1'b0;
      stream_hits(60, 0);
      wait_idle(6000, "mixed parking release");
      if (group_completed[6] - parked_before != 2 * MISS_DEPTH)
        report_error($sformatf("mixed parking: %0d of %0d parked lines completed",
                               group_completed[6] - parked_before, 2 * MISS_DEPTH));
      step_check("mixed parking");
    end
  endtask

  // Every walk-cache entry written, then a walk under each cached level-1
  // entry reads only its level-0 line. One level-2 entry with 16 level-1
  // entries below it, then 8 level-2 entries with one level-1 entry each.
  task automatic walk_cache_fill(int variant);
    bit [26:0] vpn [16];
    int        count;
    int        index;
    int        reads;
    string     step;
    count = variant == 0 ? 16 : 8;
    for (int k = 0; k < count; k++) begin
      vpn[k] = variant == 0 ? {9'h1F0, 9'(k * 37 + 5), 9'h000} : {9'(9'h1E0 + k), 9'(k * 11 + 3), 9'h000};
      set_descriptor('h700 + 16 * variant + k, 1'b1, vpn[k], 12'h000, 2'd3, 64);
    end
    send_invalidate(INV_DESC_ALL, 36'h0);
    for (int k = 0; k < count; k++)
      send_line(line_of('h700 + 16 * variant + k, 63));
    wait_idle(4000, "walk cache warm-up");
    send_invalidate(INV_PV_ALL, 36'h0);
    wait_idle(2000, "walk cache invalidate");

    for (int k = 0; k < count; k++) begin
      index = 'h700 + 16 * variant + k;
      step  = $sformatf("walk cache fill %0d.%0d", variant, k);
      reads = table_reads;
      step_begin();
      expect_walk(vpn[k]);
      send_line(line_of(index, 0));
      wait_idle(2000, step);
      core_wait(20);
      step_check(step);
      reads = table_reads - reads;
      if ((k == 0 || variant == 1) && reads != 3)
        report_error($sformatf("%s: %0d table reads, expected 3 under a new level-2 entry", step, reads));
      if (k > 0 && variant == 0 && reads < 2)
        report_error($sformatf("%s: %0d table reads under a new level-1 entry", step, reads));
    end
    for (int k = 0; k < count; k++) begin
      step = $sformatf("walk cache reuse %0d.%0d", variant, k);
      step_begin();
      expect_read(level_address(LEVEL2_PAGE, vpn[k], 0));
      send_line(line_of('h700 + 16 * variant + k, 1));
      wait_idle(2000, step);
      step_check(step);
    end
  endtask

  // ----------------------------------------------------------------------
  // Misses: one waiter in each line slot
  // ----------------------------------------------------------------------

  // A descriptor miss in each slot, on a line whose PV page number equals its
  // shadow page number. The descriptor search leaves that number in the
  // slot's forwarded VPN, so a descriptor result that marked the forwarded
  // translation valid would give every lane a wrong address.
  task automatic descriptor_miss_each_slot();
    int        slots;
    int        index;
    int        answers;
    longint    start;
    bit [26:0] filler_vpn;
    bit [47:0] descriptor_line;
    slots      = 2 * MISS_DEPTH + 10;
    filler_vpn = 27'h0540_105;
    set_page_descriptor('h8F0, filler_vpn);
    send_line(line_of('h8F0, 63), 4);
    wait_idle(2000, "descriptor miss per slot warm-up");
    table_latency_min = 4;
    table_latency_max = 4;
    table_reorder     = 1'b0;

    for (int slot = 0; slot < slots; slot++) begin
      index = 'h900 + slot;
      set_page_descriptor(index, 27'(spn_of(index)));
      send_invalidate(INV_PV_ONE, 36'(filler_vpn));
      wait_idle(2000, "descriptor miss per slot invalidate");

      // Lower slots parked on one held walk, then the line under test
      descriptor_line = descriptor_address_of(DESC_ROOT_A, index);
      answers         = answers_of(descriptor_line);
      table_hold      = 1'b1;
      table_release   = 0;
      table_fast      = 1'b1;
      table_fast_line = descriptor_line[47:6];
      for (int l = 0; l < slot; l++)
        send_line(line_of('h8F0, l), 4);
      send_line(line_of(index, 0), 4);
      start = core_cycle;
      while (answers_of(descriptor_line) == answers && core_cycle - start < 600)
        @(posedge core_clk);
      if (answers_of(descriptor_line) == answers)
        report_error($sformatf("descriptor miss in slot %0d: descriptor read not answered", slot));
      core_wait(40);
      table_hold = 1'b0;
      table_fast = 1'b0;
      wait_idle(3000, "descriptor miss per slot");
    end
  endtask

  // A waiter woken by a faulted walk, held from replay by withheld element
  // credits while its entry lingers out and a lower slot allocates that entry
  // for another page. The waiter must replay with its own walk's fault and
  // must not read its page again. One run for each slot of the waiter.
  task automatic woken_waiter_each_slot();
    int        slots;
    int        count;
    int        reads_before;
    int        answers;
    int        long_before;
    longint    start;
    bit [26:0] long_vpn;
    bit [26:0] pair_vpn;
    bit [26:0] fault_vpn;
    bit [26:0] filler_vpn;
    bit [47:0] fault_leaf;
    bit [47:0] pair_leaf;
    slots      = 2 * MISS_DEPTH + 10;
    long_vpn   = 27'h0550_000;
    pair_vpn   = 27'h0520_040;
    fault_vpn  = 27'h0530_000;
    filler_vpn = 27'h0540_105;

    // Descriptors: eight passes in one bank, lanes on two pages, a page
    // whose level-0 entry is invalid, and the page of the parked lines
    set_descriptor('hA00, 1'b1, long_vpn, 12'h000, 2'd3, 4096);
    set_descriptor('hA01, 1'b1, pair_vpn, 12'h800, 2'd3, 64);
    set_page_descriptor('hA02, fault_vpn);
    set_page_descriptor('hA03, filler_vpn);
    memory.write_word(level_address(LEVEL2_PAGE, fault_vpn, 0), 64'h0);
    send_line(line_of('hA00, 0), 4);
    send_line(line_of('hA01, 63), 4);
    send_line(line_of('hA02, 0), 4);
    send_line(line_of('hA03, 0), 4);
    wait_idle(3000, "woken waiter warm-up");
    table_latency_min = 4;
    table_latency_max = 4;
    table_reorder     = 1'b0;
    fault_leaf        = level_address(LEVEL2_PAGE, fault_vpn, 0);

    for (int slot = 1; slot < slots - 2; slot++) begin
      pair_leaf = level_address(LEVEL2_PAGE, pair_vpn + 27'(2 * (slot - 1)), 0);
      send_invalidate(INV_PV_ONE, 36'(filler_vpn));
      wait_idle(2000, "woken waiter invalidate");

      // Slot 0 is held by the long line while the parked lines and the
      // waiter take slots 1 to slot, then the two-page line takes slot 0
      table_hold    = 1'b1;
      table_release = 0;
      table_fast    = 1'b0;
      long_before   = group_completed[3];
      reads_before  = reads_of(fault_leaf);
      send_line(line_of('hA00, 0), 3);
      for (int l = 1; l < slot; l++)
        send_line(line_of('hA03, l), 4);
      send_line(line_of('hA02, slot), 4);
      start = core_cycle;
      while (group_completed[3] == long_before && core_cycle - start < 400)
        @(posedge core_clk);
      send_line(line_of('hA01, 2 * (slot - 1)), 4);
      wait_reads_open(slot > 1 ? 3 : 2, 600, "woken waiter parking");
      core_wait(20);

      // Spend every element credit on lines outside the region
      element_hold = 1'b1;
      core_wait(4);
      count = element_given;
      for (int n = 0; n < count; n++)
        send_line({REGION_LIMIT + 36'd1, 6'(n)}, 4);
      start = core_cycle;
      while ((element_given > 0 || lines.num() > slot + 1) && core_cycle - start < 1000)
        @(posedge core_clk);
      if (element_given > 0)
        report_error($sformatf("woken waiter in slot %0d: %0d element credits left", slot, element_given));

      // Fault for the waiter, which lingers out, then the first page of the
      // two-page line
      answers         = answers_of(fault_leaf);
      table_fast      = 1'b1;
      table_fast_line = fault_leaf[47:6];
      start = core_cycle;
      while (answers_of(fault_leaf) == answers && core_cycle - start < 200)
        @(posedge core_clk);
      core_wait(24);
      answers         = answers_of(pair_leaf);
      table_fast_line = pair_leaf[47:6];
      start = core_cycle;
      while (answers_of(pair_leaf) == answers && core_cycle - start < 200)
        @(posedge core_clk);
      core_wait(10);

      // One credit, which the lowest ready slot takes. Its replay sends the
      // first page's lanes and allocates the freed entry for the second page.
      element_return = 1'b0;
      element_limit  = element_busy.size() + 1;
      element_hold   = 1'b0;
      start = core_cycle;
      while (answers_of(pair_leaf) < answers + 2 && core_cycle - start < 300)
        @(posedge core_clk);
      if (answers_of(pair_leaf) < answers + 2)
        report_error($sformatf("woken waiter in slot %0d: second page of the two-page line not read", slot));
      core_wait(10);

      element_return = 1'b1;
      element_limit  = 32;
      table_hold     = 1'b0;
      table_fast     = 1'b0;
      wait_idle(3000, "woken waiter release");
      if (reads_of(fault_leaf) - reads_before != 1)
        report_error($sformatf("woken waiter in slot %0d: %0d reads of its faulted level-0 entry, expected 1",
                               slot, reads_of(fault_leaf) - reads_before));
    end
  endtask

  task automatic test_misses();
    int           reads_before;
    int           lines_before;
    bit [26:0]    vpn;
    int           index;
    longint       start;
    int           figure;
    basic_setup();
    table_latency_min = 40;
    table_latency_max = 90;
    warm_hit_set("misses");

    // Many lines to one missing page merge into one descriptor read and one walk
    vpn = 27'h0234_5A8;
    set_page_descriptor('h300, vpn);
    for (int l = 0; l < 24; l++)
      send_line(line_of('h300, l), 5);
    wait_idle(5000, "misses merge");
    if (reads_of(descriptor_address_of(DESC_ROOT_A, 'h300)) != 1)
      report_error($sformatf("misses merge: %0d reads of the descriptor line, expected 1",
                             reads_of(descriptor_address_of(DESC_ROOT_A, 'h300))));
    if (reads_of(level_address(LEVEL2_PAGE, vpn, 0)) != 1)
      report_error($sformatf("misses merge: %0d reads of the level-0 line, expected 1",
                             reads_of(level_address(LEVEL2_PAGE, vpn, 0))));

    // Two and three misses in flight to one descriptor set, with an invalid way
    // that still holds its old tag
    for (int m = 1; m <= 10; m++)
      set_page_descriptor('h040 + 256 * m, 27'h0300_000 + 27'(m * 'h111));
    for (int m = 1; m <= 4; m++) begin
      send_line(line_of('h040 + 256 * m, 0), 6);
      wait_idle(2000, "same set warm-up");
    end
    send_invalidate(INV_DESC_ONE, spn_of('h040 + 256 * 1));
    table_hold = 1'b1;
    send_line(line_of('h040 + 256 * 5, 1), 6);
    send_line(line_of('h040 + 256 * 6, 1), 6);
    wait_reads_open(2, 2000, "two misses to one set");
    table_hold = 1'b0;
    wait_idle(4000, "two misses to one set");
    for (int m = 1; m <= 6; m++)
      send_line(line_of('h040 + 256 * m, 2), 6);
    wait_idle(4000, "two misses to one set, every page");
    send_invalidate(INV_DESC_ONE, spn_of('h040 + 256 * 2));
    table_hold = 1'b1;
    send_line(line_of('h040 + 256 * 7, 1), 6);
    send_line(line_of('h040 + 256 * 8, 1), 6);
    send_line(line_of('h040 + 256 * 9, 1), 6);
    wait_reads_open(3, 2000, "three misses to one set");
    table_hold = 1'b0;
    wait_idle(4000, "three misses to one set");
    for (int round = 0; round < 2; round++)
      for (int m = 1; m <= 10; m++)
        send_line(line_of('h040 + 256 * m, 3 + round), 6);
    wait_idle(6000, "three misses to one set, every page");

    // Walks at each level, with and without walk-cache hits
    for (int w = 0; w < 4; w++)
      set_page_descriptor('h310 + w, w == 0 ? 27'h0456_789 :
                                     w == 1 ? 27'h0456_7F2 :
                                     w == 2 ? 27'h0456_C01 : 27'h0512_345);
    for (int w = 0; w < 4; w++)
      send_line(line_of('h310 + w, 0), 7);
    wait_idle(4000, "walk levels warm-up");
    send_invalidate(INV_PV_ALL, 36'h0);
    for (int w = 0; w < 4; w++) begin
      reads_before = table_reads;
      send_line(line_of('h310 + w, 1), 7);
      wait_idle(2000, "walk levels");
      if (table_reads - reads_before < 1 || table_reads - reads_before > 3)
        report_error($sformatf("walk levels: %0d table reads for one walk", table_reads - reads_before));
      $display("RUN misses: walk %0d took %0d table reads", w, table_reads - reads_before);
    end
    reads_before = table_reads;
    for (int w = 0; w < 4; w++)
      send_line(line_of('h310 + w, 2), 7);
    wait_idle(2000, "walk levels cached");
    if (table_reads != reads_before)
      report_error("walk levels: table read for cached translations");

    // Pages for parking: descriptors cached, translations invalidated
    for (int p = 0; p < 2 * MISS_DEPTH; p++)
      set_page_descriptor('h400 + p, 27'h0600_000 + 27'(p * 8));
    for (int p = 0; p < 2 * MISS_DEPTH; p++)
      send_line(line_of('h400 + p, 0), 8);
    wait_idle(8000, "parking warm-up");
    for (int p = 0; p < 2 * MISS_DEPTH; p++)
      send_invalidate(INV_PV_ONE, 36'(27'h0600_000 + 27'(p * 8)));
    warm_hit_set("misses parking");

    // 2 x MISS_DEPTH lines parked on MISS_DEPTH walks while hits flow
    table_hold = 1'b1;
    for (int p = 0; p < MISS_DEPTH; p++) begin
      send_line(line_of('h400 + p, 1), 9);
      send_line(line_of('h400 + p, 2), 9);
    end
    wait_reads_open(MISS_DEPTH, 3000, "parking");
    core_wait(50);
    lines_before = group_completed[10];
    senders_running++;
    fork
      begin
        stream_hits(2600, 10);
        senders_running--;
      end
    join_none
    while (group_completed[10] - lines_before < 300)
      @(posedge core_clk);
    window_lines = 0;
    window_open  = 1'b1;
    start        = core_cycle;
    core_wait(2000);
    window_open = 1'b0;
    figure = (1000 * window_lines) / 2000;
    if (group_completed[9] != 0)
      report_error("parking: a parked line completed while its walk was held");
    $display("RUN misses: %0d hit lines per 1000 cycles with %0d lines parked", figure, 2 * MISS_DEPTH);
    if (figure < 990)
      report_error($sformatf("parking: hit rate %0d per 1000 cycles with lines parked", figure));
    wait_senders();
    table_hold = 1'b0;
    wait_idle(8000, "parking release");

    // Every entry busy, lines waiting for an entry, hits queued behind
    for (int p = 0; p < 2 * MISS_DEPTH; p++)
      send_invalidate(INV_PV_ONE, 36'(27'h0600_000 + 27'(p * 8)));
    warm_hit_set("entries busy");
    table_hold = 1'b1;
    for (int p = 0; p < MISS_DEPTH + 4; p++)
      send_line(line_of('h400 + p, 3), 11);
    wait_reads_open(MISS_DEPTH, 3000, "entries busy");
    lines_before = group_completed[12];
    stream_hits(200, 12);
    start = core_cycle;
    while (group_completed[12] - lines_before < 200 && core_cycle - start < 3000)
      @(posedge core_clk);
    if (group_completed[12] - lines_before < 200)
      report_error($sformatf("entries busy: only %0d of 200 hits passed the waiting lines",
                             group_completed[12] - lines_before));
    if (group_completed[11] != 0)
      report_error("entries busy: a line completed while every walk was held");
    table_hold = 1'b0;
    wait_idle(8000, "entries busy release");

    // A TLB miss waiting for an entry while descriptor misses keep arriving
    for (int p = 0; p < 2 * MISS_DEPTH; p++)
      send_invalidate(INV_PV_ONE, 36'(27'h0600_000 + 27'(p * 8)));
    for (int d = 0; d < 48; d++)
      set_page_descriptor('h500 + d, 27'h0600_000 + 27'((d % 8) * 8 + 256));
    for (int d = 0; d < 8; d++)
      set_page_descriptor('h580 + d, 27'h0600_000 + 27'(d * 8 + 256));
    for (int d = 0; d < 8; d++)
      send_line(line_of('h580 + d, 0), 13);
    wait_idle(4000, "descriptor-miss pages warm-up");
    table_hold         = 1'b1;
    table_latency_min  = 20;
    table_latency_max  = 30;
    for (int p = 0; p < MISS_DEPTH; p++)
      send_line(line_of('h400 + p, 4), 14);
    wait_reads_open(MISS_DEPTH, 3000, "waiting TLB miss");
    send_line(line_of('h400 + 2 * MISS_DEPTH - 1, 4), 15);
    core_wait(30);
    start = core_cycle;
    table_hold = 1'b0;
    senders_running++;
    fork
      begin
        for (int d = 0; d < 48; d++) begin
          send_line(line_of('h500 + d, 0), 14);
          core_wait(6);
        end
        senders_running--;
      end
    join_none
    while (group_completed[15] == 0 && core_cycle - start < 3000)
      @(posedge core_clk);
    if (group_completed[15] == 0)
      report_error("waiting TLB miss: not completed within 3000 cycles while descriptor misses arrived");
    else
      $display("RUN misses: waiting TLB miss completed %0d cycles after the walks resumed",
               core_cycle - start);
    wait_senders();
    wait_idle(8000, "waiting TLB miss");

    // A descriptor miss and a TLB miss close together, in both orders
    for (int spacing = 0; spacing < 4; spacing++)
      for (int order = 0; order < 2; order++) begin
        index = 'h600 + spacing * 2 + order;
        set_page_descriptor(index, 27'h0700_000 + 27'(index * 16));
        set_page_descriptor(index + 'h20, 27'h0700_800 + 27'(index * 16));
        send_line(line_of(index + 'h20, 0), 13);
        wait_idle(2000, "miss pair warm-up");
        send_invalidate(INV_PV_ONE, 36'(27'h0700_800 + 27'(index * 16)));
        wait_idle(2000, "miss pair invalidate");
        if (order == 0)
          send_line(line_of(index, 0), 13);
        else
          send_line(line_of(index + 'h20, 1), 13);
        for (int s = 0; s < spacing; s++)
          enqueue({2'b11, 62'(s)});
        if (order == 0)
          send_line(line_of(index + 'h20, 1), 13);
        else
          send_line(line_of(index, 0), 13);
        wait_idle(3000, "miss pair");
      end

    park_mixed();
    walk_cache_fill(0);
    walk_cache_fill(1);
    descriptor_miss_each_slot();
    woken_waiter_each_slot();
    check_events("misses");
  endtask

  // ----------------------------------------------------------------------
  // Test: faults
  // ----------------------------------------------------------------------

  task automatic test_faults();
    int        reads_before;
    bit [47:0] address;
    int        faults_before;
    basic_setup();
    warm_hit_set("faults");

    // Region and enable
    reads_before = table_reads;
    send_line({REGION_BASE - 36'd1, 6'd3});
    send_line({REGION_LIMIT + 36'd1, 6'd4});
    send_line({36'h0, 6'd0});
    send_line({36'hF_FFFF_FFFF, 6'd63});
    send_config(REG_ENABLE, 48'h0);
    send_line(hit_lines[0]);
    send_line(line_of('h7FF, 0));
    send_config(REG_ENABLE, 48'hFFFF_FFFF_FFFE);
    send_line(hit_lines[1]);
    send_config(REG_ENABLE, 48'h1);
    send_line(hit_lines[2]);
    wait_idle(2000, "region faults");
    if (table_reads != reads_before)
      report_error("region faults: table read for a request outside the region");

    // Descriptor faults
    memory.write_word(descriptor_address_of(DESC_ROOT_A, 'h700),
                      descriptor_word(1'b0, {27'h0800_000, 12'h0}, 2'd3, 1));
    memory.write_word(descriptor_address_of(DESC_ROOT_A, 'h702),
                      descriptor_word(1'b1, {27'h0800_010, 12'h004}, 2'd3, 1));
    memory.write_word(descriptor_address_of(DESC_ROOT_A, 'h704),
                      descriptor_word(1'b1, {27'h0800_020, 12'h002}, 2'd2, 1));
    memory.write_word(descriptor_address_of(DESC_ROOT_A, 'h706),
                      descriptor_word(1'b1, {27'h0800_030, 12'h001}, 2'd1, 1));
    set_descriptor('h708, 1'b1, 27'h0800_040, 12'h003, 2'd0, 1);
    address = descriptor_address_of(DESC_ROOT_A, 'h710);
    set_descriptor('h710, 1'b1, 27'h0800_050, 12'h000, 2'd3, 1);
    memory.error_lines[address[47:6]] = 1'b1;
    for (int round = 0; round < 2; round++) begin
      send_line(line_of('h700, round));
      send_line(line_of('h702, round));
      send_line(line_of('h704, round));
      send_line(line_of('h706, round));
      send_line(line_of('h708, round));
      send_line(line_of('h710, round));
      wait_idle(3000, "descriptor faults");
    end
    if (reads_of(descriptor_address_of(DESC_ROOT_A, 'h700)) < 2)
      report_error("descriptor faults: an invalid descriptor was not read again");
    if (reads_of(descriptor_address_of(DESC_ROOT_A, 'h710)) < 2)
      report_error("descriptor faults: a failed descriptor read was not repeated");

    // Invalid PV entries at each level, lanes of a line on both sides
    memory.write_word(level_address(LEVEL2_PAGE, 27'h0A00_000, 2), 64'h0000_0012_3450_0000);
    memory.write_word(level_address(LEVEL2_PAGE, 27'h0B00_400, 1), 64'hFFFF_0000_0000_0FFE);
    memory.write_word(level_address(LEVEL2_PAGE, 27'h0C00_003, 0), 64'h0000_0000_7777_7000);
    set_descriptor('h720, 1'b1, 27'h09FF_FFD, 12'h010, 2'd3, 512);
    set_descriptor('h721, 1'b1, 27'h0B00_3FD, 12'h020, 2'd3, 512);
    set_descriptor('h722, 1'b1, 27'h0C00_000, 12'h030, 2'd2, 1024);
    set_descriptor('h723, 1'b1, 27'h0C00_003, 12'h040, 2'd3, 0);

    // Failed reads at each walk level
    address = level_address(LEVEL2_PAGE, 27'h0D00_000, 2);
    memory.error_lines[address[47:6]] = 1'b1;
    address = level_address(LEVEL2_PAGE, 27'h0E00_200, 1);
    memory.error_lines[address[47:6]] = 1'b1;
    address = level_address(LEVEL2_PAGE, 27'h0F00_105, 0);
    memory.error_lines[address[47:6]] = 1'b1;
    set_descriptor('h724, 1'b1, 27'h0D00_000, 12'h000, 2'd3, 512);
    set_descriptor('h725, 1'b1, 27'h0E00_1FC, 12'h008, 2'd3, 512);
    set_descriptor('h726, 1'b1, 27'h0F00_100, 12'h100, 2'd3, 512);
    faults_before = faulted_beats;
    for (int round = 0; round < 3; round++) begin
      for (int d = 'h720; d <= 'h726; d++)
        send_line(line_of(d, round));
      wait_idle(4000, "translation faults");
    end
    for (int i = 0; i < 60; i++) begin
      if (random_range(0, 1) == 0)
        send_line(line_of('h720 + random_range(0, 6), random_range(0, 3)));
      else
        send_line(hit_lines[random_range(0, hit_lines.size() - 1)]);
    end
    wait_idle(6000, "faults mixed");
    if (faulted_beats == faults_before)
      report_error("faults: no faulted beat seen");
    check_events("faults");
  endtask

  // ----------------------------------------------------------------------
  // Test: errors
  // ----------------------------------------------------------------------

  task automatic expect_step(string step, int corrected, int uncorrectable, int parity);
    expect_corrected     += corrected;
    expect_uncorrectable += uncorrectable;
    expect_parity        += parity;
    core_wait(4);
    check_events(step);
  endtask

  task automatic test_errors();
    int reads_before;
    basic_setup();
    warm_hit_set("errors");
    for (int e = 0; e < 8; e++)
      set_page_descriptor('h800 + 256 * (e % 2) + e, 27'h0A10_000 + 27'(e * 'h21));
    set_page_descriptor('h904, 27'h0A10_800);

    // One-bit error: corrected at every later lookup
    send_config(REG_ERR_INJECT, 48'h1);
    send_line(line_of('h800, 0));
    wait_idle(2000, "one-bit fill");
    expect_step("one-bit fill", 0, 0, 0);
    for (int i = 0; i < 3; i++) begin
      send_line(line_of('h800, 1 + i));
      wait_idle(1000, "one-bit lookup");
    end
    expect_step("one-bit lookups", 3, 0, 0);
    for (int i = 0; i < 4; i++)
      send_line(line_of('h800, 8 + i));
    wait_idle(1000, "one-bit back to back");
    expect_step("one-bit back to back", 4, 0, 0);
    send_invalidate(INV_DESC_ONE, spn_of('h800));

    // Two-bit error: dropped and read again
    send_config(REG_ERR_INJECT, 48'h2);
    send_line(line_of('h901, 0));
    wait_idle(2000, "two-bit fill");
    reads_before = reads_of(descriptor_address_of(DESC_ROOT_A, 'h901));
    send_line(line_of('h901, 1));
    wait_idle(2000, "two-bit lookup");
    expect_step("two-bit lookup", 0, 1, 0);
    if (reads_of(descriptor_address_of(DESC_ROOT_A, 'h901)) != reads_before + 1)
      report_error("two-bit error: descriptor not read again");
    send_line(line_of('h901, 2));
    wait_idle(2000, "two-bit refetched");
    expect_step("two-bit refetched", 0, 0, 0);

    // Both flags: the two-bit error is stored
    send_config(REG_ERR_INJECT, 48'h3);
    send_line(line_of('h802, 0));
    wait_idle(2000, "both flags fill");
    send_line(line_of('h802, 1));
    wait_idle(2000, "both flags lookup");
    expect_step("both flags lookup", 0, 1, 0);
    send_line(line_of('h802, 2));
    wait_idle(2000, "both flags refetched");
    expect_step("both flags refetched", 0, 0, 0);

    // Tag parity on the page looked up
    send_config(REG_ERR_INJECT, 48'h4);
    send_line(line_of('h903, 0));
    wait_idle(2000, "tag parity fill");
    reads_before = reads_of(descriptor_address_of(DESC_ROOT_A, 'h903));
    send_line(line_of('h903, 1));
    wait_idle(2000, "tag parity lookup");
    expect_step("tag parity lookup", 0, 0, 1);
    if (reads_of(descriptor_address_of(DESC_ROOT_A, 'h903)) != reads_before + 1)
      report_error("tag parity: descriptor not read again");
    send_line(line_of('h903, 2));
    wait_idle(2000, "tag parity refetched");
    expect_step("tag parity refetched", 0, 0, 0);

    // Tag parity found by a lookup of another page of the set
    send_line(line_of('h804 + 256, 0));
    wait_idle(2000, "tag parity neighbour warm-up");
    send_config(REG_ERR_INJECT, 48'h4);
    send_line(line_of('h804, 0));
    wait_idle(2000, "tag parity neighbour fill");
    send_line(line_of('h804 + 256, 1));
    wait_idle(2000, "tag parity neighbour lookup");
    expect_step("tag parity neighbour lookup", 0, 0, 1);
    reads_before = reads_of(descriptor_address_of(DESC_ROOT_A, 'h804));
    send_line(line_of('h804, 1));
    wait_idle(2000, "tag parity invalidated way");
    expect_step("tag parity invalidated way", 0, 0, 0);
    if (reads_of(descriptor_address_of(DESC_ROOT_A, 'h804)) != reads_before + 1)
      report_error("tag parity: invalidated way did not miss");

    // TLB parity
    send_line(line_of('h905, 0));
    wait_idle(2000, "TLB parity warm-up");
    send_invalidate(INV_PV_ONE, 36'(27'h0A10_000 + 27'(5 * 'h21)));
    send_config(REG_ERR_INJECT, 48'h8);
    send_line(line_of('h905, 1));
    wait_idle(2000, "TLB parity fill");
    reads_before = table_reads;
    send_line(line_of('h905, 2));
    wait_idle(2000, "TLB parity lookup");
    expect_step("TLB parity lookup", 0, 0, 1);
    if (table_reads == reads_before)
      report_error("TLB parity: translation not walked again");
    send_line(line_of('h905, 3));
    wait_idle(2000, "TLB parity refilled");
    expect_step("TLB parity refilled", 0, 0, 0);

    // Errors in traffic
    send_config(REG_ERR_INJECT, 48'h1);
    send_line(line_of('h806, 0));
    wait_idle(2000, "one-bit in traffic fill");
    for (int i = 0; i < 40; i++) begin
      send_line(hit_lines[random_range(0, hit_lines.size() - 1)]);
      if (i % 4 == 0)
        send_line(line_of('h806, 1 + i / 4));
    end
    wait_idle(3000, "one-bit in traffic");
    expect_step("one-bit in traffic", 10, 0, 0);
  endtask

  // ----------------------------------------------------------------------
  // Test: config
  // ----------------------------------------------------------------------

  task automatic hold_walk_at_level(int level, bit [41:0] line_address, string step);
    table_hold    = 1'b1;
    table_release = 0;
    send_line(line_address, 1);
    wait_reads_open(1, 2000, step);
    for (int l = 2; l > level; l--) begin
      table_release = 1;
      while (table_release > 0)
        @(posedge core_clk);
      wait_reads_open(1, 2000, step);
    end
  endtask

  task automatic test_config();
    int        behind_before;
    bit [47:0] address;
    bit [63:0] entry;
    int        index;
    basic_setup();
    for (int d = 0; d < 16; d++)
      set_page_descriptor('hA00 + d, 27'h0B10_000 + 27'(d * 'h203));
    warm_hit_set("config");

    // Packets in traffic
    for (int i = 0; i < 500; i++) begin
      case (random_range(0, 19))
        0: send_config(REG_ENABLE, 48'(random_range(0, 1)));
        1: send_config(REG_REGION_LIMIT, 48'(REGION_BASE + 36'(random_range('h050, 'h7FF))));
        2: send_invalidate(random_range(0, 3),
                           random_range(0, 1) ? 36'(spn_of(workload_plan[random_range(0, 11)].index))
                                              : 36'(workload_plan[random_range(0, 11)].vpn));
        3: send_config(6 + random_range(0, 1), {random_word(), random_word()});
        4: enqueue({2'b11, 30'(random_word()), random_word()});
        5, 6, 7: send_line(line_of('hA00 + random_range(0, 15), random_range(0, 63)));
        default: send_line(hit_lines[random_range(0, hit_lines.size() - 1)]);
      endcase
    end
    send_config(REG_ENABLE, 48'h1);
    send_config(REG_REGION_LIMIT, 48'(REGION_LIMIT));
    wait_idle(30000, "packets in traffic");

    // Packets behind parked lines and open walks at each level
    for (int d = 0; d < 16; d++)
      send_line(line_of('hA00 + d, 9));
    wait_idle(4000, "walk held warm-up");
    for (int level = 2; level >= 0; level--) begin
      behind_before = group_completed[2];
      send_invalidate(INV_PV_ALL, 36'h0);
      hold_walk_at_level(level, line_of('hA00 + level, 10), "walk held");
      send_line(line_of('hA00 + level, 11));
      case (level)
        2: begin
          send_config(REG_PV_ROOT, PV_ROOT_B);
          send_invalidate(INV_PV_ALL, 36'h0);
        end
        1: send_invalidate(INV_PV_ONE, 36'(27'h0B10_000 + 27'(level * 'h203)));
        default: begin
          send_config(REG_REGION_LIMIT, 48'(REGION_BASE + 36'h0A01));
        end
      endcase
      for (int d = 0; d < 4; d++)
        send_line(line_of('hA00 + d, 12), 2);
      core_wait(100);
      if (group_completed[2] != behind_before)
        report_error("walk held: a line behind the packet finished before the walk ended");
      table_hold = 1'b0;
      wait_idle(4000, "walk held release");
      send_config(REG_PV_ROOT, PV_ROOT_A);
      send_config(REG_REGION_LIMIT, 48'(REGION_LIMIT));
      send_invalidate(INV_PV_ALL, 36'h0);
      wait_idle(2000, "walk held restore");
    end

    // A changed level-0 entry behind an invalidate of its page, then of all
    index = 'hA05;
    for (int step = 0; step < 2; step++) begin
      send_line(line_of(index, 0));
      wait_idle(2000, "entry change warm-up");
      address = level_address(LEVEL2_PAGE, 27'h0B10_000 + 27'(5 * 'h203), 0);
      memory.write_word(address, {16'h0, 36'h5_5500_0000 + 36'(step * 'h100), 12'h001});
      send_invalidate(step == 0 ? INV_PV_ONE : INV_PV_ALL, 36'(27'h0B10_000 + 27'(5 * 'h203)));
      send_line(line_of(index, 1));
      send_line(line_of(index, 2));
      wait_idle(2000, "entry change");
    end

    // A changed level-1 entry behind an invalidate of all translations
    address = level_address(LEVEL2_PAGE, 27'h0B10_000 + 27'(6 * 'h203), 1);
    entry   = memory.read_word(level_address(LEVEL2_PAGE + 36'd1, 27'h0B10_000 + 27'(6 * 'h203), 1));
    send_line(line_of('hA06, 0));
    wait_idle(2000, "level-1 change warm-up");
    memory.write_word(address, entry);
    send_invalidate(INV_PV_ALL, 36'h0);
    for (int l = 0; l < 8; l++)
      send_line(line_of('hA06, l));
    wait_idle(2000, "level-1 change");

    // A changed descriptor behind an invalidate of its page, then of all
    for (int step = 0; step < 2; step++) begin
      send_line(line_of('hA07, 0));
      wait_idle(2000, "descriptor change warm-up");
      set_descriptor('hA07, 1'b1, 27'h0B20_000 + 27'(step), 12'h010 * 12'(step + 1), 2'd2, 3 + step, 1'b1);
      send_invalidate(step == 0 ? INV_DESC_ONE : INV_DESC_ALL, spn_of('hA07));
      send_line(line_of('hA07, 1));
      wait_idle(2000, "descriptor change");
    end

    // Roots and region base switched in traffic, each behind its invalidate
    for (int d = 0; d < 64; d++)
      memory.write_word(descriptor_address_of(DESC_ROOT_B, 'hA00 + d),
                        descriptor_word(1'b1, {27'h0C00_000 + 27'(d * 'h45), 12'h008}, 2'd3, 512 * (2 * (d % 4) + 1)));
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 30; i++)
        send_line(i % 2 ? hit_lines[random_range(0, hit_lines.size() - 1)]
                        : line_of('hA00 + random_range(0, 15), random_range(0, 63)));
      case (round)
        0: begin
          send_config(REG_PV_ROOT, PV_ROOT_B);
          send_invalidate(INV_PV_ALL, 36'h0);
        end
        1: begin
          send_config(REG_DESC_ROOT, DESC_ROOT_B);
          send_invalidate(INV_DESC_ALL, 36'h0);
        end
        default: begin
          send_config(REG_REGION_BASE, 48'(REGION_BASE + 36'h10));
          send_invalidate(INV_DESC_ALL, 36'h0);
        end
      endcase
      for (int i = 0; i < 30; i++)
        send_line(i % 2 ? hit_lines[random_range(0, hit_lines.size() - 1)]
                        : line_of('hA00 + random_range(0, 31), random_range(0, 63)));
    end
    wait_idle(8000, "root switches");
    check_events("config");
  endtask

  // ----------------------------------------------------------------------
  // Test: credits
  // ----------------------------------------------------------------------

  task automatic test_credits();
    int beats_before;
    int reads_before;
    basic_setup();
    warm_hit_set("credits");

    // Few credits, returned late
    element_limit      = 2;
    element_return_min = 10;
    element_return_max = 40;
    table_limit        = 1;
    table_latency_min  = 30;
    table_latency_max  = 60;
    for (int d = 0; d < 8; d++)
      set_page_descriptor('hB00 + d, 27'h0D10_000 + 27'(d * 'h81));
    for (int i = 0; i < 120; i++)
      send_line(i % 3 == 0 ? line_of('hB00 + random_range(0, 7), random_range(0, 63))
                           : hit_lines[random_range(0, hit_lines.size() - 1)]);
    wait_idle(20000, "few credits");

    // Element credits withheld for a long period
    element_limit      = 32;
    element_return_min = 1;
    element_return_max = 3;
    table_limit        = 32;
    table_latency_min  = 4;
    table_latency_max  = 24;
    core_wait(100);
    element_hold       = 1'b1;
    core_wait(50);
    if (element_given != 32)
      report_error($sformatf("withheld credits: the unit holds %0d credits, expected 32", element_given));
    beats_before = beats_received;
    for (int i = 0; i < 150; i++)
      send_line(hit_lines[random_range(0, hit_lines.size() - 1)]);
    core_wait(1500);
    if (beats_received - beats_before != 32)
      report_error($sformatf("withheld credits: %0d beats left on 32 credits", beats_received - beats_before));
    $display("RUN credits: %0d beats on the credits granted before the hold", beats_received - beats_before);
    element_hold = 1'b0;
    wait_idle(4000, "withheld element credits");

    // Table credits withheld, with responses to identifiers that have no read
    table_limit  = 0;
    table_stray  = 1'b1;
    send_invalidate(INV_PV_ALL, 36'h0);
    for (int i = 0; i < 40; i++)
      send_line(hit_lines[random_range(0, hit_lines.size() - 1)]);
    core_wait(1200);
    table_limit = 32;
    wait_idle(6000, "withheld table credits");
    table_stray = 1'b0;

    // After a core reset the partners grant one credit each, from the first
    // cycle after link-up, and return none
    element_limit  = 1;
    table_limit    = 1;
    element_return = 1'b0;
    table_return   = 1'b0;
    pulse_reset(1'b1, 1'b0, 3.3);
    recover_core("credits link-up");
    beats_before = beats_received;
    reads_before = table_reads;
    for (int i = 0; i < 10; i++)
      send_line(hit_lines[i]);
    core_wait(400);
    if (beats_received - beats_before != 1)
      report_error($sformatf("link-up: %0d beats on the one element credit", beats_received - beats_before));

    // Exactly counted element credits
    element_limit = 6;
    core_wait(400);
    if (beats_received - beats_before != 6)
      report_error($sformatf("counted credits: %0d beats on 6 element credits", beats_received - beats_before));
    element_return = 1'b1;
    element_busy.delete();
    element_limit  = 32;
    wait_idle(2000, "counted element credits");

    // Exactly counted table credits
    configure_unit();
    for (int d = 0; d < 8; d++)
      send_line(line_of('hB00 + d, 2));
    core_wait(600);
    if (table_reads - reads_before != 1)
      report_error($sformatf("link-up: %0d table reads on the one table credit", table_reads - reads_before));
    table_limit = 4;
    core_wait(600);
    if (table_reads - reads_before != 4)
      report_error($sformatf("counted table credits: %0d table reads on 4 credits", table_reads - reads_before));
    table_return = 1'b1;
    table_busy   = table_queue.size();
    table_limit  = 32;
    wait_idle(6000, "counted table credits");
    warm_hit_set("credits after reset");
    check_events("credits");
  endtask

  // ----------------------------------------------------------------------
  // Resets in traffic
  // ----------------------------------------------------------------------

  task automatic test_reset_core();
    bit [47:0] address;
    int        reads_before;
    int        base_index;
    basic_setup();
    warm_hit_set("reset_core");
    junk_in_reset     = 1'b1;
    table_latency_min = 30;
    table_latency_max = 120;
    for (int round = 0; round < 3; round++) begin
      base_index = 'hC00 + 8 * round;
      for (int d = 0; d < 6; d++)
        set_page_descriptor(base_index + d, 27'h0E10_000 + 27'((8 * round + d) * 'h99));
      senders_running++;
      fork
        begin
          for (int i = 0; i < 120; i++)
            send_line(i % 4 == 0 ? line_of(base_index + random_range(0, 5), random_range(0, 63))
                                 : hit_lines[random_range(0, hit_lines.size() - 1)]);
          senders_running--;
        end
      join_none
      core_wait(60 + 37 * round);
      #(0.1 + 0.31 * round);
      pulse_reset(1'b1, 1'b0, 2.7 * round);

      // The word offered across the reset goes at the first edge with ready high
      expect_first_accept = 1'b1;
      if (send_queue.size() == 0)
        send_line(hit_lines[3]);
      recover_core("reset_core");
      configure_unit();
      wait_senders();
      wait_idle(6000, "reset_core recovery");
      expect_first_accept = 1'b0;

      // A page cached before the reset must be read again
      address      = descriptor_address_of(DESC_ROOT_A, workload_plan[0].index);
      reads_before = reads_of(address);
      send_line(hit_lines[0]);
      wait_idle(2000, "reset_core cached page");
      if (reads_of(address) == reads_before)
        report_error("reset_core: a descriptor cached before the reset hit after it");
      foreach (hit_lines[i])
        send_line(hit_lines[i]);
      wait_idle(8000, "reset_core rewarm");
    end
    if (first_accept_checks < 3)
      report_error($sformatf("reset_core: word offered across the reset taken at the first ready edge %0d of 3 times",
                             first_accept_checks));
    junk_in_reset = 1'b0;
    check_events("reset_core");
  endtask

  task automatic test_reset_fabric();
    int reused [$];
    basic_setup();
    warm_hit_set("reset_fabric");
    for (int round = 0; round < 3; round++) begin
      for (int d = 0; d < 8; d++)
        set_page_descriptor('hD00 + 8 * round + d, 27'h0F10_000 + 27'((8 * round + d) * 'h111));

      // Lines parked on held walks, hits, and words still in the FIFO
      table_hold = 1'b1;
      for (int d = 0; d < 8; d++)
        send_line(line_of('hD00 + 8 * round + d, 0));
      for (int i = 0; i < 60; i++)
        send_line(hit_lines[random_range(0, hit_lines.size() - 1)]);
      core_wait(30 + 11 * round);
      #(0.07 + 0.23 * round);
      reused.delete();
      foreach (lines[t])
        reused.push_back(t);
      pulse_reset(1'b0, 1'b1, 1.9 * round);
      expect_first_accept = 1'b1;
      core_wait(40);
      if (fab_req_ready)
        report_error("reset_fabric: ready high while lines taken before the reset are parked");
      table_hold = 1'b0;

      // New requests reuse the tags of the lines that were open
      while (recovery_pending)
        @(posedge fabric_clk);
      expect_first_accept = 1'b0;
      foreach (reused[i])
        if (claim_tag(reused[i]))
          enqueue(line_word(12'(reused[i]), hit_lines[i % hit_lines.size()]));
      wait_idle(6000, "reset_fabric recovery");
    end
    if (first_accept_checks < 3)
      report_error($sformatf("reset_fabric: word offered across the reset taken at the first ready edge %0d of 3 times",
                             first_accept_checks));
    check_events("reset_fabric");
  endtask

  task automatic test_reset_both();
    int kind;
    for (int offset = 0; offset < 8; offset++)
      for (kind = 0; kind < 3; kind++) begin
        if (offset == 0 && kind == 0) begin
          basic_setup();
          warm_hit_set("reset_both");
        end
        for (int i = 0; i < 24; i++)
          send_line(hit_lines[random_range(0, hit_lines.size() - 1)]);
        while (!(fab_req_valid && fab_req_ready))
          @(posedge fabric_clk);
        repeat (offset) @(posedge fabric_clk);
        case ((offset + kind) % 8)
          0: #(0.001);
          1: #(0.002);
          2: #(0.137);
          3: #(0.381);
          4: #(0.500);
          5: #(0.749);
          6: #(fabric_period - 0.002);
          default: #(fabric_period - 0.001);
        endcase
        pulse_reset(kind != 1, kind != 0, 0.0);
        if (kind != 1) begin
          recover_core("reset_both");
          configure_unit();

          // A line behind the configuration shows that it has taken effect,
          // so a later fabric reset cannot drop it from the FIFO
          send_line(hit_lines[0]);
          wait_idle(4000, "reset_both reconfigure");
        end else
          wait_idle(4000, "reset_both fabric");
      end
    check_events("reset_both");
  endtask

  // The pin is pulled low at once, because the hold may begin in the high
  // phase, which is then cut short. The clock restarts with a rising edge.
  task automatic hold_fabric_clock(real hold_ns);
    fabric_clock_held = 1'b1;
    fabric_clk        = 1'b0;
    #(hold_ns);
    fabric_clock_held = 1'b0;
  endtask

  // The release is stepped across the core_clk period, because the core
  // side of the recovery moves by a whole core cycle against the restarted
  // fabric_clk as the release crosses a core edge.
  task automatic test_reset_clock_pause();
    string  kinds [3] = '{"core_rst_n alone", "fabric_rst_n alone", "both resets"};
    real    phases [4] = '{0.2, 0.5, 0.8, 1.1};
    string  step;
    longint restart_edges;
    longint cycles;
    int     completed_before;
    int     errors_before;
    basic_setup();
    send_line(hit_lines[0]);
    wait_idle(4000, "reset_clock_pause setup");
    for (int kind = 0; kind < 3; kind++)
      for (int p = 0; p < 4; p++) begin
        step = $sformatf("reset_clock_pause, %s, release %0.1f ns after core_clk", kinds[kind], phases[p]);
        core_wait(20);
        #(phases[p]);

        // Shortest reset, then fabric_clk stopped across the release
        pulse_reset(kind != 1, kind != 0, 0.0);
        hold_fabric_clock(2.0);
        restart_edges = fabric_edges;

        // Ready within 16 cycles of the restart
        while (!fab_req_ready && fabric_edges - restart_edges < 1000)
          @(posedge fabric_clk or posedge fab_req_ready);
        cycles = fabric_edges - restart_edges;
        if (!fab_req_ready) begin
          report_error($sformatf("%s: fab_req_ready still low %0d fabric cycles after the clock restart",
                                 step, cycles));
          continue;
        end
        if (cycles > 16)
          report_error($sformatf("%s: fab_req_ready rose %0d fabric cycles after the clock restart, limit 16",
                                 step, cycles));
        $display("RUN %s: fab_req_ready high %0d fabric cycles after the clock restart", step, cycles);

        // One line through the link
        if (kind != 1) begin
          recover_core(step);
          configure_unit();
        end
        completed_before = lines_completed;
        errors_before    = error_count;
        send_line(hit_lines[4 * kind + p + 1]);
        wait_idle(4000, step);
        if (lines_completed != completed_before + 1 || error_count != errors_before)
          report_error($sformatf("%s: line %h not completed as the model predicts", step,
                                 hit_lines[4 * kind + p + 1]));
        else
          $display("RUN %s: line %h completed as the model predicts", step, hit_lines[4 * kind + p + 1]);
      end
    check_events("reset_clock_pause");
  endtask

  // ----------------------------------------------------------------------
  // Test: random
  // ----------------------------------------------------------------------

  task automatic test_random();
    int choice;
    basic_setup();
    for (int d = 0; d < 32; d++)
      set_descriptor('hE00 + d, random_range(0, 15) != 0, 27'h1000_000 + 27'(random_word() % 'h4000),
                     12'(random_range(0, 511) * 8), 2'd3,
                     random_range(0, 3) == 0 ? random_range(-600, 600) : 512 * random_range(-9, 9));
    memory.write_word(level_address(LEVEL2_PAGE, 27'h1000_000 + 27'h1234, 0), 64'h0);
    warm_hit_set("random");
    fabric_gap_percent = 20;
    for (int episode = 0; episode < 8; episode++) begin
      while (send_queue.size() > 40)
        @(posedge core_clk);
      table_latency_min  = random_range(1, 20);
      table_latency_max  = table_latency_min + random_range(0, 60);
      table_reorder      = random_range(0, 1);
      element_return_max = random_range(1, 30);
      element_limit      = random_range(4, 32);
      table_limit        = random_range(4, 32);
      $display("RUN random: episode %0d at cycle %0d, %0d lines completed", episode, core_cycle,
               lines_completed);
      for (int i = 0; i < 120; i++) begin
        choice = random_range(0, 99);
        if (choice < 50)
          send_line(hit_lines[random_range(0, hit_lines.size() - 1)]);
        else if (choice < 85)
          send_line(line_of('hE00 + random_range(0, 31), random_range(0, 63)));
        else if (choice < 88)
          send_line({REGION_BASE + 36'(random_range(-4, 8000)), 6'(random_range(0, 63))});
        else if (choice < 91)
          send_invalidate(random_range(0, 3), random_range(0, 1) ? spn_of('hE00 + random_range(0, 31))
                                                                 : 36'(27'h1000_000 + 27'(random_range(0, 'h3FFF))));
        else if (choice < 93)
          send_config(REG_ENABLE, 48'(random_range(0, 4) != 0));
        else if (choice < 95)
          send_config(REG_REGION_LIMIT, 48'(REGION_BASE + 36'(random_range('h100, 'hFFF))));
        else if (choice < 97) begin
          element_hold = 1'b1;
          core_wait(random_range(10, 200));
          element_hold = 1'b0;
        end else if (choice < 99) begin
          table_hold = 1'b1;
          core_wait(random_range(10, 300));
          table_hold = 1'b0;
        end else
          enqueue({2'b11, 30'(random_word()), random_word()});
      end
      send_config(REG_ENABLE, 48'h1);
    end
    wait_idle(40000, "random");
    check_events("random");
  endtask

  // ----------------------------------------------------------------------
  // Test: model_cases
  // ----------------------------------------------------------------------

  bit [47:0] waiter_leaf [4];
  int        waiter_before [4];
  longint    waiter_read [4];

  function automatic void note_waiter_reads();
    for (int w = 0; w < 4; w++)
      if (waiter_read[w] < 0 && reads_of(waiter_leaf[w]) > waiter_before[w])
        waiter_read[w] = core_cycle;
  endfunction

  task automatic test_model_cases();
    int        lines_before;
    int        overtaken;
    longint    start;
    bit [26:0] vpn;
    bit [47:0] descriptor_line;
    bit [47:0] leaf_line;
    int        index;
    int        descriptor_before;
    int        leaf_before;
    basic_setup();
    warm_hit_set("model_cases");
    table_reorder = 1'b0;

    // A fill racing lookups of its own page: lines to a missing page at every
    // fabric edge before, during and after the fill
    for (int round = 0; round < 4; round++) begin
      index = 'hF00 + 16 * round;
      vpn   = 27'h1100_000 + 27'(round * 'h40);
      set_page_descriptor(index, vpn);
      if (round % 2 == 1) begin
        send_line(line_of(index, 63));
        wait_idle(2000, "race warm descriptor");
        send_invalidate(INV_PV_ONE, 36'(vpn));
      end
      descriptor_line   = descriptor_address_of(DESC_ROOT_A, index);
      leaf_line         = level_address(LEVEL2_PAGE, vpn, 0);
      descriptor_before = reads_of(descriptor_line);
      leaf_before       = reads_of(leaf_line);
      table_latency_min = 10 + 7 * round;
      table_latency_max = 10 + 7 * round;
      for (int l = 0; l < 60; l++)
        send_line(line_of(index, l));
      wait_idle(6000, "fill racing lookups");
      if (round % 2 == 0 && reads_of(descriptor_line) - descriptor_before != 1)
        report_error($sformatf("fill racing lookups: %0d reads of one descriptor",
                               reads_of(descriptor_line) - descriptor_before));
      if (reads_of(leaf_line) - leaf_before != 1)
        report_error($sformatf("fill racing lookups: %0d reads of one level-0 entry",
                               reads_of(leaf_line) - leaf_before));
    end

    // A descriptor fill racing lookups of other pages of its set
    for (int round = 0; round < 3; round++) begin
      index = 'hF80 + 16 * round;
      set_page_descriptor(index, 27'h1200_000 + 27'(round * 'h40));
      set_page_descriptor(index - 1024, 27'h1200_800 + 27'(round * 'h40));
      set_page_descriptor(index - 2048, 27'h1200_400 + 27'(round * 'h40));
      send_line(line_of(index - 1024, 0));
      send_line(line_of(index - 2048, 0));
      wait_idle(2000, "set race warm-up");
      descriptor_line   = descriptor_address_of(DESC_ROOT_A, index);
      descriptor_before = reads_of(descriptor_line);
      table_latency_min = 8 + 5 * round;
      table_latency_max = 8 + 5 * round;
      for (int l = 0; l < 42; l++)
        send_line(line_of(index - 1024 * (l % 3), l));
      wait_idle(6000, "fill racing its set");
      if (reads_of(descriptor_line) - descriptor_before != 1)
        report_error($sformatf("fill racing its set: %0d reads of one descriptor",
                               reads_of(descriptor_line) - descriptor_before));
    end

    // A TLB fill racing lookups of another VPN of its bank and set
    for (int round = 0; round < 3; round++) begin
      index = 'hFC0 + 16 * round;
      vpn   = 27'h1300_000 + 27'(round * 'h10);
      set_page_descriptor(index, vpn);
      set_page_descriptor(index + 8, vpn + 27'h400);
      send_line(line_of(index, 0));
      send_line(line_of(index + 8, 0));
      wait_idle(2000, "bank race warm-up");
      send_invalidate(INV_PV_ONE, 36'(vpn));
      leaf_line   = level_address(LEVEL2_PAGE, vpn, 0);
      leaf_before = reads_of(leaf_line);
      table_latency_min = 6 + 4 * round;
      table_latency_max = 6 + 4 * round;
      for (int l = 0; l < 40; l++)
        send_line(line_of(l % 2 ? index : index + 8, l));
      wait_idle(6000, "TLB fill racing its set");
      if (reads_of(leaf_line) - leaf_before != 1)
        report_error($sformatf("TLB fill racing its set: %0d reads of one level-0 entry",
                               reads_of(leaf_line) - leaf_before));
    end

    // An invalidate behind a walk whose entry still lingers: the line behind
    // the invalidate must read the changed entry, not merge with the old one
    table_latency_min = 12;
    table_latency_max = 12;
    index = 'hE80;
    vpn   = 27'h1400_000;
    set_page_descriptor(index, vpn);
    send_line(line_of(index, 0));
    wait_idle(2000, "linger warm-up");
    leaf_line = level_address(LEVEL2_PAGE, vpn, 0);
    for (int delay = 0; delay < 14; delay++) begin
      memory.write_word(leaf_line, {16'h0, 36'h6_6600_0000 + 36'(delay * 'h1000), 12'h001});
      send_invalidate(INV_PV_ONE, 36'(vpn));
      wait_idle(2000, "linger change");
      leaf_before = answers_of(leaf_line);
      send_line(line_of(index, 1 + delay % 60));
      while (answers_of(leaf_line) == leaf_before)
        @(posedge core_clk);
      core_wait(delay);
      memory.write_word(leaf_line, {16'h0, 36'h6_6680_0000 + 36'(delay * 'h1000), 12'h001});
      allow_changed_tables();
      send_invalidate(INV_PV_ONE, 36'(vpn));
      send_line(line_of(index, 2 + delay % 60));
      wait_idle(2000, "invalidate behind a lingering walk");
    end
    for (int delay = 0; delay < 14; delay++) begin
      descriptor_line = descriptor_address_of(DESC_ROOT_A, index + 8);
      set_descriptor(index + 8, 1'b1, vpn + 27'(2 * delay), 12'h000, 2'd3, 1, 1'b1);
      send_invalidate(INV_DESC_ONE, spn_of(index + 8));
      wait_idle(2000, "descriptor linger change");
      descriptor_before = answers_of(descriptor_line);
      send_line(line_of(index + 8, 3));
      while (answers_of(descriptor_line) == descriptor_before)
        @(posedge core_clk);
      core_wait(delay);
      set_descriptor(index + 8, 1'b1, vpn + 27'(2 * delay + 1), 12'h008, 2'd3, 1, 1'b1);
      allow_changed_tables();
      send_invalidate(INV_DESC_ONE, spn_of(index + 8));
      send_line(line_of(index + 8, 4));
      wait_idle(2000, "descriptor invalidate behind a lingering walk");
    end

    // Linger window, one run per offset: line B to the page of line A issues
    // from before to after A's fill bubble, and only one walk is made
    table_latency_min = 16;
    table_latency_max = 16;
    index = 'hEB0;
    vpn   = 27'h1480_000;
    set_page_descriptor(index, vpn);
    send_line(line_of(index, 0));
    wait_idle(2000, "linger window warm-up");
    descriptor_line = descriptor_address_of(DESC_ROOT_A, index);
    leaf_line       = level_address(LEVEL2_PAGE, vpn, 0);
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 16; offset <= 46; offset += 2) begin
        if (kind == 0)
          send_invalidate(INV_DESC_ONE, spn_of(index));
        else
          send_invalidate(INV_PV_ONE, 36'(vpn));
        wait_idle(2000, "linger window invalidate");
        descriptor_before = reads_of(descriptor_line);
        leaf_before       = reads_of(leaf_line);
        send_line(line_of(index, 1));
        core_wait(offset);
        send_line(line_of(index, 2));
        wait_idle(2000, "linger window");
        if (kind == 0 && reads_of(descriptor_line) - descriptor_before != 1)
          report_error($sformatf("linger window at offset %0d: %0d descriptor reads", offset,
                                 reads_of(descriptor_line) - descriptor_before));
        if (kind == 1 && reads_of(leaf_line) - leaf_before != 1)
          report_error($sformatf("linger window at offset %0d: %0d level-0 reads", offset,
                                 reads_of(leaf_line) - leaf_before));
      end

    // Pages for the wait-queue cases: descriptors cached, one walk-cache
    // region, so every walk is one read
    for (int p = 0; p < MISS_DEPTH + 3; p++)
      set_page_descriptor('hE90 + p, 27'h1500_000 + 27'(p * 8));
    for (int p = 0; p < MISS_DEPTH + 3; p++)
      send_line(line_of('hE90 + p, 0));
    wait_idle(4000, "wait queue warm-up");
    table_latency_min = 4;
    table_latency_max = 4;

    // Reservation left with a line that completes without a search: X waits
    // for an entry, two walks end, and Y on X's page allocates first
    for (int offset = 0; offset <= 10; offset++) begin
      for (int p = 0; p < MISS_DEPTH + 3; p++)
        send_invalidate(INV_PV_ONE, 36'(27'h1500_000 + 27'(p * 8)));
      send_line(line_of('hE90, 1));
      wait_idle(2000, "reservation walk cache");
      table_hold      = 1'b1;
      table_release   = 0;
      table_fast      = 1'b1;
      table_fast_line = level_address(LEVEL2_PAGE, 27'h1500_000 + 27'((MISS_DEPTH + 1) * 8), 0) >> 6;
      for (int p = 1; p <= MISS_DEPTH; p++)
        send_line(line_of('hE90 + p, 2));
      wait_reads_open(MISS_DEPTH, 2000, "reservation left");
      lines_before = group_completed[7];
      send_line(line_of('hE90 + MISS_DEPTH + 1, 2), 7);
      core_wait(40);
      table_release = 2;
      core_wait(offset);
      send_line(line_of('hE90 + MISS_DEPTH + 1, 3), 7);
      start = core_cycle;
      while (group_completed[7] - lines_before < 2 && core_cycle - start < 600)
        @(posedge core_clk);
      if (group_completed[7] - lines_before < 2)
        report_error($sformatf("reservation left at offset %0d: lines on the waiting page did not complete",
                               offset));
      table_hold = 1'b0;
      table_fast = 1'b0;
      wait_idle(4000, "reservation left release");

      // Every entry must be usable again
      for (int p = 1; p <= MISS_DEPTH; p++)
        send_invalidate(INV_PV_ONE, 36'(27'h1500_000 + 27'(p * 8)));
      table_hold    = 1'b1;
      table_release = 0;
      for (int p = 1; p <= MISS_DEPTH; p++)
        send_line(line_of('hE90 + p, 3));
      wait_reads_open(MISS_DEPTH, 600, "entries after a reservation");
      table_hold = 1'b0;
      wait_idle(4000, "entries after a reservation");
    end

    // Allocation overtaking a waiting line: W waits for an entry, one walk
    // ends, and V to another missing page reaches RX before W's replay
    for (int offset = 0; offset <= 8; offset++) begin
      for (int p = 0; p < MISS_DEPTH + 3; p++)
        send_invalidate(INV_PV_ONE, 36'(27'h1500_000 + 27'(p * 8)));
      send_line(line_of('hE90, 1));
      wait_idle(2000, "overtake walk cache");
      table_hold    = 1'b1;
      table_release = 0;
      for (int p = 1; p <= MISS_DEPTH; p++)
        send_line(line_of('hE90 + p, 4));
      wait_reads_open(MISS_DEPTH, 2000, "overtake");
      send_line(line_of('hE90 + MISS_DEPTH + 1, 4));
      core_wait(40);
      leaf_line         = level_address(LEVEL2_PAGE, 27'h1500_000 + 27'((MISS_DEPTH + 1) * 8), 0);
      descriptor_line   = level_address(LEVEL2_PAGE, 27'h1500_000 + 27'((MISS_DEPTH + 2) * 8), 0);
      leaf_before       = reads_of(leaf_line);
      descriptor_before = reads_of(descriptor_line);
      table_release = 1;
      core_wait(offset);
      send_line(line_of('hE90 + MISS_DEPTH + 2, 4));
      start = core_cycle;
      while (reads_of(leaf_line) == leaf_before && reads_of(descriptor_line) == descriptor_before &&
             core_cycle - start < 400)
        @(posedge core_clk);
      if (reads_of(leaf_line) == leaf_before)
        report_error($sformatf("overtake at offset %0d: the waiting line's read was not issued first", offset));
      table_hold = 1'b0;
      wait_idle(4000, "overtake release");
    end

    // Second waiter: A and B wait in that order, two walks end a cycle apart,
    // and C to a missing page follows at each offset. While A holds the one
    // reservation, C may allocate the other free entry ahead of B. B must
    // still take the next entry that frees, ahead of D, which follows the
    // next walk by the same offset, and no page is walked twice.
    for (int p = MISS_DEPTH + 3; p < MISS_DEPTH + 5; p++)
      set_page_descriptor('hE90 + p, 27'h1500_000 + 27'(p * 8));
    for (int p = MISS_DEPTH + 3; p < MISS_DEPTH + 5; p++)
      send_line(line_of('hE90 + p, 0));
    wait_idle(2000, "second waiter warm-up");
    overtaken = 0;
    for (int offset = 0; offset <= 24; offset++) begin
      for (int p = 0; p < MISS_DEPTH + 5; p++)
        send_invalidate(INV_PV_ONE, 36'(27'h1500_000 + 27'(p * 8)));
      send_line(line_of('hE90, 1));
      wait_idle(2000, "second waiter walk cache");
      step_begin();
      for (int p = 1; p < MISS_DEPTH + 5; p++)
        expect_read(level_address(LEVEL2_PAGE, 27'h1500_000 + 27'(p * 8), 0));
      for (int w = 0; w < 4; w++) begin
        waiter_leaf[w]   = level_address(LEVEL2_PAGE, 27'h1500_000 + 27'((MISS_DEPTH + 1 + w) * 8), 0);
        waiter_before[w] = reads_of(waiter_leaf[w]);
        waiter_read[w]   = -1;
      end

      // Every entry walking, then A and B queued
      table_hold    = 1'b1;
      table_release = 0;
      for (int p = 1; p <= MISS_DEPTH; p++)
        send_line(line_of('hE90 + p, 5));
      wait_reads_open(MISS_DEPTH, 2000, "second waiter");
      send_line(line_of('hE90 + MISS_DEPTH + 1, 5));
      core_wait(12);
      send_line(line_of('hE90 + MISS_DEPTH + 2, 5));
      core_wait(40);

      // Two walks end, C follows after the offset
      table_release = 2;
      fork
        begin
          core_wait(offset);
          send_line(line_of('hE90 + MISS_DEPTH + 3, 5));
        end
      join_none
      start = core_cycle;
      while (core_cycle - start < 150) begin
        @(posedge core_clk);
        note_waiter_reads();
      end

      // One more walk ends, and D follows after the same offset
      table_release = 1;
      fork
        begin
          core_wait(offset);
          send_line(line_of('hE90 + MISS_DEPTH + 4, 5));
        end
      join_none
      start = core_cycle;
      while (core_cycle - start < 150) begin
        @(posedge core_clk);
        note_waiter_reads();
      end
      if (waiter_read[1] < 0)
        report_error($sformatf("second waiter at offset %0d: B was not served by the entry freed after A",
                               offset));
      table_hold = 1'b0;
      start = core_cycle;
      while ((send_queue.size() > 0 || lines.num() > 0) && core_cycle - start < 2000) begin
        @(posedge core_clk);
        note_waiter_reads();
      end
      wait_idle(2000, "second waiter release");
      step_check($sformatf("second waiter at offset %0d", offset));

      if (waiter_read[0] < 0 || waiter_read[1] < 0 || waiter_read[0] > waiter_read[1])
        report_error($sformatf("second waiter at offset %0d: A read at %0d, B read at %0d, A must be first",
                               offset, waiter_read[0], waiter_read[1]));
      if (waiter_read[3] >= 0 && waiter_read[3] < waiter_read[1])
        report_error($sformatf("second waiter at offset %0d: D read at %0d ahead of the waiting B at %0d",
                               offset, waiter_read[3], waiter_read[1]));
      if (waiter_read[2] >= 0 && waiter_read[1] >= 0 && waiter_read[2] < waiter_read[1])
        overtaken++;
    end
    $display("RUN model_cases: C allocated ahead of the second waiter at %0d of 25 offsets", overtaken);
    if (overtaken == 0)
      report_error("second waiter: no offset let C allocate while B waited");
    check_events("model_cases");
  endtask

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------

  initial begin
    real period;
    for (int t = 0; t < 4096; t++) begin
      free_tags.push_back(t);
      tag_busy[t]    = 1'b0;
      dropped_tag[t] = 1'b0;
    end
    for (int g = 0; g < 16; g++) begin
      group_completed[g]  = 0;
    end
    for (int i = 0; i < 32; i++)
      table_open[i] = 1'b0;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    // Runs that stress the crossing let the fabric phase drift through every
    // alignment with the core clock (0.2 % slow, within the 1 % tolerance)
    if (test_name == "reset_core" || test_name == "reset_fabric" || test_name == "reset_both" ||
        test_name == "random")
      fabric_period = 1.002;
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 32'h0)
      random_state = 32'h1;
    memory = new();
    model  = new(memory);
    $display("RUN test=%s seed=%0d core period %0.3f ns fabric period %0.3f ns", test_name, seed,
             core_period, fabric_period);

    fork
      begin
        #(0.37);
        forever begin
          last_core_edge = $realtime;
          core_clk = 1'b1;
          #(core_period / 2.0);
          core_clk = 1'b0;
          #(core_period / 2.0);
        end
      end
      begin
        #(0.5);
        forever begin
          wait (!fabric_clock_held);
          last_fabric_edge = $realtime;
          fabric_clk = 1'b1;
          #(fabric_period / 2.0);
          fabric_clk = 1'b0;
          #(fabric_period / 2.0);
        end
      end
    join_none

    // Power-up reset from whatever state the unit starts in
    #(0.1);
    if (test_name == "reset_both")
      pulse_reset(1'b1, 1'b1, 0.0);
    else
      pulse_reset(1'b1, 1'b1, 15.0);
    recover_core("power-up");

    case (test_name)
      "workload":    test_workload();
      "conflicts":   test_conflicts();
      "misses":      test_misses();
      "faults":      test_faults();
      "errors":      test_errors();
      "config":      test_config();
      "credits":     test_credits();
      "reset_core":  test_reset_core();
      "reset_fabric": test_reset_fabric();
      // The bench is held to twelve runs, so the clock-pause cases share
      // the run of the reset of both domains
      "reset_both": begin
        test_reset_both();
        test_reset_clock_pause();
      end
      "random":      test_random();
      "model_cases": test_model_cases();
      default:       report_error($sformatf("unknown test %s", test_name));
    endcase
    wait_idle(20000, "end of run");
    check_events("end of run");
    finish_run();
  end

endmodule

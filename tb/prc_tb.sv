// ============================================================================
// prc_tb.sv                     Self-checking testbench of the recompressor
// ============================================================================

`timescale 1ns/1ps

module prc_tb;

  import prc_model_pkg::*;
  import prc_tb_pkg::*;

  // ==========================================================================
  // Clock, reset and ports
  // ==========================================================================

  real period_ns = 0.909;
  bit  clk       = 1'b0;
  bit  rst_n     = 1'b0;

  logic         ing_valid = 1'b0;
  logic         ing_ready;
  logic [255:0] ing_data  = '0;
  logic         ing_cfg   = 1'b0;
  logic         hw_valid  = 1'b0;
  logic         hw_ready;
  logic [1:0]   hw_page   = '0;
  logic [5:0]   hw_line   = '0;
  logic [511:0] hw_data   = '0;
  logic [63:0]  hw_be     = '0;
  logic         hw_ack;
  logic         hw_ack_merged;
  logic         egr_valid;
  logic         egr_ready = 1'b0;
  logic [255:0] egr_data;
  logic         egr_last;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;

  prc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .ing_data      (ing_data),
    .ing_cfg       (ing_cfg),
    .hw_valid      (hw_valid),
    .hw_ready      (hw_ready),
    .hw_page       (hw_page),
    .hw_line       (hw_line),
    .hw_data       (hw_data),
    .hw_be         (hw_be),
    .hw_ack        (hw_ack),
    .hw_ack_merged (hw_ack_merged),
    .egr_valid     (egr_valid),
    .egr_ready     (egr_ready),
    .egr_data      (egr_data),
    .egr_last      (egr_last),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Bench records
  // ==========================================================================

  class page_record;
    int          page_number;
    page_t       ingress;
    bit [7:0]    enable;
    bit [15:0]   tag;
    int          beats;
    int          first_edge;
    int          last_edge    = -1;
    int          header_edge  = -1;
    int          fill_edge [64];
    int          written_edge [64];
    line_t       write_data [$];
    bit [63:0]   write_be [$];
    int          write_line [$];
    int          write_commit [$];
    int          hot_line     = -1;
    int          delay_group  = -1;
    int          expected_restarts = -1;
    bit          check_picks;
    int          race_line    = -1;
    line_t       race_previous;
    bit          expected_ready;
    beat_t       expected [$];
  endclass

  class write_record;
    int          id;
    int          page;
    int          line;
    line_t       data;
    bit [63:0]   be;
    int          accept_edge;
    int          expect_merged;
    bit          waiting;
    bit          early_next;
    bit          decided;
    bit          no_wait;
    bit          held_back;
    page_record  target;
    int          earliest_ack;
    int          ack_edge     = -1;
  endclass

  // Ingress beat taken but not yet written to the page buffer
  class beat_record;
    page_record  record;
    int          beat;
    bit          cfg;
    int          accept_edge;
  endclass

  typedef struct {
    bit          cfg;
    beat_t       data;
    int          gap;
  } ingress_item_t;

  typedef struct {
    int          page;
    int          line;
    line_t       data;
    bit [63:0]   be;
  } write_item_t;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string       test_name = "workload";
  int          seed      = 1;

  // Failures of the part and of the whole run
  int          errors    = 0;
  int          run_errors = 0;

  int          cycle     = 0;
  int          max_cycles = 400000;
  bit          trace      = 1'b0;
  string       bench_fault = "";

  // Reset tracking: rst_n sampled low at edges reset_low .. reset_high-1.
  bit          rst_sampled_low = 1'b1;
  int          reset_low       = 1;
  int          reset_high      = -1;
  int          resets_done     = 0;
  bit          outputs_valid   = 1'b0;

  // Mirror of the page page_number and configuration
  int          page_count      = 0;
  int          beat_index      = 0;
  int          fills_done      = 0;
  page_record  open_page;
  page_record  expected_pages [$];
  page_record  page_by_sequence [4];
  bit [7:0]    pending_enable  = 8'hff;
  bit [15:0]   pending_tag     = 16'h0000;

  // Host writes in flight
  write_record outstanding [$];
  write_record waiting_writes [$];
  write_record all_writes [$];
  int          writes_accepted = 0;
  int          acks_merged     = 0;
  int          acks_unmerged   = 0;
  int          acks_checked_latency = 0;
  int          acks_bound_checked = 0;
  int          writes_in_contract = 0;
  int          writes_early_next  = 0;
  int          writes_held_back   = 0;
  int          worst_entry_wait   = 0;
  int          last_ack_id     = -1;
  int          drain_writes    = 0;
  bit          prev_hw_ready   = 1'b0;
  int          prev_accept_edge = -10;

  // Early-write table as the ports imply it
  beat_record  held_beats [$];
  page_record  table_records [$];
  int          table_lines [$];
  int          last_block_edge = -10;
  bit          commit_seen     = 1'b0;

  // Egress
  beat_t       egress_beats [$];
  bit          prev_egr_stalled = 1'b0;
  beat_t       prev_egr_data;
  bit          prev_egr_last;
  int          pages_checked   = 0;
  int          egress_edges [$];
  int          egress_stalls [$];
  int          egress_stall_count = 0;
  int          trailer_cycles  = 0;
  int          trailers_timed  = 0;
  int          pages_exact     = 0;
  int          restart_pages [3] = '{0, 0, 0};
  int          forced_raw_lines = 0;
  int          worst_page_cycles = 0;
  int          last_page_restarts = 0;
  int          last_page_header_delay = 0;
  int          group_delays [int][$];
  int          last_activity   = 0;
  int          ing_ready_rise  = -1;
  int          hw_ready_rise   = -1;
  bit          ing_ready_sampled = 1'b0;

  // Drivers
  ingress_item_t ingress_queue [$];
  write_item_t   write_queue [$];
  bit          ingress_fired   = 1'b0;
  bit          write_fired     = 1'b0;
  bit          ingress_busy    = 1'b0;
  bit          write_busy      = 1'b0;
  int          ingress_gap     = 0;
  int          ingress_gap_max = 0;
  int          egress_ready_pct = 100;
  int          trailer_stall   = 0;
  int          trailer_stalled = 0;
  bit          write_stream    = 1'b0;
  int          write_stream_page = 0;
  int          write_stream_pct = 100;
  bit          write_stream_zero = 1'b0;
  int          write_stream_line = -1;
  line_t       write_stream_data;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    run_errors++;
    if (errors <= 20) $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    if (errors == 20) $display("BENCH FAIL: further failures not printed");
  endfunction

  // ==========================================================================
  // Page bookkeeping
  // ==========================================================================

  function automatic void final_content(page_record record, ref page_t content);
    content = record.ingress;
    foreach (record.write_line[w])
      for (int b = 0; b < 64; b++)
        if (record.write_be[w][b]) content[record.write_line[w]][8*b +: 8] = record.write_data[w][8*b +: 8];
  endfunction

  function automatic void expect_clean_page(page_record record);
    page_t ingress;
    if (record.expected_ready) return;
    ingress = record.ingress;
    compress_page(ingress, ingress, record.enable, record.tag, 0, '0, record.expected);
    record.expected_ready = 1'b1;
  endfunction

  function automatic string first_difference(const ref beat_t seen [$], const ref beat_t expected [$]);
    if (seen.size() != expected.size()) return $sformatf("%0d beats, expected %0d", seen.size(), expected.size());
    foreach (seen[k])
      if (seen[k] != expected[k])
        return $sformatf("beat %0d of %0d\n    seen     %064h\n    expected %064h", k, seen.size(), seen[k], expected[k]);
    return "";
  endfunction

  // Lines coded raw with base 0 where the header's bases give a smaller slot
  function automatic bit [63:0] forced_set(page_record record, const ref page_t content);
    word_t     candidates [64];
    word_t     bases [4];
    int        base_count;
    bit [63:0] forced;
    page_t     ingress;
    ingress    = record.ingress;
    base_count = find_candidates(ingress, candidates);
    if (base_count > 4) base_count = 4;
    for (int r = 0; r < 4; r++) bases[r] = egress_beats[0][64*r +: 64];
    forced = '0;
    for (int l = 0; l < LINES; l++) begin
      bit [20:0] entry;
      int        base_index;
      int        scheme;
      entry = trailer_entry(egress_beats, l);
      choose_encoding(content[l], bases, base_count, record.enable, base_index, scheme);
      if (entry[4:2] == 0 && entry[1:0] == 0 && scheme != 0) forced[l] = 1'b1;
    end
    return forced;
  endfunction

  function automatic void check_page(page_record record);
    page_t content;
    page_t ingress;
    page_t lines;
    beat_t expected [$];
    string fault;
    int    restarts;
    int    cycles;
    int    forced_lines;
    int    expected_restarts;
    bit [63:0] late_lines;
    bit [63:0] forced;

    if (record.beats != 128) begin
      fail($sformatf("page %0d left the egress after %0d data beats in", record.page_number, record.beats));
      return;
    end
    fault = check_layout(egress_beats, record.tag);
    if (fault != "") begin
      fail($sformatf("page %0d trailer: %s", record.page_number, fault));
      return;
    end
    restarts = egress_beats[egress_beats.size() - 1][127:112];
    if (bench_fault == "restart_count" && record.write_line.size() != 0) restarts++;
    ingress  = record.ingress;
    final_content(record, content);

    if (record.race_line >= 0) check_race_line(record);

    if (record.write_line.size() == 0) begin
      expect_clean_page(record);
      fault = first_difference(egress_beats, record.expected);
      if (fault != "") fail($sformatf("page %0d differs from the model: %s", record.page_number, fault));
      else pages_exact++;
    end else begin
      fault = decompress_page(egress_beats, lines);
      for (int l = 0; l < LINES && fault == ""; l++)
        if (lines[l] != content[l])
          fault = $sformatf("line %0d\n    seen     %0128h\n    expected %0128h", l, lines[l], content[l]);
      if (fault != "") fail($sformatf("page %0d decompressed: %s", record.page_number, fault));
      fault = check_encoding(egress_beats, content, ingress, record.enable, restarts == 2, forced_lines);
      if (fault != "") fail($sformatf("page %0d encoding: %s", record.page_number, fault));

      // Commits up to the last FILL edge precede every scoring read, so
      // they mark no line dirty. A hot line written through every SELECT
      // run is dirty at each decision.
      late_lines = '0;
      foreach (record.write_commit[w])
        if (record.write_commit[w] > record.last_edge) late_lines[record.write_line[w]] = 1'b1;
      expected_restarts = -1;
      if (late_lines == '0)        expected_restarts = 0;
      if (record.hot_line >= 0)    expected_restarts = 2;
      if (record.expected_restarts >= 0) expected_restarts = record.expected_restarts;
      if (expected_restarts >= 0 && restarts != expected_restarts)
        fail($sformatf("page %0d: %0d restarts, expected %0d", record.page_number, restarts, expected_restarts));

      // Below two restarts every dirty line was rescored, so the costs and
      // the picks describe the final content.
      if (restarts < 2) begin
        if (record.check_picks) check_bases(record, content);
        compress_page(ingress, content, record.enable, record.tag, restarts, '0, expected);
        fault = first_difference(egress_beats, expected);
        if (fault != "") fail($sformatf("page %0d with %0d merged writes, %0d restarts, differs from the model: %s",
                                        record.page_number, record.write_line.size(), restarts, fault));
        else pages_exact++;
      end else begin
        forced_raw_lines += forced_lines;
        forced = forced_set(record, content);
        if (bench_fault == "forced_line") late_lines = '0;
        for (int l = 0; l < LINES; l++)
          if (forced[l] && !late_lines[l])
            fail($sformatf("page %0d: line %0d forced raw with no write committed after FILL", record.page_number, l));

        // Every read of the hot line returns the same written data, so the
        // picks are exact and only that line is forced raw.
        if (record.hot_line >= 0) begin
          compress_page(ingress, content, record.enable, record.tag, 2, 64'(1) << record.hot_line, expected);
          fault = first_difference(egress_beats, expected);
          if (fault != "") fail($sformatf("page %0d with hot line %0d differs from the model: %s",
                                          record.page_number, record.hot_line, fault));
          else pages_exact++;
        end
      end
    end

    if (restarts <= 2) restart_pages[restarts]++;
    cycles = cycle - record.first_edge + 1;
    if (cycles > worst_page_cycles) worst_page_cycles = cycles;
    last_page_restarts     = restarts;
    last_page_header_delay = record.header_edge - record.last_edge;
    if (record.delay_group >= 0) begin
      if (bench_fault == "header_delay" && group_delays[record.delay_group].size() == 5) last_page_header_delay++;
      group_delays[record.delay_group].push_back(last_page_header_delay);
    end
    pages_checked++;
    if (trace) $display("cycle %0d: page %0d checked, %0d beats, %0d restarts, %0d cycles", cycle, record.page_number,
                        egress_beats.size(), restarts, cycles);
  endfunction

  // Line race_line of the page after a fill race: a surviving early-write
  // entry would write it under the old mask and keep bytes of the page before.
  function automatic void check_race_line(page_record record);
    page_t lines;
    string fault;
    int    differ;
    int    kept;
    line_t seen;
    line_t arrived;
    fault = decompress_page(egress_beats, lines);
    if (fault != "") return;
    seen    = lines[record.race_line];
    arrived = record.ingress[record.race_line];
    differ  = 0;
    kept    = 0;
    for (int b = 0; b < 64; b++)
      if (seen[8*b +: 8] != arrived[8*b +: 8]) begin
        differ++;
        if (seen[8*b +: 8] == record.race_previous[8*b +: 8]) kept++;
      end
    if (differ != 0)
      fail($sformatf("page %0d line %0d: %0d bytes differ from the ingress, %0d kept from the page before",
                     record.page_number, record.race_line, differ, kept));
  endfunction

  // Header bases against the picks that the model makes on the final content
  function automatic void check_bases(page_record record, const ref page_t content);
    word_t candidates [64];
    int    picks [4];
    int    count;
    int    rounds;
    page_t ingress;
    string seen;
    string expected;
    bit    match;
    ingress = record.ingress;
    count   = find_candidates(ingress, candidates);
    rounds  = select_bases(content, candidates, count, record.enable, picks);
    match    = 1'b1;
    seen     = "";
    expected = "";
    for (int r = 0; r < rounds; r++) begin
      int found;
      found = -1;
      for (int c = 0; c < count; c++) if (candidates[c] == egress_beats[0][64*r +: 64]) found = c;
      if (found != picks[r]) match = 1'b0;
      seen     = {seen, $sformatf(" %0d", found)};
      expected = {expected, $sformatf(" %0d", picks[r])};
    end
    if (!match)
      fail($sformatf("page %0d header bases are candidates%s, not the picks on the final content%s",
                     record.page_number, seen, expected));
  endfunction

  // Trailer read-out: 64 slot-map reads and a few cycles of latency from the
  // last data beat to the last trailer beat, when the egress never stalls.
  localparam int TRAILER_CYCLES = 72;

  function automatic void check_trailer_time();
    int last_data;
    int span;
    last_data = egress_beats.size() - 1 - TRAILER_BEATS;
    if (last_data < 1) return;
    if (egress_stalls[egress_beats.size() - 1] != egress_stalls[last_data]) return;
    span = egress_edges[egress_beats.size() - 1] - egress_edges[last_data];
    if (bench_fault == "trailer_time") span += 8;
    if (span > trailer_cycles) trailer_cycles = span;
    trailers_timed++;
    if (span > TRAILER_CYCLES)
      fail($sformatf("trailer took %0d cycles after the last data beat, limit %0d", span, TRAILER_CYCLES));
  endfunction

  // Null checks are kept apart from field reads because Verilator does not
  // short-circuit && on class handles.
  function automatic bit is_open(page_record record);
    if (record == null) return 1'b0;
    return record == open_page && record.header_edge < 0;
  endfunction

  function automatic bit in_fill(page_record record);
    if (record == null) return 1'b0;
    return record.last_edge < 0;
  endfunction

  function automatic bit in_trailer();
    if (trailer_stall == 0 || expected_pages.size() == 0) return 1'b0;
    if (!expected_pages[0].expected_ready) return 1'b0;
    return egress_beats.size() >= expected_pages[0].expected.size() - 6;
  endfunction

  // ==========================================================================
  // Early-write table
  // ==========================================================================

  // The table is rebuilt from the ports. A merged commit lands one edge
  // before its acknowledge is seen, and a beat is written at the first edge
  // after its acceptance without a merged commit, so each edge is settled
  // one edge late.

  function automatic int table_index(page_record record, int line);
    foreach (table_records[k])
      if (table_records[k] == record && table_lines[k] == line) return k;
    return -1;
  endfunction

  function automatic bit line_written(page_record record, int line);
    if (record == null) return 1'b1;
    return record.written_edge[line] >= 0;
  endfunction

  function automatic void table_take(page_record record, int line);
    if (line_written(record, line) || table_index(record, line) >= 0) return;
    table_records.push_back(record);
    table_lines.push_back(line);
  endfunction

  function automatic void settle_ingress(int write_edge, bit committed);
    beat_record held;
    int         line;
    int         entry;
    if (held_beats.size() == 0) return;
    held = held_beats[0];
    if (held.accept_edge >= write_edge || (!held.cfg && committed)) return;
    void'(held_beats.pop_front());
    if (held.cfg || held.beat % 2 == 0) return;
    line = held.beat / 2;
    held.record.written_edge[line] = write_edge;
    entry = table_index(held.record, line);
    if (entry >= 0) begin
      table_records.delete(entry);
      table_lines.delete(entry);
    end
  endfunction

  // A merged write to a line not yet filled finds all 4 entries on other lines
  function automatic bit table_blocks(write_record write);
    if (write.expect_merged != 1 || write.target == null) return 1'b0;
    if (line_written(write.target, write.line) || table_index(write.target, write.line) >= 0) return 1'b0;
    return table_records.size() >= 4;
  endfunction

  // Runs once the table holds every commit and write up to the previous
  // edge. The head of the queue may commit at this edge. A write is decided
  // at its s+3: it waits for nothing when it is at the head and not blocked.
  function automatic void watch_commits();
    bit blocked;
    if (outstanding.size() == 0) return;
    blocked = outstanding[0].accept_edge + 3 <= cycle && table_blocks(outstanding[0]);
    if (blocked) last_block_edge = cycle;
    foreach (outstanding[k]) begin
      write_record write;
      write = outstanding[k];
      if (write.decided || write.accept_edge + 3 != cycle) continue;
      write.decided = 1'b1;
      if (k == 0) write.no_wait = !blocked && !write.early_next;
      for (int j = 0; j < k; j++)
        if (outstanding[j].early_next || outstanding[j].held_back) write.held_back = 1'b1;
    end
  endfunction

  // ==========================================================================
  // Host-write classification
  // ==========================================================================

  // A write for page p is within the contract once p's first data beat has
  // been accepted, at the same edge or later. A write for the next page
  // before that edge waits in P and has no acknowledge bound.
  function automatic void accept_write();
    write_record write;
    int          next_page;
    int          open_sequence;
    write             = new();
    write.id          = writes_accepted++;
    write.page        = hw_page;
    write.line        = hw_line;
    write.data        = hw_data;
    write.be          = hw_be;
    write.accept_edge = cycle;
    write.earliest_ack = cycle + 4;
    write.expect_merged = -1;
    next_page     = page_count % 4;
    open_sequence = (page_count + 3) % 4;

    if (hw_page == next_page) begin
      write.expect_merged = 1;
      write.waiting       = 1'b1;
      write.early_next    = bench_fault != "contract_filter";
      waiting_writes.push_back(write);
    end else if (page_count > 0 && hw_page == open_sequence && open_page != null) begin
      if (open_page.header_edge >= 0) write.expect_merged = 0;
      else if (open_page.last_edge < 0 || open_page.last_edge == cycle) write.expect_merged = 1;
      write.target = open_page;
    end else begin
      write.expect_merged = 0;
    end

    if (write.early_next) writes_early_next++;
    else                  writes_in_contract++;
    outstanding.push_back(write);
    all_writes.push_back(write);
  endfunction

  function automatic void take_ack();
    write_record write;
    if (outstanding.size() == 0) begin
      fail("hw_ack with no write in flight");
      return;
    end
    write = outstanding.pop_front();
    if (trace) $display("cycle %0d: write %0d (page %0d line %0d, accepted %0d) acknowledged, merged %0d, bytes 0 to 7 %016h enables %016h",
                        cycle, write.id, write.page, write.line, write.accept_edge, hw_ack_merged, write.data[63:0], write.be);
    write.ack_edge = cycle;
    foreach (waiting_writes[k]) if (waiting_writes[k] == write) begin
      fail($sformatf("write %0d to page %0d acknowledged before that page opened", write.id, write.page));
      waiting_writes.delete(k);
      break;
    end
    if (write.expect_merged >= 0 && hw_ack_merged !== write.expect_merged[0])
      fail($sformatf("write %0d (page %0d line %0d, accepted at %0d) acknowledged merged=%0d, expected %0d",
                     write.id, write.page, write.line, write.accept_edge, hw_ack_merged, write.expect_merged));
    // Latency by class
    if (cycle < write.earliest_ack) begin
      fail($sformatf("write %0d acknowledged %0d cycles after acceptance", write.id, cycle - write.accept_edge - 1));
    end else if (write.no_wait) begin
      acks_checked_latency++;
      if (cycle != write.accept_edge + 4)
        fail($sformatf("write %0d within the contract accepted at edge %0d acknowledged in the cycle from edge %0d, expected %0d",
                       write.id, write.accept_edge, cycle - 1, write.accept_edge + 3));
    end else if (write.held_back) begin
      writes_held_back++;
    end else if (!write.early_next) begin
      int freed;
      freed = last_block_edge;
      if (bench_fault == "entry_free") freed -= 4;
      acks_bound_checked++;
      if (cycle - 1 - freed > worst_entry_wait) worst_entry_wait = cycle - 1 - freed;
      if (cycle - 1 > freed + 4)
        fail($sformatf("write %0d accepted at edge %0d acknowledged in the cycle from edge %0d, more than 4 cycles after the entry freed at edge %0d",
                       write.id, write.accept_edge, cycle - 1, freed));
    end

    if (hw_ack_merged) begin
      page_record record;
      acks_merged++;
      record = page_by_sequence[write.page];
      if (!is_open(record))
        fail($sformatf("write %0d merged into page %0d, which is not open", write.id, write.page));
      else begin
        record.write_line.push_back(write.line);
        record.write_data.push_back(write.data);
        record.write_be.push_back(write.be);
        record.write_commit.push_back(cycle - 1);
        table_take(record, write.line);
      end
      commit_seen = 1'b1;
    end else begin
      acks_unmerged++;
    end
  endfunction

  // ==========================================================================
  // Reset of the bench mirror
  // ==========================================================================

  function automatic void abort_state();
    page_count       = 0;
    beat_index       = 0;
    open_page        = null;
    expected_pages.delete();
    for (int p = 0; p < 4; p++) page_by_sequence[p] = null;
    pending_enable   = 8'hff;
    pending_tag      = 16'h0000;
    outstanding.delete();
    waiting_writes.delete();
    held_beats.delete();
    table_records.delete();
    table_lines.delete();
    last_block_edge  = -10;
    egress_beats.delete();
    egress_edges.delete();
    egress_stalls.delete();
    prev_egr_stalled = 1'b0;
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================

  always @(posedge clk) begin
    bit in_quiet;
    bit ready_quiet;
    cycle++;

    // Reset edges
    if (!rst_n && !rst_sampled_low) begin
      reset_low  = cycle;
      reset_high = -1;
    end
    if (rst_n && rst_sampled_low) reset_high = cycle;
    rst_sampled_low = !rst_n;
    in_quiet    = cycle >= reset_low + 3 && (reset_high < 0 || cycle <= reset_high + 2);
    ready_quiet = in_quiet;
    if (cycle == reset_low + 3) outputs_valid = 1'b1;

    if (outputs_valid) begin
      if ($isunknown({ing_ready, hw_ready, egr_valid, hw_ack})) fail("ready or valid output unknown");
      if (hw_ack === 1'b1 && $isunknown(hw_ack_merged)) fail("hw_ack_merged unknown with hw_ack");
      if (egr_valid === 1'b1 && $isunknown({egr_last, egr_data})) fail("egress data unknown with egr_valid");
    end

    if (in_quiet) begin
      if (ing_ready) fail($sformatf("ing_ready high in reset (rst_n low at edges %0d to %0d)", reset_low, reset_high - 1));
      if (hw_ready)  fail("hw_ready high in reset");
      if (egr_valid) fail("egr_valid high in reset");
      if (hw_ack)    fail("hw_ack high in reset");
    end

    if (reset_high > 0 && cycle > reset_high) begin
      if (ing_ready && ing_ready_rise < 0) ing_ready_rise = cycle;
      if (hw_ready && hw_ready_rise < 0)   hw_ready_rise  = cycle;
    end

    // Egress hold under back-pressure. Outputs are judged only once the
    // first reset has acted, since a netlist starts from random state.
    if (prev_egr_stalled && outputs_valid) begin
      if (!egr_valid) fail("egr_valid dropped before the transfer");
      else if (egr_data != prev_egr_data || egr_last != prev_egr_last) fail("egress beat changed before the transfer");
    end
    prev_egr_stalled = outputs_valid && egr_valid && !egr_ready;
    prev_egr_data    = egr_data;
    prev_egr_last    = egr_last;

    // A write taken in the last cycle before hw_ready falls after FILL
    if (prev_hw_ready && !hw_ready && prev_accept_edge == cycle - 1 && is_open(open_page) && !in_fill(open_page))
      drain_writes++;
    prev_hw_ready = hw_ready;


    if (hw_ready && waiting_writes.size() > 0) begin
      if (waiting_writes[0].accept_edge < cycle)
        fail($sformatf("hw_ready high while write %0d waits for page %0d", waiting_writes[0].id, waiting_writes[0].page));
    end

    // Ingress
    ing_ready_sampled = ing_ready === 1'b1;
    ingress_fired     = ing_valid && ing_ready;
    if (ingress_fired) begin
      beat_record held;
      held             = new();
      held.cfg         = ing_cfg;
      held.accept_edge = cycle;
      last_activity    = cycle;
      if (ing_cfg) begin
        case (ing_data[7:0])
          8'h00:   pending_enable = ing_data[39:32];
          8'h01:   pending_tag    = ing_data[47:32];
          default: ;
        endcase
      end else begin
        int line;
        if (beat_index == 0) begin
          page_record record;
          record            = new();
          record.page_number   = page_count;
          record.enable     = pending_enable;
          record.tag        = pending_tag;
          record.first_edge = cycle;
          for (int l = 0; l < 64; l++) begin
            record.fill_edge[l]    = -1;
            record.written_edge[l] = -1;
          end
          page_by_sequence[page_count % 4] = record;
          open_page = record;
          expected_pages.push_back(record);
          page_count++;
          if (trace) $display("cycle %0d: page %0d opened, first segment %016h", cycle, record.page_number, ing_data[63:0]);
          foreach (waiting_writes[k]) waiting_writes[k].target = record;
          waiting_writes.delete();
        end
        held.record = open_page;
        held.beat   = beat_index;
        line = beat_index / 2;
        if (beat_index % 2 == 0) open_page.ingress[line][255:0] = ing_data;
        else begin
          open_page.ingress[line][511:256] = ing_data;
          open_page.fill_edge[line] = cycle;
        end
        beat_index++;
        open_page.beats = beat_index;
        if (beat_index == 128) begin
          open_page.last_edge = cycle;
          beat_index = 0;
          fills_done++;
        end
      end
      held_beats.push_back(held);
    end

    // Host-write acceptance. P classifies the write in the next cycle, so it
    // sees page_count as moved by a first beat taken at this edge.
    write_fired = hw_valid && hw_ready;
    if (write_fired) begin
      accept_write();
      last_activity    = cycle;
      prev_accept_edge = cycle;
    end

    // Acknowledges, then the table up to the previous edge
    commit_seen = 1'b0;
    if (hw_ack && outputs_valid) begin
      take_ack();
      last_activity = cycle;
    end
    settle_ingress(cycle - 1, commit_seen);
    watch_commits();

    // Egress
    if (outputs_valid && egr_valid && egress_beats.size() == 0 && expected_pages.size() > 0) begin
      if (expected_pages[0].header_edge < 0) begin
        expected_pages[0].header_edge = cycle;
        if (expected_pages[0].write_line.size() == 0) expect_clean_page(expected_pages[0]);
      end
    end
    if (outputs_valid && egr_valid && !egr_ready) egress_stall_count++;
    if (outputs_valid && egr_valid && egr_ready) begin
      last_activity = cycle;
      egress_beats.push_back(egr_data);
      egress_edges.push_back(cycle);
      egress_stalls.push_back(egress_stall_count);
      if (egr_last) begin
        check_trailer_time();
        if (expected_pages.size() == 0) fail("egress page with no page sent");
        else check_page(expected_pages.pop_front());
        egress_beats.delete();
        egress_edges.delete();
        egress_stalls.delete();
      end else if (egress_beats.size() > 1 + 128 + 6) begin
        fail("egress page longer than 135 beats without egr_last");
        egress_beats.delete();
        egress_edges.delete();
        egress_stalls.delete();
      end
    end

    // State is reset at edge reset_low + 2; what was taken up to here is lost.
    if (cycle == reset_low + 2) abort_state();

    if (cycle >= max_cycles) begin
      fail("watchdog: cycle limit reached");
      part_summary();
      finish_run();
    end
    if (cycle - last_activity > 20000) begin
      fail("watchdog: no transfer for 20000 cycles");
      part_summary();
      finish_run();
    end
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  always @(negedge clk) begin
    if (ingress_fired) begin
      ingress_busy  = 1'b0;
      ing_valid     = 1'b0;
      ingress_fired = 1'b0;
    end
    if (!ingress_busy && ingress_queue.size() > 0) begin
      if (ingress_gap < ingress_queue[0].gap) ingress_gap++;
      else begin
        ingress_item_t item;
        item         = ingress_queue.pop_front();
        ing_valid    = 1'b1;
        ing_cfg      = item.cfg;
        ing_data     = item.data;
        ingress_busy = 1'b1;
        ingress_gap  = 0;
      end
    end

    if (write_fired) begin
      write_busy  = 1'b0;
      hw_valid    = 1'b0;
      write_fired = 1'b0;
    end
    if (!write_busy && write_queue.size() == 0 && write_stream && $urandom_range(99) < write_stream_pct) begin
      if (write_stream_line >= 0)
        write_queue.push_back('{write_stream_page % 4, write_stream_line, write_stream_data, '1});
      else if (write_stream_zero && $urandom_range(1) == 0)
        write_queue.push_back('{write_stream_page % 4, $urandom_range(63), '0, '1});
      else
        write_queue.push_back('{write_stream_page % 4, $urandom_range(63), random_line(), random_be()});
    end
    if (!write_busy && write_queue.size() > 0) begin
      write_item_t item;
      item       = write_queue.pop_front();
      hw_valid   = 1'b1;
      hw_page    = item.page[1:0];
      hw_line    = item.line[5:0];
      hw_data    = item.data;
      hw_be      = item.be;
      write_busy = 1'b1;
    end

    egr_ready = $urandom_range(99) < egress_ready_pct;
    if (in_trailer()) begin
      if (trailer_stalled < trailer_stall) begin
        egr_ready = 1'b0;
        trailer_stalled++;
      end
    end else begin
      trailer_stalled = 0;
    end
  end

  function automatic bit [63:0] random_be();
    case ($urandom_range(3))
      0:       return '1;
      1:       return {$urandom(), $urandom()};
      2:       return 64'hffff_ffff << (8 * $urandom_range(4));
      default: return 64'h1 << $urandom_range(63);
    endcase
  endfunction

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================

  task automatic step(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
  endtask

  function automatic void send_page(const ref page_t page);
    for (int k = 0; k < 128; k++) begin
      ingress_item_t item;
      item.cfg  = 1'b0;
      item.data = (k % 2 == 0) ? page[k/2][255:0] : page[k/2][511:256];
      item.gap  = (ingress_gap_max > 0) ? $urandom_range(ingress_gap_max) : 0;
      ingress_queue.push_back(item);
    end
  endfunction

  function automatic void send_config(int number, int value);
    ingress_item_t item;
    item.cfg          = 1'b1;
    item.data         = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    item.data[7:0]    = number[7:0];
    item.data[63:32]  = value;
    item.gap          = 0;
    ingress_queue.push_back(item);
  endfunction

  function automatic void send_write(int page, int line, line_t data, bit [63:0] be);
    write_queue.push_back('{page, line, data, be});
  endfunction

  function automatic bit idle();
    return ingress_queue.size() == 0 && !ingress_busy && beat_index == 0 && expected_pages.size() == 0
           && outstanding.size() == 0 && write_queue.size() == 0 && !write_busy;
  endfunction

  task automatic wait_idle();
    while (!idle()) step();
  endtask

  task automatic wait_beats(int count);
    int start;
    start = fills_done;
    while (fills_done == start && beat_index < count) step();
  endtask

  task automatic wait_fill();
    int start;
    start = fills_done;
    while (fills_done == start) step();
  endtask

  task automatic wait_header();
    page_record record;
    record = open_page;
    while (record.header_edge < 0) step();
  endtask

  task automatic wait_pages(int count);
    while (pages_checked < count) step();
  endtask

  // Holds rst_n low for the given number of edges while traffic stays on
  // the ports, then offers a page and a host write in the first cycle after
  // the release. A beat or write taken up to edge reset_low + 2 is lost, so
  // after a pulse shorter than three edges the new traffic waits for that
  // edge.
  task automatic pulse_reset(int low_edges, const ref page_t page, input int write_page);
    int released;
    rst_n = 1'b0;
    step(low_edges);
    rst_n = 1'b1;
    while (cycle < reset_low + 2) step();
    ingress_queue.delete();
    write_queue.delete();
    write_stream = 1'b0;
    send_page(page);
    send_write(write_page, 3, random_line(), random_be());
    ingress_busy   = 1'b0;
    write_busy     = 1'b0;
    ing_valid      = 1'b0;
    hw_valid       = 1'b0;
    ing_ready_rise = -1;
    hw_ready_rise  = -1;
    resets_done++;
    step();
    released = reset_high;
    while ((ing_ready_rise < 0 || hw_ready_rise < 0) && cycle < released + 40) step();
    if (ing_ready_rise < 0 || hw_ready_rise < 0) fail("ready did not rise within 40 cycles of reset");
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  page_t page;

  task automatic run_workload();
    for (int p = 0; p < 8; p++) begin
      case (p)
        1:       full_candidate_page(page);
        5:       random_page(page);
        6:       duplicate_page(page);
        default: realistic_page(p % 4, page);
      endcase
      send_page(page);
    end
    wait_idle();
    if (pages_checked != 8) fail("workload pages missing");
    $display("FIGURE page_cycles %0d", worst_page_cycles);
  endtask

  task automatic run_patterns();
    int model_errors;
    model_errors = model_self_test();
    if (model_errors != 0) fail($sformatf("model self-test: %0d failures", model_errors));

    // First page after reset, then few candidates after 64
    zero_page(page);
    send_page(page);
    for (int c = 1; c <= 4; c++) begin
      full_candidate_page(page);
      send_page(page);
      counted_page(c, page);
      send_page(page);
    end
    random_page(page);
    send_page(page);
    duplicate_page(page);
    send_page(page);
    collision_page(page);
    send_page(page);
    for (int s = 0; s < 3; s++) begin
      scheme_page(page);
      send_page(page);
    end
    wait_idle();

    // Reset with stale costs of 64 candidates in the cost store
    full_candidate_page(page);
    send_page(page);
    wait_idle();
    counted_page(2, page);
    pulse_reset(2, page, 0);
    counted_page(1, page);
    send_page(page);
    wait_idle();
    if (pages_checked != 18) fail($sformatf("%0d pages checked, 18 sent", pages_checked));

    send_selection_pages();
    if (pages_checked != 87) fail($sformatf("%0d pages checked, 87 sent", pages_checked));
  endtask

  task automatic run_config();
    bit [7:0] masks [12] = '{8'h00, 8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80, 8'hfe, 8'h5a, 8'hff};
    foreach (masks[m]) begin
      send_config(0, ($urandom() & 32'hffff_ff00) | masks[m]);
      send_config(1, $urandom());
      send_config(2 + $urandom_range(200), $urandom());
      scheme_page(page);
      send_page(page);
    end
    wait_idle();

    // Packets inside FILL apply to the next page
    for (int p = 0; p < 4; p++) begin
      realistic_page(p, page);
      send_page(page);
      wait_beats(40 + 20 * p);
      send_config(1, 16'h1000 + p);
      send_config(0, (p % 2 == 0) ? 8'h0f : 8'hf3);
    end
    wait_idle();

    // Tag changes between pages while the trailer stalls
    // The stall outlasts FILL, SCORE and SELECT of the next page (about 950
    // cycles at 64 candidates), so that page is ready to encode while the
    // trailer still reads its own slot-map bank.
    trailer_stall = 1200;
    for (int p = 0; p < 5; p++) begin
      send_config(1, 16'ha000 + p);
      send_config(0, (p == 2) ? 8'h00 : 8'hff);
      if (p % 2 == 0) random_page(page);
      else scheme_page(page);
      send_page(page);
    end
    wait_idle();
    trailer_stall = 0;
    if (pages_checked != 21) fail($sformatf("%0d pages checked, 21 sent", pages_checked));
  endtask

  task automatic run_backpressure();
    egress_ready_pct = 40;
    ingress_gap_max  = 2;
    for (int p = 0; p < 10; p++) begin
      if (p == 4) egress_ready_pct = 10;
      if (p == 7) egress_ready_pct = 80;
      case (p % 5)
        0:       full_candidate_page(page);
        1:       random_page(page);
        2:       zero_page(page);
        3:       scheme_page(page);
        default: realistic_page(p % 4, page);
      endcase
      send_page(page);
    end
    wait_idle();
    if (pages_checked != 10) fail("back-pressure pages missing");
  endtask

  // Early writes to lines not yet filled
  task automatic run_fill_writes();
    write_record fifth;
    int          first_free;
    egress_ready_pct = 100;

    // One unfilled line, partial enables
    realistic_page(0, page);
    send_page(page);
    wait_beats(1);
    send_write(page_count - 1, 40, random_line(), 64'h00ff_00ff_f0f0_0f0f);
    wait_beats(60);
    send_write(page_count - 1, 40, random_line(), 64'h0000_ffff_0000_ffff);
    wait_idle();

    // Four unfilled lines, one written twice; then a half-filled line
    realistic_page(1, page);
    send_page(page);
    wait_beats(2);
    send_write(page_count - 1, 50, random_line(), '1);
    send_write(page_count - 1, 51, random_line(), 64'hffff_ffff_0000_0000);
    send_write(page_count - 1, 52, random_line(), 64'h0000_0000_ffff_ffff);
    send_write(page_count - 1, 53, random_line(), 64'h8000_0000_0000_0001);
    send_write(page_count - 1, 50, random_line(), 64'h0f0f_0f0f_0f0f_0f0f);
    wait_beats(33);
    send_write(page_count - 1, 16, random_line(), 64'hffff_0000_0000_ffff);
    send_write(page_count - 1, 2, random_line(), '1);
    wait_idle();

    // Five unfilled lines: the fifth waits for the first entry to free
    full_candidate_page(page);
    send_page(page);
    wait_beats(1);
    for (int l = 56; l < 60; l++) send_write(page_count - 1, l, random_line(), random_be());
    send_write(page_count - 1, 62, random_line(), '1);
    send_write(page_count - 1, 0, random_line(), 64'h1);
    wait_idle();
    fifth = null;
    foreach (all_writes[k]) if (all_writes[k].line == 62 && all_writes[k].target == open_page) fifth = all_writes[k];
    first_free = open_page.fill_edge[56];
    if (fifth == null) fail("fifth unfilled-line write not seen");
    else if (fifth.ack_edge < first_free + 2)
      fail($sformatf("fifth unfilled line acknowledged at edge %0d, before line 56 filled (edge %0d)", fifth.ack_edge, first_free));

    // Full and partial writes spread over FILL
    for (int p = 0; p < 3; p++) begin
      scheme_page(page);
      send_page(page);
      for (int w = 0; w < 12; w++) begin
        wait_beats(8 * w + 4);
        send_write(page_count - 1, $urandom_range(63), random_line(), random_be());
      end
      wait_idle();
    end
    if (pages_checked != 6) fail("early-write pages missing");
    if (acks_merged < 40) fail($sformatf("only %0d merged writes", acks_merged));
  endtask

  // Writes in SCORE, SELECT, after the close, to older pages and to the next
  // page before its first beat
  task automatic run_phase_writes();
    int offsets [6] = '{3, 40, 200, 420, 560, 700};
    foreach (offsets[k]) begin
      int page_number;
      full_candidate_page(page);
      send_page(page);
      wait_fill();
      page_number = page_count - 1;
      step(offsets[k]);
      send_write(page_number, $urandom_range(63), random_line(), random_be());
      send_write(page_number + 2, $urandom_range(63), random_line(), random_be());
      send_write(page_number + 3, $urandom_range(63), random_line(), random_be());
      wait_header();
      send_write(page_number, 5, random_line(), '1);
      send_write(page_number + 1, 7, random_line(), random_be());
      send_write(page_number + 1, 8, random_line(), '1);
      step(5);
      counted_page(3, page);
      send_page(page);
      wait_idle();
    end

    // Next page named while the ingress is held between pages
    for (int p = 0; p < 3; p++) begin
      int page_number;
      realistic_page(p, page);
      send_page(page);
      wait_fill();
      page_number = page_count - 1;
      send_write(page_number + 1, 5, random_line(), random_be());
      send_write(page_number, 6, random_line(), random_be());
      step(100);
      realistic_page(p + 1, page);
      send_page(page);
      wait_idle();
    end
    if (pages_checked != 18) fail($sformatf("%0d pages checked, 18 sent", pages_checked));
    if (acks_unmerged < 20) fail("too few unmerged writes");
    if (writes_early_next == 0) fail("no write for the next page before its first beat");
  endtask

  // Writes through SCORE and SELECT: restarts, forced raw lines and writes
  // taken in the last cycle before a SELECT run ends
  task automatic run_restarts();
    for (int p = 0; p < 4; p++) begin
      if (p < 2) full_candidate_page(page);
      else scheme_page(page);
      send_page(page);
      wait_fill();
      write_stream_page = page_count - 1;
      write_stream_pct  = (p % 2 == 0) ? 100 : 30;
      write_stream_zero = 1'b1;
      write_stream      = 1'b1;
      wait_header();
      write_stream      = 1'b0;
      write_stream_zero = 1'b0;
      wait_idle();
    end

    // Single writes over SELECT for one restart
    for (int d = 0; d < 8; d++) begin
      int page_number;
      counted_page(5 + d, page);
      send_page(page);
      wait_fill();
      page_number = page_count - 1;
      step(200 + 25 * d);
      send_write(page_number, 20 + d, random_line(), random_be());
      wait_idle();
    end
    send_hot_line_pages();
    if (restart_pages[2] < 6) fail("fewer than six pages with two restarts");
    if (restart_pages[1] < 1) fail("no page with one restart");
    if (drain_writes < 4) fail($sformatf("%0d writes taken in the last cycle before a drain", drain_writes));
    if (forced_raw_lines == 0) fail("no line was forced raw");
  endtask

  // A write to line 20 of a two-candidate page whose pick order depends on
  // that line, swept across the first scoring read of the line
  task automatic run_dirty_sweep();
    int delays [$];
    int changes;
    for (int d = 1; d <= 48; d++) begin
      page_t changed;
      line_t data;
      int    page_number;
      two_group_page(32, 64'h0102_0304_0506_0700, 64'hf0e0_d0c0_b0a0_9000, page);
      two_group_page(20, 64'h0102_0304_0506_0700, 64'hf0e0_d0c0_b0a0_9000, changed);
      data = changed[20];
      send_page(page);
      wait_fill();
      page_number = page_count - 1;
      step(d - 1);
      send_write(page_number, 20, data, '1);
      wait_idle();
      if (last_page_restarts != 0) fail($sformatf("sweep %0d: %0d restarts", d, last_page_restarts));
      delays.push_back(last_page_header_delay);
    end
    // Writes committed before the first read of line 20 leave the page
    // clean; later ones add a rescore sweep, so the header comes later. The
    // sweep must cross that point once.
    changes = 0;
    for (int k = 1; k < delays.size(); k++) if (delays[k] != delays[k-1]) changes++;
    $display("header delay after the last beat, by write offset: %p", delays);
    if (changes != 1) fail($sformatf("header delay changed %0d times over the sweep, expected once", changes));
  endtask

  // A write to line RACE_LINE swept across the write of beat 2L+1, one
  // offset a page, each page followed by a page without host writes. The
  // offset is the commit edge minus the edge at which beat 2L+1 is written
  // to the page buffer. It is never 0, because the ingress does not write at
  // a commit edge, and -1 is the commit that holds that beat for a cycle.
  localparam int RACE_LINE = 10;

  task automatic run_fill_race();
    int    offsets [int];
    int    held;
    string covered;
    held = 0;
    for (int d = -6; d <= 3; d++) begin
      page_record racing;
      page_t      content;
      line_t      previous;
      bit [63:0]  be;
      int         planned;
      int         offset;

      // Beats run one a cycle from the first, so beat 2L+1 is taken at
      // first_edge + 2L+1, one edge later when the commit comes first.
      random_page(page);
      send_page(page);
      wait_beats(1);
      racing  = open_page;
      planned = racing.first_edge + 2 * RACE_LINE + 1 + d;
      if (cycle > planned - 1) fail($sformatf("fill race %0d: edge %0d passed before the write was offered", d, planned));
      while (cycle < planned - 1) step();
      be     = {$urandom(), $urandom()};
      be[0]  = 1'b1;
      be[1]  = 1'b0;
      be[32] = 1'b1;
      be[33] = 1'b0;
      send_write(racing.page_number, RACE_LINE, random_line(), be);
      wait_fill();
      while (outstanding.size() > 0) step();

      if (racing.write_commit.size() != 1) begin
        fail($sformatf("fill race %0d: %0d merged writes in the page", d, racing.write_commit.size()));
        continue;
      end
      offset = racing.write_commit[0] - racing.written_edge[RACE_LINE];
      if (bench_fault == "race_offset" && offset == -1) continue;
      if (offsets.exists(offset)) offsets[offset]++;
      else                        offsets[offset] = 1;
      if (racing.written_edge[RACE_LINE] > racing.fill_edge[RACE_LINE] + 1) held++;
      final_content(racing, content);
      previous = content[RACE_LINE];

      random_page(page);
      send_page(page);
      wait_beats(1);
      open_page.race_line     = RACE_LINE;
      open_page.race_previous = previous;
      wait_idle();
    end

    covered = "";
    for (int o = -8; o <= 8; o++)
      if (offsets.exists(o)) covered = {covered, $sformatf(" %0d", o)};
      else if (o != 0 && o >= -5 && o <= 5) fail($sformatf("fill race offset %0d not covered", o));
    if (held == 0) fail("no fill race held beat 2L+1");
    $display("fill race covered %0d offsets (%s), beat 2L+1 held by the commit on %0d pages", offsets.num(), covered.substr(1, covered.len() - 1), held);
    if (pages_checked != 20) fail($sformatf("%0d pages checked, 20 sent", pages_checked));
  endtask

  // Beat 3 (line 1, second half) is held while writes to lines 1 to 4
  // commit and take all four early-write entries. The write to line 5 then
  // waits in W until beat 3 is written, and no commit is due at that edge,
  // so the holding register must take beat 4 there. Edges are counted from
  // edge a, which accepts beat 0, and ready[k] is ing_ready in the cycle
  // that starts at edge a+k.
  function automatic string edge_name(int edge_number, int start);
    if (edge_number < 0)     return "no edge";
    if (edge_number < start) return $sformatf("edge a-%0d", start - edge_number);
    return $sformatf("edge a+%0d", edge_number - start);
  endfunction

  task automatic run_held_beat_wait();
    page_record  record;
    write_record writes [$];
    int          start;
    int          beat_edges [6] = '{-1, -1, -1, -1, -1, -1};
    int          ack_from;
    bit          ready [10];
    bit          ready_expected [10] = '{1, 1, 1, 0, 0, 0, 0, 1, 0, 1};
    int          last_ready;

    realistic_page(0, page);
    send_page(page);
    wait_beats(1);
    record = open_page;
    start  = record.first_edge;
    for (int line = 1; line <= 5; line++) send_write(record.page_number, line, random_line(), '1);

    // Port samples up to edge a+10
    beat_edges[0] = start;
    while (cycle < start + 10) begin
      step();
      ready[cycle - start - 1] = ing_ready_sampled;
      if (ingress_fired && beat_index >= 1 && beat_index <= 6) beat_edges[beat_index - 1] = cycle;
    end
    while (outstanding.size() > 0) step();

    foreach (all_writes[w]) if (all_writes[w].target == record) writes.push_back(all_writes[w]);
    if (writes.size() != 5) begin
      fail($sformatf("held beat: %0d writes to page %0d, 5 sent", writes.size(), record.page_number));
      return;
    end

    // Sequence as set up
    for (int b = 1; b <= 3; b++)
      if (beat_edges[b] != start + b)
        fail($sformatf("held beat: beat %0d accepted at %s, expected a+%0d", b, edge_name(beat_edges[b], start), b));
    foreach (writes[w])
      if (writes[w].accept_edge != start + w + 1)
        fail($sformatf("held beat: write to line %0d accepted at %s, expected a+%0d",
                       writes[w].line, edge_name(writes[w].accept_edge, start), w + 1));

    // Ready and beat 4. The cycles after a+7 are judged only when beat 4
    // came at a+8, since an earlier fault moves them.
    last_ready = (beat_edges[4] == start + 8) ? 9 : 7;
    for (int k = 0; k <= last_ready; k++)
      if (ready[k] != ready_expected[k])
        fail($sformatf("held beat: ing_ready %0d in the cycle from edge a+%0d, expected %0d", ready[k], k, ready_expected[k]));
    if (beat_edges[4] != start + 8)
      fail($sformatf("held beat: beat 4 accepted at %s, expected a+8", edge_name(beat_edges[4], start)));

    // Writes to lines 1 to 4 without delay, line 5 one cycle after the entry
    // of line 1 frees at a+8
    foreach (writes[w]) begin
      int expected;
      expected = (w < 4) ? w + 4 : 9;
      ack_from = (writes[w].ack_edge < 0) ? -1 : writes[w].ack_edge - 1;
      if (ack_from != start + expected)
        fail($sformatf("held beat: write to line %0d acknowledged in the cycle from %s, expected a+%0d",
                       writes[w].line, edge_name(ack_from, start), expected));
    end

    // A second page without writes, so both slot-map banks are used
    realistic_page(1, page);
    send_page(page);
    wait_idle();
    if (pages_checked != 2) fail($sformatf("%0d pages checked, 2 sent", pages_checked));
    if (pages_exact != 2) fail($sformatf("%0d of 2 pages matched against the model", pages_exact));
  endtask

  // Lines 0 to 59 in four groups near bases A1 to A4, lines 60 to 63 near
  // B, every first segment in its own bucket. Host writes move about 40 of
  // the first 60 lines near B after their scoring reads, so the picks must
  // follow the rescored costs. Offsets are edges after the last FILL beat.
  task automatic run_rescore_picks();
    for (int p = 0; p < 4; p++) begin
      word_t     bases [5];
      word_t     candidates [64];
      int        ingress_picks [4];
      int        final_picks [4];
      int        ingress_set [$];
      int        final_set [$];
      int        count;
      int        order [$];
      int        written [$];
      page_t     content;
      page_record record;

      for (int b = 0; b < 5; b++) begin
        bases[b] = random_word();
        for (int k = 1; k < 8; k++) if (bases[b][8*k +: 8] == 8'h00) bases[b][8*k +: 8] = 8'(17 * k + b);
      end
      for (int l = 0; l < LINES; l++) begin
        word_t base;
        word_t segment;
        base          = bases[(l < 60) ? l / 15 : 4];
        segment       = base;
        segment[6:0]  = '0;
        segment[6:0]  = bucket_of(segment) ^ 7'(2 * l + 1);
        page[l][63:0] = segment;
        for (int i = 1; i < 8; i++) page[l][64*i +: 64] = {base[63:8], 8'($urandom())};
      end

      for (int l = 0; l < 60; l++) order.push_back(l);
      order.shuffle();
      for (int k = 0; k < 38 + p; k++) written.push_back(order[k]);
      written.sort();

      // Pick sets on the ingress and on the final content must differ
      content = page;
      foreach (written[k])
        for (int i = 0; i < 8; i++) content[written[k]][64*i +: 64] = {bases[4][63:8], 8'($urandom())};
      count = find_candidates(page, candidates);
      void'(select_bases(page, candidates, count, 8'hff, ingress_picks));
      void'(select_bases(content, candidates, count, 8'hff, final_picks));
      $display("rescore page %0d: %0d lines written, picks on the ingress %0d %0d %0d %0d, on the final content %0d %0d %0d %0d",
               p, written.size(), ingress_picks[0], ingress_picks[1], ingress_picks[2], ingress_picks[3],
               final_picks[0], final_picks[1], final_picks[2], final_picks[3]);
      foreach (ingress_picks[r]) ingress_set.push_back(ingress_picks[r]);
      foreach (final_picks[r]) final_set.push_back(final_picks[r]);
      ingress_set.sort();
      final_set.sort();
      if (bench_fault == "pick_set") final_set = ingress_set;
      if (ingress_set == final_set) fail($sformatf("rescore page %0d: the writes do not change the pick set", p));

      send_page(page);
      wait_fill();
      record                   = open_page;
      record.expected_restarts = 1;
      record.check_picks       = 1'b1;
      // Early in SELECT, late in SELECT, half at the end of SCORE and half
      // in SELECT, and spread over SCORE, the rescore sweep and SELECT
      foreach (written[k]) begin
        int offset;
        case (p)
          0:       offset = 560 + k;
          1:       offset = 750 + k;
          2:       offset = (k < 20) ? 520 + k : 700 + k;
          default: offset = 500 + 6 * k;
        endcase
        while (cycle < record.last_edge + offset - 1) step();
        send_write(record.page_number, written[k], content[written[k]], '1);
      end
      wait_idle();
      if (last_page_restarts != 1) fail($sformatf("rescore page %0d: %0d restarts", p, last_page_restarts));
    end
    if (pages_checked != 4) fail($sformatf("%0d pages checked, 4 sent", pages_checked));
  endtask

  task automatic run_reset();
    int page_number;

    // FILL, with a write in flight
    full_candidate_page(page);
    send_page(page);
    wait_beats(50);
    send_write(page_count - 1, 2, random_line(), '1);
    step();
    counted_page(3, page);
    pulse_reset(3, page, 0);
    wait_idle();

    // SCORE, SELECT
    for (int k = 0; k < 2; k++) begin
      full_candidate_page(page);
      send_page(page);
      wait_fill();
      step(k == 0 ? 40 : 650);
      zero_page(page);
      pulse_reset(k == 0 ? 3 : 1, page, 3);
      wait_idle();
    end

    // Drain after a SELECT run
    full_candidate_page(page);
    send_page(page);
    wait_fill();
    write_stream_page = page_count - 1;
    write_stream_pct  = 100;
    write_stream      = 1'b1;
    while (hw_ready) step();
    step();
    realistic_page(2, page);
    pulse_reset(3, page, 0);
    wait_idle();

    // Egress data, then trailer under a stall
    for (int k = 0; k < 2; k++) begin
      trailer_stall = (k == 1) ? 400 : 0;
      scheme_page(page);
      send_page(page);
      wait_fill();
      wait_header();
      step(k == 0 ? 10 : 60);
      random_page(page);
      pulse_reset(k == 0 ? 4 : 1, page, 0);
      trailer_stall = 0;
      wait_idle();
    end

    // Write waiting for the next page
    realistic_page(0, page);
    send_page(page);
    wait_fill();
    send_write(page_count, 9, random_line(), '1);
    step(30);
    duplicate_page(page);
    pulse_reset(3, page, 1);
    step(20);
    counted_page(2, page);
    send_page(page);
    wait_idle();

    // Idle
    step(20);
    collision_page(page);
    pulse_reset(5, page, 0);
    wait_idle();
    if (resets_done != 8) fail("resets missing");
    if (writes_early_next == 0) fail("no write for the next page before its first beat");
    if (pages_checked != 9) fail($sformatf("%0d pages checked after resets, 9 expected", pages_checked));
  endtask

  task automatic run_random();
    int extra;
    egress_ready_pct = 70;
    ingress_gap_max  = 1;
    for (int p = 0; p < 16; p++) begin
      int page_number;
      case ($urandom_range(6))
        0:       full_candidate_page(page);
        1:       random_page(page);
        2:       duplicate_page(page);
        3:       collision_page(page);
        4:       scheme_page(page);
        5:       counted_page(1 + $urandom_range(7), page);
        default: realistic_page($urandom_range(3), page);
      endcase
      if ($urandom_range(2) == 0) send_config(0, $urandom());
      if ($urandom_range(1) == 0) send_config(1, $urandom());
      send_page(page);
      page_number = page_count;
      for (int w = 0; w < 8; w++) begin
        step($urandom_range(150));
        send_write(page_number + $urandom_range(3) - 1, $urandom_range(63), random_line(), random_be());
      end
    end

    // A write may still name a page that was never sent
    extra = 0;
    while (!idle()) begin
      if (waiting_writes.size() > 0 && ingress_queue.size() == 0 && !ingress_busy && beat_index == 0) begin
        zero_page(page);
        send_page(page);
        extra++;
      end
      step();
    end
    if (pages_checked != 16 + extra) fail("random pages missing");
    if (writes_early_next == 0) fail("no write for the next page before its first beat");
  endtask

  // Directed selection pages, each with one merged write during FILL. The
  // written line steps through all 64 lines, and the page must then finish
  // with no restart.
  int fill_write_count = 0;

  task automatic send_page_with_fill_write(int group);
    line_t data;
    int    line;
    line = (29 * fill_write_count + 63) % 64;
    fill_write_count++;
    data = page[line];
    data[64 +: 8] = data[64 +: 8] ^ 8'h5a;
    while (ingress_queue.size() > 0 || ingress_busy) step();
    send_page(page);
    wait_beats(4);
    open_page.delay_group = group;
    send_write(page_count - 1, line, data, (fill_write_count % 2 == 0) ? '1 : random_be());
  endtask

  // Pages of one candidate count with no dirty line take no rescore sweep,
  // so their headers follow the last data beat after the same delay.
  function automatic void check_group_delays();
    foreach (group_delays[g])
      foreach (group_delays[g][k])
        if (group_delays[g][k] != group_delays[g][0]) begin
          fail($sformatf("page group %0d: header delays differ: %p", g, group_delays[g]));
          break;
        end
  endfunction

  task automatic send_selection_pages();
    int heavy [$];
    int weight [$];
    int ties [4][6] = '{'{55, 23, 39, 7, 60, 0}, '{53, 49, 57, 61, 12, 44}, '{54, 38, 22, 6, 1, 33},
                        '{63, 62, 58, 50, 51, 20}};
    int tie_weight [4][6] = '{'{9, 9, 8, 8, 7, 6}, '{9, 9, 9, 9, 4, 4}, '{10, 10, 10, 10, 5, 5},
                              '{8, 8, 8, 8, 7, 3}};

    // Buckets in threes: a bucket that fails to mark takes more candidates
    for (int k = 0; k < 43; k++) begin
      bucket_page(3 * k, page);
      send_page_with_fill_write(3);
    end

    // Every candidate is picked in some round after the first, each round
    // winner leads its argmin groups, with two lighter decoys
    for (int k = 0; k < 22; k++) begin
      heavy.delete();
      weight.delete();
      heavy.push_back((3 * k + 32) % 64);
      for (int j = 0; j < 3; j++) heavy.push_back((3 * k + (j + k) % 3) % 64);
      weight = '{10, 9, 8, 7};
      for (int d = 0; d < 2; d++) begin
        int decoy;
        bit used;
        decoy = (3 * k + ((d == 0) ? 7 : 45)) % 64;
        used  = 1'b0;
        foreach (heavy[h]) if (heavy[h] == decoy) used = 1'b1;
        if (!used) begin
          heavy.push_back(decoy);
          weight.push_back(6 - d);
        end
      end
      ranked_page(heavy, weight, page);
      send_page_with_fill_write(64);
    end

    // Equal weights across argmin groups go to the lower index
    for (int t = 0; t < 4; t++) begin
      heavy.delete();
      weight.delete();
      for (int h = 0; h < 6; h++) begin
        heavy.push_back(ties[t][h]);
        weight.push_back(tie_weight[t][h]);
      end
      ranked_page(heavy, weight, page);
      send_page_with_fill_write(64);
    end
    wait_idle();
    check_group_delays();
  endtask

  // One line written with the same data from FILL to the close: two
  // restarts and exactly that line forced raw. Every commit holds an ingress
  // beat for a cycle, so the stream is kept light enough for FILL to finish.
  task automatic send_hot_line_pages();
    int hot [4] = '{1, 12, 45, 58};
    foreach (hot[h]) begin
      if (h % 2 == 0) scheme_page(page);
      else            realistic_page(1 + h / 2, page);
      send_page(page);
      wait_beats(4);
      open_page.hot_line = hot[h];
      write_stream_page  = page_count - 1;
      write_stream_line  = hot[h];
      write_stream_data  = page[(hot[h] + 9) % 64];
      write_stream_pct   = 30;
      write_stream       = 1'b1;
      wait_header();
      write_stream       = 1'b0;
      write_stream_line  = -1;
      wait_idle();
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // Checks bound into the RTL wait on run_done to print their summaries and
  // failures, which must come ahead of the verdict. It is raised once, after
  // the last part.
  event run_done;

  string run_tests = "workload";

  function automatic void split_list(string text, ref string items [$]);
    int start;
    items.delete();
    start = 0;
    for (int k = 0; k <= text.len(); k++)
      if (k == text.len() || text[k] == ",") begin
        items.push_back(text.substr(start, k - 1));
        start = k + 1;
      end
  endfunction

  function automatic void part_summary();
    if (pages_checked == 0) fail("no page checked");
    $display("pages %0d (exact %0d), restarts 0/1/2: %0d/%0d/%0d, forced raw lines %0d, writes %0d (within the contract %0d, early for the next page %0d, merged %0d, unmerged %0d, latency checked %0d, entry waits %0d at most %0d cycles after the free, held back %0d), drain writes %0d, worst page %0d cycles, worst trailer %0d cycles (%0d timed)",
             pages_checked, pages_exact, restart_pages[0], restart_pages[1], restart_pages[2], forced_raw_lines,
             writes_accepted, writes_in_contract, writes_early_next, acks_merged, acks_unmerged, acks_checked_latency,
             acks_bound_checked, worst_entry_wait, writes_held_back, drain_writes, worst_page_cycles, trailer_cycles,
             trailers_timed);
  endfunction

  task automatic finish_run();
    -> run_done;
    #0;
    if (run_errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d failures", run_errors);
      $fatal(1, "test %s failed", run_tests);
    end
    $finish;
  endtask

  // Every variable back to its declared value, as at time 0
  function automatic void clear_bench();
    errors                 = 0;
    cycle                  = 0;

    rst_sampled_low        = 1'b1;
    reset_low              = 1;
    reset_high             = -1;
    resets_done            = 0;
    outputs_valid          = 1'b0;

    page_count             = 0;
    beat_index             = 0;
    fills_done             = 0;
    open_page              = null;
    expected_pages.delete();
    for (int p = 0; p < 4; p++) page_by_sequence[p] = null;
    pending_enable         = 8'hff;
    pending_tag            = 16'h0000;

    outstanding.delete();
    waiting_writes.delete();
    all_writes.delete();
    writes_accepted        = 0;
    acks_merged            = 0;
    acks_unmerged          = 0;
    acks_checked_latency   = 0;
    acks_bound_checked     = 0;
    writes_in_contract     = 0;
    writes_early_next      = 0;
    writes_held_back       = 0;
    worst_entry_wait       = 0;
    last_ack_id            = -1;
    drain_writes           = 0;
    prev_hw_ready          = 1'b0;
    prev_accept_edge       = -10;

    held_beats.delete();
    table_records.delete();
    table_lines.delete();
    last_block_edge        = -10;
    commit_seen            = 1'b0;

    egress_beats.delete();
    prev_egr_stalled       = 1'b0;
    prev_egr_data          = '0;
    prev_egr_last          = 1'b0;
    pages_checked          = 0;
    egress_edges.delete();
    egress_stalls.delete();
    egress_stall_count     = 0;
    trailer_cycles         = 0;
    trailers_timed         = 0;
    pages_exact            = 0;
    restart_pages          = '{0, 0, 0};
    forced_raw_lines       = 0;
    worst_page_cycles      = 0;
    last_page_restarts     = 0;
    last_page_header_delay = 0;
    group_delays.delete();
    last_activity          = 0;
    ing_ready_rise         = -1;
    hw_ready_rise          = -1;
    ing_ready_sampled      = 1'b0;

    ingress_queue.delete();
    write_queue.delete();
    ingress_fired          = 1'b0;
    write_fired            = 1'b0;
    ingress_busy           = 1'b0;
    write_busy             = 1'b0;
    ingress_gap            = 0;
    ingress_gap_max        = 0;
    egress_ready_pct       = 100;
    trailer_stall          = 0;
    trailer_stalled        = 0;
    write_stream           = 1'b0;
    write_stream_page      = 0;
    write_stream_pct       = 100;
    write_stream_zero      = 1'b0;
    write_stream_line      = -1;
    write_stream_data      = '0;
    fill_write_count       = 0;
    page                   = '{default: '0};

    ing_valid              = 1'b0;
    ing_data               = '0;
    ing_cfg                = 1'b0;
    hw_valid               = 1'b0;
    hw_page                = '0;
    hw_line                = '0;
    hw_data                = '0;
    hw_be                  = '0;
    egr_ready              = 1'b0;
    scan_en                = 1'b0;
    scan_in                = '0;
  endfunction

  initial begin
    string tests [$];
    string seeds [$];
    string seed_text;

    seed_text = "1";
    void'($value$plusargs("test=%s", run_tests));
    void'($value$plusargs("seed=%s", seed_text));
    trace = $test$plusargs("trace");
    void'($value$plusargs("fault=%s", bench_fault));
    split_list(run_tests, tests);
    split_list(seed_text, seeds);
    if (seeds.size() != tests.size()) begin
      fail($sformatf("%0d tests and %0d seeds in the plusargs", tests.size(), seeds.size()));
      finish_run();
    end

    foreach (tests[k]) begin
      // Parts after the first start just after a falling edge, as the run
      // does at time 0, so the drivers draw from $urandom in the same order
      // and a part repeats its run alone.
      if (k > 0) begin
        @(negedge clk);
        #(period_ns / 4.0);
        clear_bench();
      end
      test_name = tests[k];
      seed      = seeds[k].atoi();
      void'($urandom(seed));
      if (tests.size() == 1) $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
      else $display("test %s seed %0d period %0.3f ns, part %0d of %0d", test_name, seed, period_ns, k + 1, tests.size());

      rst_n = 1'b0;
      step(4);
      rst_n = 1'b1;
      step(3);

      case (test_name)
        "workload":       run_workload();
        "patterns":       run_patterns();
        "config":         run_config();
        "backpressure":   run_backpressure();
        "fill_writes":    run_fill_writes();
        "phase_writes":   run_phase_writes();
        "restarts":       run_restarts();
        "dirty_sweep":    run_dirty_sweep();
        "fill_race":      run_fill_race();
        "rescore_picks":  run_rescore_picks();
        "held_beat_wait": run_held_beat_wait();
        "reset":          run_reset();
        "random":         run_random();
        default:          fail($sformatf("unknown test %s", test_name));
      endcase
      step(10);
      if (outstanding.size() != 0) fail("writes left without an acknowledge");
      part_summary();
    end
    finish_run();
  end

endmodule

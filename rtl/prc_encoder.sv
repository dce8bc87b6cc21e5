// ============================================================================
// prc_encoder.sv               Slot choice, slot assembly and beat packing
// ============================================================================

module prc_encoder (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [2:0]   pick_count,
  input  logic [63:0]  force_raw,
  output logic         read,
  output logic [5:0]   read_line,
  input  logic [511:0] line,
  input  logic [11:0]  lane_size,
  input  logic [11:0]  lane_scheme,
  input  logic [351:0] lane_match,
  output logic         data_valid,
  output logic [255:0] data,
  output logic         data_last,
  input  logic         data_ready,
  output logic         slot_write,
  output logic [5:0]   slot_line,
  output logic [20:0]  slot_entry,
  output logic         reads_done,
  output logic         done,
  output logic [15:0]  data_length,
  output logic [6:0]   raw_lines
);

  // --------------------------------------------------------------------------
  // Line reads
  // --------------------------------------------------------------------------

  // A line is read only when one of the three line buffers is sure to be free
  // when it lands, because the page-buffer pipeline cannot stall. A buffer
  // packed at this edge counts as free.
  logic       read_q;
  logic [5:0] read_line_q;
  logic [6:0] next_line;
  logic [1:0] outstanding;
  logic       issue;
  logic       pack_line;

  assign read      = read_q;
  assign read_line = read_line_q;
  assign issue     = !next_line[6] && ((outstanding != 2'd3) || pack_line);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_line  <= 7'd64;
      read_q     <= 1'b0;
      reads_done <= 1'b0;
    end else begin
      read_q     <= issue;
      reads_done <= issue && (next_line == 7'd63);
      if (start) begin
        next_line <= 7'd0;
      end else if (issue) begin
        next_line <= next_line + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_line_q <= next_line[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 2'd0;
    end else if (issue && !pack_line) begin
      outstanding <= outstanding + 2'd1;
    end else if (!issue && pack_line) begin
      outstanding <= outstanding - 2'd1;
    end
  end

  // Read request, macro, line register, lane-side register: the line is on
  // the line input three cycles after the request, the lane results four.
  logic flight1;
  logic flight2;
  logic landing;
  logic choosing;

  always_ff @(posedge clk) begin
    if (rst) begin
      flight1  <= 1'b0;
      flight2  <= 1'b0;
      landing  <= 1'b0;
      choosing <= 1'b0;
    end else begin
      flight1  <= read_q;
      flight2  <= flight1;
      landing  <= flight2;
      choosing <= landing;
    end
  end

  // --------------------------------------------------------------------------
  // Slot choice
  // --------------------------------------------------------------------------

  // Smallest size code over the four bases, ties to the lower base
  logic [2:0]  size_of [4];
  logic [3:0]  winner;
  logic [2:0]  won_scheme;
  logic [2:0]  won_size;
  logic [87:0] won_match;
  logic [1:0]  won_base;
  logic [5:0]  choose_line;
  logic        forced;
  logic [2:0]  choice_scheme;
  logic [2:0]  choice_size;
  logic [1:0]  choice_base;
  logic [31:0] choice_mask;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      size_of[r] = lane_size[3*r +: 3];
    end
  end

  assign winner[0] = (size_of[0] <= size_of[1]) && (size_of[0] <= size_of[2]) && (size_of[0] <= size_of[3]);
  assign winner[1] = (size_of[1] <  size_of[0]) && (size_of[1] <= size_of[2]) && (size_of[1] <= size_of[3]);
  assign winner[2] = (size_of[2] <  size_of[0]) && (size_of[2] <  size_of[1]) && (size_of[2] <= size_of[3]);
  assign winner[3] = (size_of[3] <  size_of[0]) && (size_of[3] <  size_of[1]) && (size_of[3] <  size_of[2]);

  always_comb begin
    won_scheme = 3'd0;
    won_size   = 3'd0;
    won_match  = 88'd0;
    for (int r = 0; r < 4; r++) begin
      won_scheme = won_scheme | ({3{winner[r]}} & lane_scheme[3*r +: 3]);
      won_size   = won_size   | ({3{winner[r]}} & size_of[r]);
      won_match  = won_match  | ({88{winner[r]}} & lane_match[88*r +: 88]);
    end
  end

  assign won_base = {winner[3] || winner[2], winner[3] || winner[1]};
  assign forced   = force_raw[choose_line];

  always_comb begin
    choice_scheme = won_scheme;
    choice_size   = won_size;
    choice_base   = won_base;
    case (won_scheme)
      3'd2:    choice_mask = {24'd0, won_match[7:0]};
      3'd3:    choice_mask = {24'd0, won_match[15:8]};
      3'd4:    choice_mask = {24'd0, won_match[23:16]};
      3'd5:    choice_mask = {16'd0, won_match[39:24]};
      3'd6:    choice_mask = {16'd0, won_match[55:40]};
      3'd7:    choice_mask = won_match[87:56];
      default: choice_mask = 32'd0;
    endcase
    if (forced) begin
      choice_scheme = 3'd0;
      choice_size   = 3'd7;
      choice_base   = 2'd0;
      choice_mask   = 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      choose_line <= 6'd0;
    end else if (choosing) begin
      choose_line <= choose_line + 6'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Line buffers
  // --------------------------------------------------------------------------

  // Three buffers used in turn. A line lands with the line input, its choice
  // follows a cycle later, and it leaves when it is packed.
  logic [2:0]   land_select;
  logic [2:0]   choose_select;
  logic [2:0]   pack_select;
  logic [2:0]   buffer_ready;
  logic [511:0] offered_line [3];
  logic [2:0]   offered_scheme [3];
  logic [2:0]   offered_size [3];
  logic [1:0]   offered_base [3];
  logic [31:0]  offered_mask [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      land_select   <= 3'b001;
      choose_select <= 3'b001;
      pack_select   <= 3'b001;
    end else begin
      if (landing) begin
        land_select <= {land_select[1:0], land_select[2]};
      end
      if (choosing) begin
        choose_select <= {choose_select[1:0], choose_select[2]};
      end
      if (pack_line) begin
        pack_select <= {pack_select[1:0], pack_select[2]};
      end
    end
  end

  // Each buffer offers its contents to the pack stage only when selected
  for (genvar b = 0; b < 3; b++) begin : g_buffer
    logic         line_clk;
    logic         choice_clk;
    logic [511:0] line_data;
    logic [2:0]   scheme;
    logic [2:0]   size;
    logic [1:0]   base;
    logic [31:0]  mask;

    prc_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (landing && land_select[b]),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    prc_clock_gate u_choice_gate (
      .clk         (clk),
      .enable      (choosing && choose_select[b]),
      .test_enable (scan_en),
      .gated_clk   (choice_clk)
    );

    always_ff @(posedge line_clk) begin
      line_data <= line;
    end

    always_ff @(posedge choice_clk) begin
      scheme <= choice_scheme;
      size   <= choice_size;
      base   <= choice_base;
      mask   <= choice_mask;
    end

    assign offered_line[b]   = {512{pack_select[b]}} & line_data;
    assign offered_scheme[b] = {3{pack_select[b]}} & scheme;
    assign offered_size[b]   = {3{pack_select[b]}} & size;
    assign offered_base[b]   = {2{pack_select[b]}} & base;
    assign offered_mask[b]   = {32{pack_select[b]}} & mask;

    always_ff @(posedge clk) begin
      if (rst) begin
        buffer_ready[b] <= 1'b0;
      end else if (choosing && choose_select[b]) begin
        buffer_ready[b] <= 1'b1;
      end else if (pack_line && pack_select[b]) begin
        buffer_ready[b] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot assembly
  // --------------------------------------------------------------------------

  logic [511:0] source;
  logic [2:0]   source_scheme;
  logic [2:0]   source_size;
  logic [1:0]   source_base;
  logic [31:0]  source_mask;

  assign source        = offered_line[0]   | offered_line[1]   | offered_line[2];
  assign source_scheme = offered_scheme[0] | offered_scheme[1] | offered_scheme[2];
  assign source_size   = offered_size[0]   | offered_size[1]   | offered_size[2];
  assign source_base   = offered_base[0]   | offered_base[1]   | offered_base[2];
  assign source_mask   = offered_mask[0]   | offered_mask[1]   | offered_mask[2];

  // Low bytes of every segment, in segment order
  logic [63:0]  deltas_s8d1;
  logic [127:0] deltas_s8d2;
  logic [255:0] deltas_s8d4;
  logic [127:0] deltas_s4d1;
  logic [255:0] deltas_s4d2;
  logic [255:0] deltas_s2d1;

  for (genvar i = 0; i < 8; i++) begin : g_s8
    assign deltas_s8d1[8*i +: 8]   = source[64*i +: 8];
    assign deltas_s8d2[16*i +: 16] = source[64*i +: 16];
    assign deltas_s8d4[32*i +: 32] = source[64*i +: 32];
  end

  for (genvar i = 0; i < 16; i++) begin : g_s4
    assign deltas_s4d1[8*i +: 8]   = source[32*i +: 8];
    assign deltas_s4d2[16*i +: 16] = source[32*i +: 16];
  end

  for (genvar i = 0; i < 32; i++) begin : g_s2
    assign deltas_s2d1[8*i +: 8] = source[16*i +: 8];
  end

  // The mask bytes beyond the scheme's own are zero, so the mask is OR-ed in
  // for every scheme.
  logic [511:0] slot;

  assign slot = {480'd0, source_mask}
              | ({512{source_scheme == 3'd0}} & source)
              | ({512{source_scheme == 3'd2}} & {440'd0, deltas_s8d1, 8'd0})
              | ({512{source_scheme == 3'd3}} & {376'd0, deltas_s8d2, 8'd0})
              | ({512{source_scheme == 3'd4}} & {248'd0, deltas_s8d4, 8'd0})
              | ({512{source_scheme == 3'd5}} & {368'd0, deltas_s4d1, 16'd0})
              | ({512{source_scheme == 3'd6}} & {240'd0, deltas_s4d2, 16'd0})
              | ({512{source_scheme == 3'd7}} & {224'd0, deltas_s2d1, 32'd0});

  // --------------------------------------------------------------------------
  // Word shifter
  // --------------------------------------------------------------------------

  // The slot's 8-byte words go behind the fill words of the partial beat:
  // shift by one word, then by two.
  logic [1:0]  fill;
  logic [63:0] partial [3];
  logic [63:0] shift1 [9];
  logic [63:0] window [11];
  logic [3:0]  words;
  logic [3:0]  total;
  logic [1:0]  full_beats;
  logic [1:0]  rest;

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      if (fill[0]) begin
        shift1[k] = (k >= 1) ? slot[64*(k - 1) +: 64] : 64'd0;
      end else begin
        shift1[k] = (k <= 7) ? slot[64*k +: 64] : 64'd0;
      end
    end
    for (int k = 0; k < 11; k++) begin
      if (fill[1]) begin
        window[k] = (k >= 2) ? shift1[k - 2] : 64'd0;
      end else begin
        window[k] = (k <= 8) ? shift1[k] : 64'd0;
      end
      // Only the words below fill are live: after a reset the partial
      // register still holds the aborted page's words.
      if (k < 3 && k < fill) begin
        window[k] = window[k] | partial[k];
      end
    end
  end

  assign words      = {1'b0, source_size} + 4'd1;
  assign total      = {2'b00, fill} + words;
  assign full_beats = total[3:2];
  assign rest       = total[1:0];

  // --------------------------------------------------------------------------
  // Beat registers
  // --------------------------------------------------------------------------

  // beat0 is the data output. A line is packed when beat1 is empty and beat0
  // is empty or leaving, so one slot of up to 8 words always fits.
  logic [6:0]   pack_count;
  logic         last_line;
  logic         room;
  logic         flush;
  logic         advance;
  logic [255:0] beat0;
  logic         beat0_valid;
  logic         beat0_last;
  logic [255:0] beat1;
  logic         beat1_valid;
  logic         beat1_last;
  logic         beat0_clk;
  logic         beat1_clk;
  logic         partial_clk;

  assign room      = !beat1_valid && (!beat0_valid || data_ready);
  assign pack_line = room && ((buffer_ready & pack_select) != 3'b000);
  assign flush     = room && pack_count[6] && (fill != 2'd0);
  assign advance   = beat0_valid && data_ready;
  assign last_line = (pack_count[5:0] == 6'd63);

  assign data_valid = beat0_valid;
  assign data       = beat0;
  assign data_last  = beat0_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_count <= 7'd64;
    end else if (start) begin
      pack_count <= 7'd0;
    end else if (pack_line) begin
      pack_count <= pack_count + 7'd1;
    end
  end

  prc_clock_gate u_beat0_gate (
    .clk         (clk),
    .enable      (pack_line || flush || advance),
    .test_enable (scan_en),
    .gated_clk   (beat0_clk)
  );

  prc_clock_gate u_beat1_gate (
    .clk         (clk),
    .enable      (pack_line),
    .test_enable (scan_en),
    .gated_clk   (beat1_clk)
  );

  prc_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (pack_line || flush),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge beat0_clk) begin
    if (pack_line) begin
      beat0 <= {window[3], window[2], window[1], window[0]};
    end else if (flush) begin
      beat0 <= {64'd0, partial[2], partial[1], partial[0]};
    end else begin
      beat0 <= beat1;
    end
  end

  always_ff @(posedge beat1_clk) begin
    beat1 <= {window[7], window[6], window[5], window[4]};
  end

  // Words of the partial beat at and above fill are kept zero
  always_ff @(posedge partial_clk) begin
    for (int k = 0; k < 3; k++) begin
      if (flush) begin
        partial[k] <= 64'd0;
      end else if (full_beats == 2'd0) begin
        partial[k] <= window[k];
      end else if (full_beats == 2'd1) begin
        partial[k] <= window[k + 4];
      end else begin
        partial[k] <= window[k + 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill        <= 2'd0;
      beat0_valid <= 1'b0;
      beat0_last  <= 1'b0;
      beat1_valid <= 1'b0;
      beat1_last  <= 1'b0;
    end else if (pack_line) begin
      fill        <= rest;
      beat0_valid <= (full_beats != 2'd0);
      beat0_last  <= last_line && (rest == 2'd0) && (full_beats == 2'd1);
      beat1_valid <= (full_beats == 2'd2);
      beat1_last  <= last_line && (rest == 2'd0) && (full_beats == 2'd2);
    end else if (flush) begin
      fill        <= 2'd0;
      beat0_valid <= 1'b1;
      beat0_last  <= 1'b1;
    end else if (advance) begin
      beat0_valid <= beat1_valid;
      beat0_last  <= beat1_last;
      beat1_valid <= 1'b0;
      beat1_last  <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Slot map and page totals
  // --------------------------------------------------------------------------

  logic [9:0] written_words;
  logic [6:0] raw_count;

  assign data_length = {3'd0, written_words, 3'd0};
  assign raw_lines   = raw_count;

  always_ff @(posedge clk) begin
    if (start) begin
      written_words <= 10'd0;
      raw_count     <= 7'd0;
    end else if (pack_line) begin
      written_words <= written_words + {6'd0, words};
      raw_count     <= raw_count + {6'd0, (source_scheme == 3'd0)};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_write <= 1'b0;
      done       <= 1'b0;
    end else begin
      slot_write <= pack_line;
      done       <= pack_line && last_line;
    end
  end

  // Entry: byte offset, size code, scheme code, base index
  always_ff @(posedge clk) begin
    if (pack_line) begin
      slot_line  <= pack_count[5:0];
      slot_entry <= {written_words, 3'd0, source_size, source_scheme, source_base};
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst && landing) begin
      assert ((buffer_ready & land_select) == 3'b000);
    end
    if (!rst && choosing) begin
      for (int r = 0; r < 4; r++) begin
        if (r >= int'(pick_count)) begin
          assert (lane_size[3*r +: 3] == 3'd7);
        end
      end
    end
  end

endmodule

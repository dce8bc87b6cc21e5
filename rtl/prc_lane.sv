// ============================================================================
// prc_lane.sv                  Scoring lane: one line against one candidate
// ============================================================================

module prc_lane (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load,
  input  logic [63:0]  load_value,
  input  logic         load_valid,
  input  logic         swap,
  input  logic [7:0]   scheme_enable,
  input  logic [511:0] line,
  output logic [2:0]   size_q,
  output logic [2:0]   scheme_q,
  output logic [87:0]  match_q
);

  // --------------------------------------------------------------------------
  // Candidate registers
  // --------------------------------------------------------------------------

  // Byte 0 of a candidate is never compared, because every scheme keeps at
  // least one low byte of each segment, so it is not stored.
  logic        shadow_clk;
  logic        active_clk;
  logic [63:8] shadow_value;
  logic        shadow_valid;
  logic [63:8] base_value;
  logic        base_valid;
  logic [63:0] base;

  prc_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  prc_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (swap),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_value <= load_value[63:8];
    shadow_valid <= load_valid;
  end

  // swap at pass start
  always_ff @(posedge active_clk) begin
    base_value <= shadow_value;
    base_valid <= shadow_valid;
  end

  assign base = {base_value, 8'h00};

  // --------------------------------------------------------------------------
  // Byte compares
  // --------------------------------------------------------------------------

  // Line byte j is compared with base byte j%8 (S8), j%4 (S4) and j%2 (S2).
  // Duplicate compares are merged by synthesis.
  logic [63:0] zero_byte;
  logic [63:0] equal8;
  logic [63:0] equal4;
  logic [63:0] equal2;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      zero_byte[j] = (line[8*j +: 8] == 8'h00);
      equal8[j]    = (line[8*j +: 8] == base[8*(j % 8) +: 8]);
      equal4[j]    = (line[8*j +: 8] == base[8*(j % 4) +: 8]);
      equal2[j]    = (line[8*j +: 8] == base[8*(j % 2) +: 8]);
    end
  end

  // --------------------------------------------------------------------------
  // Segment tests
  // --------------------------------------------------------------------------

  logic [7:0]  match8_delta1;
  logic [7:0]  match8_delta2;
  logic [7:0]  match8_delta4;
  logic [7:0]  zero8_delta1;
  logic [7:0]  zero8_delta2;
  logic [7:0]  zero8_delta4;
  logic [15:0] match4_delta1;
  logic [15:0] match4_delta2;
  logic [15:0] zero4_delta1;
  logic [15:0] zero4_delta2;
  logic [31:0] match2_delta1;
  logic [31:0] zero2_delta1;

  // S8: high bytes 4..7, then 2..3, then 1
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      match8_delta4[i] = &equal8[8*i + 4 +: 4];
      match8_delta2[i] = match8_delta4[i] & (&equal8[8*i + 2 +: 2]);
      match8_delta1[i] = match8_delta2[i] & equal8[8*i + 1];
      zero8_delta4[i]  = &zero_byte[8*i + 4 +: 4];
      zero8_delta2[i]  = zero8_delta4[i] & (&zero_byte[8*i + 2 +: 2]);
      zero8_delta1[i]  = zero8_delta2[i] & zero_byte[8*i + 1];
    end
  end

  // S4: high bytes 2..3, then 1
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      match4_delta2[i] = &equal4[4*i + 2 +: 2];
      match4_delta1[i] = match4_delta2[i] & equal4[4*i + 1];
      zero4_delta2[i]  = &zero_byte[4*i + 2 +: 2];
      zero4_delta1[i]  = zero4_delta2[i] & zero_byte[4*i + 1];
    end
  end

  // S2: high byte 1
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      match2_delta1[i] = equal2[2*i + 1];
      zero2_delta1[i]  = zero_byte[2*i + 1];
    end
  end

  // --------------------------------------------------------------------------
  // Scheme priority
  // --------------------------------------------------------------------------

  logic       zero_line;
  logic       pass_s8d1;
  logic       pass_s8d2;
  logic       pass_s8d4;
  logic       pass_s4d1;
  logic       pass_s4d2;
  logic       pass_s2d1;
  logic [2:0] size_next;
  logic [2:0] scheme_next;

  assign zero_line = &zero_byte;
  assign pass_s8d1 = &(match8_delta1 | zero8_delta1);
  assign pass_s8d2 = &(match8_delta2 | zero8_delta2);
  assign pass_s8d4 = &(match8_delta4 | zero8_delta4);
  assign pass_s4d1 = &(match4_delta1 | zero4_delta1);
  assign pass_s4d2 = &(match4_delta2 | zero4_delta2);
  assign pass_s2d1 = &(match2_delta1 | zero2_delta1);

  // Smallest slot first, ties by scheme code
  always_comb begin
    if (!base_valid) begin
      scheme_next = 3'd0;
      size_next   = 3'd7;
    end else if (scheme_enable[1] && zero_line) begin
      scheme_next = 3'd1;
      size_next   = 3'd0;
    end else if (scheme_enable[2] && pass_s8d1) begin
      scheme_next = 3'd2;
      size_next   = 3'd1;
    end else if (scheme_enable[3] && pass_s8d2) begin
      scheme_next = 3'd3;
      size_next   = 3'd2;
    end else if (scheme_enable[5] && pass_s4d1) begin
      scheme_next = 3'd5;
      size_next   = 3'd2;
    end else if (scheme_enable[4] && pass_s8d4) begin
      scheme_next = 3'd4;
      size_next   = 3'd4;
    end else if (scheme_enable[6] && pass_s4d2) begin
      scheme_next = 3'd6;
      size_next   = 3'd4;
    end else if (scheme_enable[7] && pass_s2d1) begin
      scheme_next = 3'd7;
      size_next   = 3'd4;
    end else begin
      scheme_next = 3'd0;
      size_next   = 3'd7;
    end
  end

  // --------------------------------------------------------------------------
  // Result registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    size_q   <= size_next;
    scheme_q <= scheme_next;
    match_q  <= base_valid ? {match2_delta1, match4_delta2, match4_delta1,
                              match8_delta4, match8_delta2, match8_delta1}
                           : 88'd0;
  end

endmodule

// ============================================================================
// prc_select.sv                Greedy selection of up to four bases
// ============================================================================

module prc_select (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [6:0]   candidate_count,
  output logic         read,
  output logic [5:0]   read_line,
  input  logic [191:0] row,
  output logic         done,
  output logic [2:0]   pick_count,
  output logic [23:0]  picks
);

  // --------------------------------------------------------------------------
  // Round sequencing
  // --------------------------------------------------------------------------

  // Stages of a row: read request, macro output, row register, merge
  // register, then the accumulate edge.
  logic       read_q;
  logic [5:0] read_line_q;
  logic [1:0] round;
  logic       macro_valid;
  logic       macro_first;
  logic       macro_last;
  logic       row_valid;
  logic       row_first;
  logic       row_last;
  logic       merge_valid;
  logic       merge_first;
  logic       merge_last;
  logic       argmin_stage1;
  logic       argmin_stage2;
  logic       argmin_stage3;
  logic       more_rounds;

  assign read        = read_q;
  assign read_line   = read_line_q;
  assign more_rounds = ({1'b0, round} + 3'd1) < pick_count;

  // The next round's reads start while the argmin is in flight, timed so
  // that its line 0 reaches the merge stage just after the pick is written.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q      <= 1'b0;
      read_line_q <= 6'd0;
    end else if (start || (argmin_stage1 && more_rounds)) begin
      read_q      <= 1'b1;
      read_line_q <= 6'd0;
    end else if (read_q) begin
      read_q      <= (read_line_q != 6'd63);
      read_line_q <= read_line_q + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_valid   <= 1'b0;
      row_valid     <= 1'b0;
      merge_valid   <= 1'b0;
      argmin_stage1 <= 1'b0;
      argmin_stage2 <= 1'b0;
      argmin_stage3 <= 1'b0;
    end else begin
      macro_valid   <= read_q;
      row_valid     <= macro_valid;
      merge_valid   <= row_valid;
      argmin_stage1 <= merge_valid && merge_last;
      argmin_stage2 <= argmin_stage1;
      argmin_stage3 <= argmin_stage2;
    end
  end

  always_ff @(posedge clk) begin
    macro_first <= (read_line_q == 6'd0);
    macro_last  <= (read_line_q == 6'd63);
    row_first   <= macro_first;
    row_last    <= macro_last;
    merge_first <= row_first;
    merge_last  <= row_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      round <= 2'd0;
      done  <= 1'b0;
    end else begin
      done <= argmin_stage3 && !more_rounds;
      if (start) begin
        round <= 2'd0;
      end else if (argmin_stage3) begin
        round <= round + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pick_count <= (candidate_count > 7'd4) ? 3'd4 : candidate_count[2:0];
    end
  end

  // --------------------------------------------------------------------------
  // Row register
  // --------------------------------------------------------------------------

  logic         row_clk;
  logic [191:0] row_q;

  prc_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (macro_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_q <= row;
  end

  // --------------------------------------------------------------------------
  // Merge with best[L] and the last pick
  // --------------------------------------------------------------------------

  // best[L] is a ring of 64 entries that turns once a round, so its head
  // always belongs to the line in the merge stage. Round 0 fills it with 7.
  logic         merge_clk;
  logic [2:0]   best [64];
  logic [2:0]   pick_code;
  logic [2:0]   best_next;
  logic [2:0]   merge_best;
  logic [191:0] merge_row;
  logic [5:0]   last_pick;

  prc_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  assign pick_code = row_q[3*last_pick +: 3];

  always_comb begin
    if (round == 2'd0) begin
      best_next = 3'd7;
    end else if (pick_code < best[0]) begin
      best_next = pick_code;
    end else begin
      best_next = best[0];
    end
  end

  always_ff @(posedge merge_clk) begin
    for (int l = 0; l < 63; l++) begin
      best[l] <= best[l + 1];
    end
    best[63]   <= best_next;
    merge_best <= best_next;
    merge_row  <= row_q;
  end

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------

  // Groups of candidates at or above C only see codes of other pages, so
  // they are left unclocked and masked in the argmin.
  logic [7:0] group_clk;
  logic [9:0] total [64];

  for (genvar p = 0; p < 8; p++) begin : g_group
    logic [2:0] cost [8];
    logic [3:0] step [8];
    logic [9:0] sum [8];

    prc_clock_gate u_gate (
      .clk         (clk),
      .enable      (merge_valid && (candidate_count > 7'(8 * p))),
      .test_enable (scan_en),
      .gated_clk   (group_clk[p])
    );

    always_comb begin
      for (int k = 0; k < 8; k++) begin
        cost[k] = merge_row[3*(8*p + k) +: 3];
        step[k] = ((cost[k] < merge_best) ? {1'b0, cost[k]} : {1'b0, merge_best}) + 4'd1;
      end
    end

    always_ff @(posedge group_clk[p]) begin
      for (int k = 0; k < 8; k++) begin
        sum[k] <= (merge_first ? 10'd0 : sum[k]) + 10'(step[k]);
      end
    end

    for (genvar k = 0; k < 8; k++) begin : g_total
      assign total[8*p + k] = sum[k];
    end
  end

  // --------------------------------------------------------------------------
  // Argmin over the totals
  // --------------------------------------------------------------------------

  // An excluded candidate reads as 1023, above any real total (at most 512),
  // so it never wins and needs no valid bit. Ties go to the lower index.
  logic [63:0] eligible;
  logic [9:0]  key [64];
  logic [9:0]  stage1_key_next [16];
  logic [1:0]  stage1_index_next [16];
  logic [9:0]  stage1_key [16];
  logic [1:0]  stage1_index [16];
  logic [9:0]  stage2_key_next [4];
  logic [3:0]  stage2_index_next [4];
  logic [9:0]  stage2_key [4];
  logic [3:0]  stage2_index [4];
  logic [5:0]  stage3_index;
  logic        stage1_clk;
  logic        stage2_clk;

  always_comb begin
    for (int c = 0; c < 64; c++) begin
      key[c] = total[c] | {10{!eligible[c]}};
    end
  end

  // Lowest of four keys as a one-hot vector. The six compares run in
  // parallel: position i wins when it is below every lower position and not
  // above any higher one, which gives ties to the lower position.
  function automatic logic [3:0] lowest_of_four(input logic [9:0] key0, input logic [9:0] key1,
                                                input logic [9:0] key2, input logic [9:0] key3);
    logic below10;
    logic below20;
    logic below30;
    logic below21;
    logic below31;
    logic below32;
    below10 = (key1 < key0);
    below20 = (key2 < key0);
    below30 = (key3 < key0);
    below21 = (key2 < key1);
    below31 = (key3 < key1);
    below32 = (key3 < key2);
    return {below30 && below31 && below32,
            below20 && below21 && !below32,
            below10 && !below21 && !below31,
            !below10 && !below20 && !below30};
  endfunction

  function automatic logic [1:0] position(input logic [3:0] winner);
    return {winner[3] || winner[2], winner[3] || winner[1]};
  endfunction

  // stage 1: 64 to 16
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      logic [3:0] winner;
      winner = lowest_of_four(key[4*g], key[4*g + 1], key[4*g + 2], key[4*g + 3]);
      stage1_key_next[g] = 10'd0;
      for (int k = 0; k < 4; k++) begin
        stage1_key_next[g] = stage1_key_next[g] | ({10{winner[k]}} & key[4*g + k]);
      end
      stage1_index_next[g] = position(winner);
    end
  end

  prc_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (argmin_stage1),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    for (int g = 0; g < 16; g++) begin
      stage1_key[g]   <= stage1_key_next[g];
      stage1_index[g] <= stage1_index_next[g];
    end
  end

  // stage 2: 16 to 4
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic [3:0] winner;
      winner = lowest_of_four(stage1_key[4*g], stage1_key[4*g + 1], stage1_key[4*g + 2], stage1_key[4*g + 3]);
      stage2_key_next[g]   = 10'd0;
      stage2_index_next[g] = {position(winner), 2'd0};
      for (int k = 0; k < 4; k++) begin
        stage2_key_next[g]   = stage2_key_next[g] | ({10{winner[k]}} & stage1_key[4*g + k]);
        stage2_index_next[g] = stage2_index_next[g] | {2'd0, {2{winner[k]}} & stage1_index[4*g + k]};
      end
    end
  end

  prc_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (argmin_stage2),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    for (int g = 0; g < 4; g++) begin
      stage2_key[g]   <= stage2_key_next[g];
      stage2_index[g] <= stage2_index_next[g];
    end
  end

  // stage 3: 4 to 1, the pick
  always_comb begin
    logic [3:0] winner;
    winner       = lowest_of_four(stage2_key[0], stage2_key[1], stage2_key[2], stage2_key[3]);
    stage3_index = {position(winner), 4'd0};
    for (int k = 0; k < 4; k++) begin
      stage3_index = stage3_index | {2'd0, {4{winner[k]}} & stage2_index[k]};
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 64; c++) begin
      if (start) begin
        eligible[c] <= (c < candidate_count);
      end else if (argmin_stage3 && (stage3_index == 6'(c))) begin
        eligible[c] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (argmin_stage3) begin
      last_pick <= stage3_index;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (start) begin
        picks[6*r +: 6] <= 6'd0;
      end else if (argmin_stage3 && (round == 2'(r))) begin
        picks[6*r +: 6] <= stage3_index;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst && start) begin
      assert ((candidate_count != 7'd0) && (candidate_count <= 7'd64));
    end
    if (!rst && argmin_stage3) begin
      assert (eligible[stage3_index]);
    end
  end

endmodule

// ============================================================================
// prc_control.sv               Page phases, passes, dirty lines, restarts
// ============================================================================

module prc_control (
  input  logic         clk,
  input  logic         rst,

  input  logic         page_open,
  input  logic         page_filled,
  input  logic         page_parity,
  input  logic [7:0]   scheme_enable,
  input  logic [15:0]  page_tag,
  output logic         release_page,

  input  logic         commit,
  input  logic [5:0]   commit_line,
  input  logic         drained,
  output logic         drain_next,
  output logic         close,

  output logic         score_read,
  output logic [5:0]   score_line,

  input  logic [6:0]   candidate_count,
  output logic         candidate_read,
  output logic [5:0]   candidate_index,
  output logic [2:0]   candidate_lane,
  output logic         candidate_exists,
  input  logic         load,
  input  logic [2:0]   load_lane,
  input  logic         load_exists,
  input  logic [63:0]  load_value,

  output logic [7:0]   lane_load,
  output logic         swap,
  output logic [7:0]   lane_enable,

  output logic         cost_write,
  output logic [2:0]   cost_pass,
  output logic [5:0]   cost_line,

  output logic         select_start,
  input  logic         select_done,
  input  logic [2:0]   pick_count,
  input  logic [23:0]  picks,

  output logic         encode_start,
  output logic [2:0]   encode_pick_count,
  output logic [63:0]  force_raw,
  input  logic         reads_done,

  input  logic         egress_idle,
  output logic         tag_write,
  output logic         tag_bank,
  output logic [15:0]  tag,
  output logic         restart_write,
  output logic         restart_bank,
  output logic [1:0]   restarts,
  output logic         egress_bank,
  output logic [255:0] header
);

  typedef enum logic [2:0] {
    FILL,
    SWEEP,
    CAPTURE,
    SELECT,
    DRAIN,
    BASES,
    EGRESS,
    ENCODE
  } phase_t;

  phase_t phase;

  // --------------------------------------------------------------------------
  // Page fields
  // --------------------------------------------------------------------------

  logic       page_bank;
  logic [3:0] pass_total;
  logic       rescore;
  logic       forced;
  logic       any_dirty;
  logic       sweep_done;
  logic       decide;
  logic       capture;
  logic       start_page;
  logic       pass_start;

  logic [63:0] dirty;
  logic [63:0] read_seen;
  logic [63:0] rescore_set;

  assign any_dirty  = |dirty;
  assign start_page = (phase == FILL) & page_filled;
  assign capture    = phase == CAPTURE;
  assign decide     = (phase == DRAIN) & drained;
  assign close      = decide & (~any_dirty | (restarts == 2'd2));

  assign release_page = (phase == ENCODE) & reads_done;

  assign tag_write = page_open;
  assign tag_bank  = ~page_parity;
  assign tag       = page_tag;

  always_ff @(posedge clk) begin
    if (start_page) begin
      page_bank   <= ~page_parity;
      pass_total  <= 4'((candidate_count + 7'd7) >> 3);
      lane_enable <= scheme_enable;
    end
  end

  // --------------------------------------------------------------------------
  // Candidate loads
  // --------------------------------------------------------------------------

  logic       load_start;
  logic       load_bases;
  logic       load_busy;
  logic       load_issue;
  logic [2:0] load_step;
  logic [2:0] load_last;
  logic [3:0] load_pass;
  logic [2:0] landed;
  logic       shadow_ready;
  logic [5:0] load_index;

  assign load_start = (phase == SWEEP) & ~load_busy & ~shadow_ready & (load_pass != pass_total);
  assign load_last  = load_bases ? 3'd3 : 3'd7;
  assign load_index = load_bases ? picks[6*load_step[1:0] +: 6] : {load_pass[2:0], load_step};

  always_ff @(posedge clk) begin
    if (rst) begin
      load_busy    <= 1'b0;
      load_issue   <= 1'b0;
      load_bases   <= 1'b0;
      load_step    <= 3'd0;
      landed       <= 3'd0;
      shadow_ready <= 1'b0;
    end else begin
      if (load_start | close) begin
        load_busy  <= 1'b1;
        load_issue <= 1'b1;
        load_bases <= close;
        load_step  <= 3'd0;
      end else if (load_issue) begin
        load_step <= load_step + 3'd1;
        if (load_step == load_last) load_issue <= 1'b0;
      end

      if (load) begin
        landed <= landed + 3'd1;
        if (landed == load_last) begin
          landed       <= 3'd0;
          load_busy    <= 1'b0;
          shadow_ready <= 1'b1;
        end
      end else if (pass_start | (phase == BASES & shadow_ready)) begin
        shadow_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_page | capture)                                  load_pass <= 4'd0;
    else if (load_issue & ~load_bases & (load_step == 3'd7))   load_pass <= load_pass + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) candidate_read <= 1'b0;
    else     candidate_read <= load_issue;
  end

  always_ff @(posedge clk) begin
    candidate_index  <= load_index;
    candidate_lane   <= load_step;
    candidate_exists <= load_bases ? ({1'b0, load_step} < {1'b0, pick_count}) : ({1'b0, load_index} < candidate_count);
  end

  always_comb begin
    for (int k = 0; k < 8; k++) lane_load[k] = load & (load_lane == 3'(k));
  end

  // bases in pick order, zero beyond the pick count
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (load & load_bases & (load_lane == 3'(r))) header[64*r +: 64] <= load_exists ? load_value : 64'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Line reads
  // --------------------------------------------------------------------------

  logic        read_busy;
  logic        reading;
  logic [3:0]  read_pass;
  logic [2:0]  current_pass;
  logic [5:0]  line_counter;
  logic [63:0] remaining;
  logic [63:0] remaining_below;
  logic [63:0] remaining_lowest;
  logic [63:0] remaining_next;
  logic [5:0]  remaining_first;
  logic [2:0]  score_pass;
  logic [3:0]  swap_delay;
  logic        swap_bases;

  // a rescore pass reads until no line is left
  assign reading    = rescore ? (remaining != 64'd0) : read_busy;
  assign pass_start = (phase == SWEEP) & ~reading & shadow_ready & (read_pass != pass_total);

  // lowest line still to rescore, by a prefix OR of the lines below
  always_comb begin
    remaining_below = remaining << 1;
    for (int i = 0; i < 6; i++) remaining_below = remaining_below | (remaining_below << (1 << i));
  end

  assign remaining_lowest = remaining & ~remaining_below;
  assign remaining_next   = remaining & remaining_below;

  always_comb begin
    remaining_first = 6'd0;
    for (int i = 0; i < 64; i++) begin
      if (remaining_lowest[i]) remaining_first = remaining_first | 6'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_busy  <= 1'b0;
      score_read <= 1'b0;
    end else begin
      score_read <= reading;
      if (pass_start & ~rescore) read_busy <= 1'b1;
      else if (read_busy)        read_busy <= line_counter != 6'd63;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start_page | capture) read_pass <= 4'd0;
    else if (pass_start)            read_pass <= read_pass + 4'd1;
  end

  // The counters are reset although every pass loads them: a counter that
  // feeds its own next state stays unknown in four-state gate simulation.
  always_ff @(posedge clk) begin
    if (rst) begin
      current_pass <= 3'd0;
      line_counter <= 6'd0;
    end else if (pass_start) begin
      current_pass <= read_pass[2:0];
      line_counter <= 6'd0;
    end else if (reading) begin
      line_counter <= line_counter + 6'd1;
    end
  end

  // lines left in a rescore pass, empty outside rescore passes
  always_ff @(posedge clk) begin
    if (rst | capture)               remaining <= 64'd0;
    else if (pass_start & rescore)   remaining <= rescore_set;
    else if (reading & rescore)      remaining <= remaining_next;
  end

  always_ff @(posedge clk) begin
    score_line <= rescore ? remaining_first : line_counter;
    score_pass <= current_pass;
  end

  // The first read of a pass reaches the lanes four edges after the pass
  // starts, so the shadow candidates move to the active registers then.
  always_ff @(posedge clk) begin
    if (rst) begin
      swap_delay <= 4'd0;
      swap_bases <= 1'b0;
    end else begin
      swap_delay <= {swap_delay[2:0], pass_start};
      swap_bases <= (phase == BASES) & shadow_ready;
    end
  end

  assign swap = swap_delay[3] | swap_bases;

  // --------------------------------------------------------------------------
  // Cost write tags
  // --------------------------------------------------------------------------

  logic [3:0] tag_valid;
  logic [5:0] tag_line [0:3];
  logic [2:0] tag_pass [0:3];

  always_ff @(posedge clk) begin
    if (rst) tag_valid <= 4'd0;
    else     tag_valid <= {tag_valid[2:0], score_read};
  end

  always_ff @(posedge clk) begin
    tag_line[0] <= score_line;
    tag_pass[0] <= score_pass;
    for (int i = 1; i < 4; i++) begin
      tag_line[i] <= tag_line[i-1];
      tag_pass[i] <= tag_pass[i-1];
    end
  end

  assign cost_write = tag_valid[3];
  assign cost_line  = tag_line[3];
  assign cost_pass  = tag_pass[3];

  assign sweep_done = (phase == SWEEP) & (read_pass == pass_total) & ~reading & ~score_read & (tag_valid == 4'd0);

  // --------------------------------------------------------------------------
  // Read and dirty marks
  // --------------------------------------------------------------------------

  logic [63:0] read_now;
  logic [63:0] mark;

  always_comb begin
    for (int l = 0; l < 64; l++) begin
      read_now[l] = score_read & (score_line == 6'(l));
      mark[l]     = commit & (commit_line == 6'(l)) & (read_seen[l] | read_now[l]);
    end
  end

  // A commit at the capture edge to a line being rescored leaves no mark,
  // because that line is read again after the write.
  always_ff @(posedge clk) begin
    if (rst | page_open) begin
      dirty     <= 64'd0;
      read_seen <= 64'd0;
    end else if (capture) begin
      dirty     <= mark & ~dirty;
      read_seen <= (read_seen & ~dirty) | read_now;
    end else begin
      dirty     <= dirty | mark;
      read_seen <= read_seen | read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) rescore_set <= dirty;
  end

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------

  logic drain;

  assign drain_next = ((phase == SELECT) & select_done) | (drain & ~decide);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase         <= FILL;
      rescore       <= 1'b0;
      forced        <= 1'b0;
      restarts      <= 2'd0;
      drain         <= 1'b0;
      select_start  <= 1'b0;
      encode_start  <= 1'b0;
      restart_write <= 1'b0;
    end else begin
      drain         <= drain_next;
      select_start  <= 1'b0;
      encode_start  <= 1'b0;
      restart_write <= close;

      case (phase)
        FILL: begin
          if (page_filled) begin
            phase    <= SWEEP;
            rescore  <= 1'b0;
            forced   <= 1'b0;
            restarts <= 2'd0;
          end
        end

        SWEEP: begin
          if (sweep_done) begin
            if (~rescore & any_dirty) begin
              phase <= CAPTURE;
            end else begin
              phase        <= SELECT;
              select_start <= 1'b1;
            end
          end
        end

        CAPTURE: begin
          phase   <= SWEEP;
          rescore <= 1'b1;
        end

        SELECT: begin
          if (select_done) phase <= DRAIN;
        end

        DRAIN: begin
          if (decide) begin
            if (close) begin
              phase  <= BASES;
              forced <= any_dirty;
            end else begin
              phase    <= CAPTURE;
              restarts <= restarts + 2'd1;
            end
          end
        end

        BASES: begin
          if (shadow_ready) phase <= EGRESS;
        end

        EGRESS: begin
          if (egress_idle) begin
            phase        <= ENCODE;
            encode_start <= 1'b1;
          end
        end

        ENCODE: begin
          if (reads_done) phase <= FILL;
        end

        default: phase <= FILL;
      endcase
    end
  end

  assign restart_bank = page_bank;

  // encoder and egress fields, held for the whole page
  always_ff @(posedge clk) begin
    if ((phase == EGRESS) & egress_idle) begin
      encode_pick_count <= pick_count;
      force_raw         <= forced ? dirty : 64'd0;
      egress_bank       <= page_bank;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(load && !load_busy));
      assert (!(pass_start && load_busy));
      assert (!((phase == DRAIN) && drained && commit));
    end
  end

endmodule

// ============================================================================
// prc_host_write.sv            Host-write pipeline and early-write table
// ============================================================================

module prc_host_write (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         hw_valid,
  output logic         hw_ready,
  input  logic [1:0]   hw_page,
  input  logic [5:0]   hw_line,
  input  logic [511:0] hw_data,
  input  logic [63:0]  hw_be,
  output logic         hw_ack,
  output logic         hw_ack_merged,

  input  logic         first_beat,
  input  logic [1:0]   page_count,
  input  logic [6:0]   lines_filled,
  input  logic         close,
  input  logic         drain_next,
  output logic         drained,

  input  logic         ingress_write,
  input  logic [5:0]   ingress_line,
  input  logic         ingress_half,
  output logic [63:0]  early_keep,
  output logic         commit_next,

  output logic         commit,
  output logic [5:0]   commit_line,
  output logic [511:0] commit_data,
  output logic [63:0]  commit_be
);

  // --------------------------------------------------------------------------
  // Window of the open page
  // --------------------------------------------------------------------------

  logic       window_open;
  logic [1:0] page_count_next;

  always_ff @(posedge clk) begin
    if (rst)             window_open <= 1'b0;
    else if (first_beat) window_open <= 1'b1;
    else if (close)      window_open <= 1'b0;
  end

  assign page_count_next = page_count + {1'b0, first_beat};

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------

  logic         accept;

  logic         port_valid;
  logic         port_clk;
  logic [1:0]   port_page;
  logic [5:0]   port_line;
  logic [511:0] port_data;
  logic [63:0]  port_be;
  logic         port_wait;
  logic         port_merged;
  logic         port_advance;

  logic         check_valid;
  logic         check_clk;
  logic         check_merged;
  logic [5:0]   check_line;
  logic [511:0] check_data;
  logic [63:0]  check_be;
  logic         check_advance;

  logic         write_valid;
  logic         write_clk;
  logic         write_merged;
  logic [5:0]   write_line;
  logic [511:0] write_data;
  logic [63:0]  write_be;
  logic         write_advance;
  logic         write_stall;

  assign accept = hw_valid & hw_ready;

  // classification
  assign port_wait   = port_page == page_count;
  assign port_merged = (port_page == page_count - 2'd1) & window_open;

  assign write_advance = write_valid & ~write_stall;
  assign check_advance = check_valid & (~write_valid | write_advance);
  assign port_advance  = port_valid & ~port_wait & (~check_valid | check_advance);

  // port register at the pins
  prc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_page <= hw_page;
    port_line <= hw_line;
    port_data <= hw_data;
    port_be   <= hw_be;
  end

  // check register
  prc_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (port_advance),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_merged <= port_merged;
    check_line   <= port_line;
    check_data   <= port_data;
    check_be     <= port_be;
  end

  // write register
  prc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (check_advance),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_merged <= check_merged;
    write_line   <= check_line;
    write_data   <= check_data;
    write_be     <= check_be;
  end

  // stage valid bits
  logic port_valid_next;
  logic check_valid_next;
  logic write_valid_next;

  assign port_valid_next  = accept | (port_valid & ~port_advance);
  assign check_valid_next = port_advance | (check_valid & ~check_advance);
  assign write_valid_next = check_advance | (write_valid & ~write_advance);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid  <= 1'b0;
      check_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      port_valid  <= port_valid_next;
      check_valid <= check_valid_next;
      write_valid <= write_valid_next;
    end
  end

  assign drained = ~(port_valid & port_merged) & ~(check_valid & check_merged) & ~(write_valid & write_merged);

  // --------------------------------------------------------------------------
  // Early-write table
  // --------------------------------------------------------------------------

  logic [3:0]  entry_valid;
  logic [5:0]  entry_line [0:3];
  logic [63:0] entry_mask [0:3];
  logic [3:0]  entry_valid_next;

  logic [3:0]  write_hit;
  logic [3:0]  ingress_hit;
  logic        write_filled;
  logic        table_full;
  logic [3:0]  free_first;
  logic        early;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_hit[i]   = entry_valid[i] & (entry_line[i] == write_line);
      ingress_hit[i] = entry_valid[i] & (entry_line[i] == ingress_line);
    end
  end

  assign write_filled = lines_filled > {1'b0, write_line};
  assign table_full   = &entry_valid;
  assign write_stall  = write_merged & ~write_filled & ~(|write_hit) & table_full;

  // lowest free entry
  assign free_first[0] = ~entry_valid[0];
  assign free_first[1] = entry_valid[0] & ~entry_valid[1];
  assign free_first[2] = &entry_valid[1:0] & ~entry_valid[2];
  assign free_first[3] = &entry_valid[2:0] & ~entry_valid[3];

  // merged commit to a line not yet filled
  assign early = commit & ~write_filled;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      entry_valid_next[i] = entry_valid[i];
      if (ingress_write & ingress_half & ingress_hit[i]) entry_valid_next[i] = 1'b0;
      if (early & ~(|write_hit) & free_first[i])         entry_valid_next[i] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) entry_valid <= 4'd0;
    else     entry_valid <= entry_valid_next;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (early & ~(|write_hit) & free_first[i]) begin
        entry_line[i] <= write_line;
        entry_mask[i] <= write_be;
      end else if (early & write_hit[i]) begin
        entry_mask[i] <= entry_mask[i] | write_be;
      end
    end
  end

  // host bytes that the ingress must keep
  always_comb begin
    early_keep = 64'd0;
    for (int i = 0; i < 4; i++) begin
      if (ingress_hit[i]) early_keep = early_keep | entry_mask[i];
    end
  end

  // --------------------------------------------------------------------------
  // Commit and acknowledge
  // --------------------------------------------------------------------------

  // commit_next is high when a merged commit is due at the next edge. A write
  // that enters W at this edge stalls there if, after the edge, its line is
  // unfilled, no entry holds its line and all four entries are taken,
  // counting the one that this edge's commit takes. A stalled write stays
  // stalled unless this edge frees an entry or fills its line, so the
  // ingress can keep writing under it.
  logic       check_filled_next;
  logic [3:0] check_hit_next;
  logic       check_stall_next;
  logic       stall_holds;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      check_hit_next[i] = entry_valid_next[i] &
                          (((early & ~(|write_hit) & free_first[i]) ? write_line : entry_line[i]) == check_line);
    end
  end

  assign check_filled_next = (lines_filled > {1'b0, check_line}) |
                             (ingress_write & ingress_half & (ingress_line == check_line));
  assign check_stall_next  = ~check_filled_next & ~(|check_hit_next) & (&entry_valid_next);

  assign stall_holds = write_stall & ~(ingress_write & ingress_half & ((|ingress_hit) | (ingress_line == write_line)));
  assign commit_next = check_advance ? (check_merged & ~check_stall_next)
                                     : (write_valid & write_merged & ~write_advance & ~stall_holds);

  assign commit      = write_valid & write_merged & ~write_stall;
  assign commit_line = write_line;
  assign commit_data = write_data;
  assign commit_be   = write_be;

  always_ff @(posedge clk) begin
    if (rst) begin
      hw_ack        <= 1'b0;
      hw_ack_merged <= 1'b0;
    end else begin
      hw_ack        <= write_advance;
      hw_ack_merged <= write_advance & write_merged;
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // Ready is a register, so it is raised only when a write taken at the next
  // edge is sure to find the port register free: the write now in P must not
  // wait for the next page, and a full table could stall the write stage.
  logic       port_waits_next;
  logic [1:0] port_page_next;

  assign port_page_next  = accept ? hw_page : port_page;
  assign port_waits_next = port_valid_next & (port_page_next == page_count_next);

  always_ff @(posedge clk) begin
    if (rst) hw_ready <= 1'b0;
    else     hw_ready <= ~drain_next & ~port_waits_next & ~(&entry_valid_next);
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(accept && port_valid && !port_advance));
      assert ((write_hit & (write_hit - 4'd1)) == 4'd0);
    end
  end

endmodule

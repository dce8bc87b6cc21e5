// ============================================================================
// prc_ingress.sv               Ingress holding register and page fill
// ============================================================================

module prc_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [255:0] ing_data,
  input  logic         ing_cfg,

  input  logic         commit,
  input  logic         commit_next,
  input  logic [63:0]  early_keep,

  output logic         write,
  output logic [5:0]   write_line,
  output logic         write_half,
  output logic [255:0] write_data,
  output logic [31:0]  write_be,

  output logic         segment_valid,
  output logic [63:0]  segment,
  output logic         first_write,

  output logic         first_beat,
  output logic [1:0]   page_count,
  output logic [6:0]   lines_filled,
  output logic         page_filled,
  input  logic         release_page,
  output logic         page_open,
  output logic [7:0]   scheme_enable,
  output logic [15:0]  page_tag
);

  // --------------------------------------------------------------------------
  // Port
  // --------------------------------------------------------------------------

  logic         accept;
  logic         accept_data;
  logic [7:0]   accepted;
  logic [7:0]   accepted_next;

  logic         hold_full;
  logic         hold_full_next;
  logic         hold_cfg;
  logic [255:0] hold_data;
  logic         hold_clk;
  logic         drain;

  assign accept      = ing_valid & ing_ready;
  assign accept_data = accept & ~ing_cfg;
  assign first_beat  = accept_data & (accepted == 8'd0);

  // data beats accepted this page, held at 128 until the buffer is released
  assign accepted_next = release_page ? 8'd0 : accepted + {7'd0, accept_data};

  always_ff @(posedge clk) begin
    if (rst) accepted <= 8'd0;
    else     accepted <= accepted_next;
  end

  // holding register
  prc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_cfg  <= ing_cfg;
    hold_data <= ing_data;
  end

  assign drain          = hold_full & (hold_cfg | ~commit);
  assign hold_full_next = accept | (hold_full & ~drain);

  always_ff @(posedge clk) begin
    if (rst) hold_full <= 1'b0;
    else     hold_full <= hold_full_next;
  end

  // A beat may not follow a full holding register into a cycle that can end
  // in a host commit, because the commit takes the page macro write ports.
  always_ff @(posedge clk) begin
    if (rst) ing_ready <= 1'b0;
    else     ing_ready <= ~accepted_next[7] & ~(hold_full_next & commit_next);
  end

  // --------------------------------------------------------------------------
  // Half-line write
  // --------------------------------------------------------------------------

  logic [7:0] written;

  assign write      = hold_full & ~hold_cfg & ~commit;
  assign write_line = written[6:1];
  assign write_half = written[0];
  assign write_data = hold_data;
  assign write_be   = write_half ? ~early_keep[63:32] : ~early_keep[31:0];

  always_ff @(posedge clk) begin
    if (rst)               written <= 8'd0;
    else if (release_page) written <= 8'd0;
    else if (write)        written <= written + 8'd1;
  end

  assign lines_filled = written[7:1];
  assign page_filled  = written[7];

  // first segment of each line, as it arrived
  assign segment_valid = write & ~write_half;
  assign segment       = hold_data[63:0];
  assign first_write   = write & (written == 8'd0);

  // --------------------------------------------------------------------------
  // Page count
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst)             page_count <= 2'd0;
    else if (first_beat) page_count <= page_count + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) page_open <= 1'b0;
    else     page_open <= first_write;
  end

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  // Packets are applied as they leave the holding register. Beats leave in
  // arrival order, so the copy made as beat 0 leaves holds exactly the
  // packets accepted before it.
  logic        config_write;
  logic [7:0]  pending_enable;
  logic [15:0] pending_tag;

  assign config_write = hold_full & hold_cfg;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_enable <= 8'hff;
      pending_tag    <= 16'h0000;
    end else if (config_write) begin
      if (hold_data[7:0] == 8'h00) pending_enable <= hold_data[39:32];
      if (hold_data[7:0] == 8'h01) pending_tag    <= hold_data[47:32];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scheme_enable <= 8'hff;
      page_tag      <= 16'h0000;
    end else if (first_write) begin
      scheme_enable <= pending_enable;
      page_tag      <= pending_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(accept && hold_full && !drain));
      assert (!(write && written[7]));
    end
  end

endmodule

// ============================================================================
// prc_host_write_checks.sv     Host-write checks bound into the RTL
// ============================================================================

module prc_host_write_checks (
  input logic       clk,
  input logic       rst,
  input logic [6:0] lines_filled,
  input logic [3:0] entry_valid,
  input logic       commit,
  input logic       commit_next
);

  // Every entry is taken for a line not yet filled and frees when that line
  // fills, so none may outlive the fill of its page.
  always @(posedge clk) begin
    if (!rst && lines_filled[6] && entry_valid != 4'd0)
      $display("BENCH FAIL: early-write entries %b still taken after the page filled", entry_valid);
  end

  // Commit prediction
  // The ingress sets ing_ready a cycle ahead from commit_next, so every
  // commit must be the one predicted. The cycle after reset is skipped
  // because its prediction was made in reset.
  logic predicted = 1'b0;
  bit   armed     = 1'b0;

  always @(posedge clk) begin
    if (rst !== 1'b0) begin
      armed <= 1'b0;
    end else begin
      if (armed && commit !== predicted)
        prc_tb.fail($sformatf("merged commit %0d at this edge, commit_next was %0d in the cycle before", commit, predicted));
      armed <= 1'b1;
    end
    predicted <= commit_next;
  end

endmodule

bind prc_host_write prc_host_write_checks u_checks (
  .clk          (clk),
  .rst          (rst),
  .lines_filled (lines_filled),
  .entry_valid  (entry_valid),
  .commit       (commit),
  .commit_next  (commit_next)
);

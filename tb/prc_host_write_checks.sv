// ============================================================================
// prc_host_write_checks.sv     Early-write table checks bound into the RTL
// ============================================================================

module prc_host_write_checks (
  input logic       clk,
  input logic       rst,
  input logic [6:0] lines_filled,
  input logic [3:0] entry_valid
);

  // Every entry is taken for a line not yet filled and frees when that line
  // fills, so none may outlive the fill of its page.
  always @(posedge clk) begin
    if (!rst && lines_filled[6] && entry_valid != 4'd0)
      $display("BENCH FAIL: early-write entries %b still taken after the page filled", entry_valid);
  end

endmodule

bind prc_host_write prc_host_write_checks u_checks (
  .clk          (clk),
  .rst          (rst),
  .lines_filled (lines_filled),
  .entry_valid  (entry_valid)
);

// ============================================================================
// prc_reset.sv                 Reset pin register and tree register
// ============================================================================

module prc_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic run
);

  logic pin_q;

  // pin register
  always_ff @(posedge clk) begin
    pin_q <= rst_n;
  end

  // tree register, active high
  always_ff @(posedge clk) begin
    rst <= ~pin_q;
  end

  // Port readies are gated from the first edge that samples rst_n low, so
  // that no transfer is taken while the tree carries the reset to the units.
  assign run = pin_q & ~rst;

endmodule

// ============================================================================
// ICGx1_ASAP7_75t_L.sv         Behavioural model of the kit clock gate
// ============================================================================

// Used by the project's own simulations only. Sign-off builds its cell
// models from the kit's Liberty instead.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched <= ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

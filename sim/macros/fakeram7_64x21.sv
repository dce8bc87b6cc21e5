// ============================================================================
// fakeram7_64x21.sv            Behavioural model of the slot-map macro
// ============================================================================

module fakeram7_64x21 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [20:0] wd_in,
  output logic [20:0] rd_out
);

  logic [20:0] memory [64];

  // single port, whole-word write, rd_out holds between reads
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule

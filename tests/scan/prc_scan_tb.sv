// ============================================================================
// prc_scan_tb.sv               Scan shift through every chain
// ============================================================================

`timescale 1ns/1ps

module prc_scan_tb;

  localparam int CHAINS = 16;

  // lengths, polarities and SHIFT_CYCLES from the netlist trace
  `include "scan_chains.svh"

  // shift clock, 100 MHz
  logic clk = 1'b0;
  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         rst_n     = 1'b1;
  logic         ing_valid = 1'b0;
  logic         ing_ready;
  logic [255:0] ing_data  = '0;
  logic         ing_cfg   = 1'b0;
  logic         hw_valid  = 1'b0;
  logic         hw_ready;
  logic [1:0]   hw_page   = '0;
  logic [5:0]   hw_line   = '0;
  logic [511:0] hw_data   = '0;
  logic [63:0]  hw_be     = '0;
  logic         hw_ack;
  logic         hw_ack_merged;
  logic         egr_valid;
  logic         egr_ready = 1'b0;
  logic [255:0] egr_data;
  logic         egr_last;
  logic         scan_en   = 1'b1;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;

  prc dut (.*);

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  logic [CHAINS-1:0] pattern  [SHIFT_CYCLES];
  logic [CHAINS-1:0] observed [SHIFT_CYCLES];
  logic [31:0]       lfsr     [CHAINS];

  // Each chain shifts its own sequence from a 32-bit LFSR, so that a link
  // into another chain shows as mismatches.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 32'h1 + 32'h9e37_79b9 * (chain + 1);
    for (int n = 0; n < SHIFT_CYCLES; n++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[n][chain] = lfsr[chain][31];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
      end
    end

    // After n edges the last flop of a chain of length L holds bit n - L.
    for (int n = 0; n < SHIFT_CYCLES; n++) begin
      @(negedge clk);
      observed[n] = scan_out;
      scan_in     = pattern[n];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int compared;
      int mismatches;
      int first;
      length     = chain_length(chain);
      compared   = 0;
      mismatches = 0;
      first      = -1;
      if (length < 0) continue;
      for (int n = length; n < SHIFT_CYCLES; n++) begin
        compared++;
        if (observed[n][chain] !== (pattern[n - length][chain] ^ chain_invert(chain))) begin
          mismatches++;
          if (first < 0) first = n;
        end
      end
      if (first < 0)
        $display("chain %0d: length %0d, %0s, %0d bits compared, %0d mismatches",
                 chain, length, chain_invert(chain) ? "inverted" : "true", compared, mismatches);
      else
        $display("chain %0d: length %0d, %0s, %0d bits compared, %0d mismatches, first at shift %0d (out %b, in %b)",
                 chain, length, chain_invert(chain) ? "inverted" : "true", compared, mismatches, first,
                 observed[first][chain], pattern[first - length][chain]);
    end
    $finish;
  end

endmodule

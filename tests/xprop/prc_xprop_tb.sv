// ============================================================================
// prc_xprop_tb.sv              Unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module prc_xprop_tb;

  localparam int RESET_EDGES = 6;
  localparam int RUN_CYCLES  = 1400;
  localparam int PAGE_BEATS  = 128;
  localparam int OUTPUT_BITS = 22;

  // Zero-delay cells, so the period only sets the time axis.
  logic clk = 1'b0;
  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Ports, unknown until reset
  // --------------------------------------------------------------------------

  logic         rst_n;
  logic         ing_valid;
  logic         ing_ready;
  logic [255:0] ing_data;
  logic         ing_cfg;
  logic         hw_valid;
  logic         hw_ready;
  logic [1:0]   hw_page;
  logic [5:0]   hw_line;
  logic [511:0] hw_data;
  logic [63:0]  hw_be;
  logic         hw_ack;
  logic         hw_ack_merged;
  logic         egr_valid;
  logic         egr_ready;
  logic [255:0] egr_data;
  logic         egr_last;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  prc dut (.*);

  // --------------------------------------------------------------------------
  // Output check
  // --------------------------------------------------------------------------

  bit checking = 1'b0;
  int cycle    = 0;
  int failures = 0;
  int beats    = 0;
  int writes   = 0;
  int acks     = 0;
  int egress   = 0;
  int pages    = 0;

  int    unknown [OUTPUT_BITS];
  string bit_name [OUTPUT_BITS];

  // first unknown cycle of each output bit, then a count at the end
  task automatic check_bits(string name, logic [15:0] value, int width, int first);
    for (int b = 0; b < width; b++) begin
      if (value[b] !== 1'b0 && value[b] !== 1'b1) begin
        if (width > 1) bit_name[first + b] = $sformatf("%0s[%0d]", name, b);
        else           bit_name[first + b] = name;
        failures++;
        if (unknown[first + b] == 0)
          $display("FAIL: xprop: %0s is %b at cycle %0d after reset", bit_name[first + b], value[b], cycle);
        unknown[first + b]++;
      end
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      check_bits("ing_ready",     {15'd0, ing_ready},     1,  0);
      check_bits("hw_ready",      {15'd0, hw_ready},      1,  1);
      check_bits("hw_ack",        {15'd0, hw_ack},        1,  2);
      check_bits("hw_ack_merged", {15'd0, hw_ack_merged}, 1,  3);
      check_bits("egr_valid",     {15'd0, egr_valid},     1,  4);
      check_bits("egr_last",      {15'd0, egr_last},      1,  5);
      // scan_out is not judged in functional mode: each chain ends on a data
      // register without reset, and the pin is read only while scan_en is high.

      if (ing_valid === 1'b1 && ing_ready === 1'b1 && ing_cfg === 1'b0) beats++;
      if (hw_valid === 1'b1 && hw_ready === 1'b1) writes++;
      if (hw_ack === 1'b1) acks++;
      if (egr_valid === 1'b1 && egr_ready === 1'b1) begin
        egress++;
        if (egr_last === 1'b1) pages++;
      end
      cycle++;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task automatic send_beat(bit cfg, logic [255:0] data);
    ing_valid = 1'b1;
    ing_cfg   = cfg;
    ing_data  = data;
    do @(posedge clk); while (ing_ready !== 1'b1);
    @(negedge clk);
    ing_valid = 1'b0;
  endtask

  task automatic send_write(int page, int line, logic [511:0] data, logic [63:0] be);
    hw_valid = 1'b1;
    hw_page  = page[1:0];
    hw_line  = line[5:0];
    hw_data  = data;
    hw_be    = be;
    do @(posedge clk); while (hw_ready !== 1'b1);
    @(negedge clk);
    hw_valid = 1'b0;
  endtask

  function automatic logic [255:0] beat_data(int index);
    logic [255:0] data;
    for (int word = 0; word < 8; word++)
      data[32*word +: 32] = 32'h9e37_79b9 * (index * 8 + word + 1);
    return data;
  endfunction

  always @(negedge clk) begin
    if (checking) egr_ready = (cycle % 5) != 4;
  end

  initial begin
    repeat (3) @(negedge clk);

    // reset with defined inputs
    rst_n     = 1'b0;
    ing_valid = 1'b0;
    ing_cfg   = 1'b0;
    ing_data  = '0;
    hw_valid  = 1'b0;
    hw_page   = '0;
    hw_line   = '0;
    hw_data   = '0;
    hw_be     = '0;
    egr_ready = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    repeat (RESET_EDGES) @(negedge clk);
    rst_n    = 1'b1;
    checking = 1'b1;
    repeat (4) @(negedge clk);

    // scheme mask and tag, then one page with a host write into it
    send_beat(1'b1, {192'd0, 24'd0, 8'h7f, 24'd0, 8'h00});
    send_beat(1'b1, {192'd0, 16'd0, 16'ha5c3, 24'd0, 8'h01});
    fork
      for (int k = 0; k < PAGE_BEATS; k++) send_beat(1'b0, beat_data(k));
      begin
        wait (beats >= 6);
        @(negedge clk);
        send_write(0, 1, {16{32'h0f1e_2d3c}}, {32'h0, 32'hffff_ffff});
      end
    join

    while (cycle < RUN_CYCLES) @(negedge clk);
    checking = 1'b0;

    for (int index = 0; index < OUTPUT_BITS; index++)
      if (unknown[index] > 0) $display("xprop: %0s unknown in %0d cycles", bit_name[index], unknown[index]);
    $display("xprop: %0d cycles checked, %0d beats, %0d writes, %0d acks, %0d egress beats, %0d pages",
             cycle, beats, writes, acks, egress, pages);
    if (beats != PAGE_BEATS) begin
      failures++;
      $display("FAIL: xprop: %0d of %0d ingress beats taken", beats, PAGE_BEATS);
    end
    if (writes != 1 || acks != 1) begin
      failures++;
      $display("FAIL: xprop: host write taken %0d times and acknowledged %0d times", writes, acks);
    end
    if (pages != 1) begin
      failures++;
      $display("FAIL: xprop: %0d egress pages ended within %0d cycles", pages, RUN_CYCLES);
    end
    if (failures == 0) $display("PASS: xprop: no unknown control output");
    else               $display("FAIL: xprop: %0d unknown or missing results", failures);
    $finish;
  end

  initial begin
    #(20 * RUN_CYCLES * 1ns);
    $display("FAIL: xprop: time-out");
    $finish;
  end

endmodule

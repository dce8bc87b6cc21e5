// ============================================================================
// prc_page_ram.sv              Page macro wrapper, one segment a line
// ============================================================================

module prc_page_ram (
  input  logic        clk,
  input  logic        write,
  input  logic [5:0]  write_line,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read,
  input  logic [5:0]  read_line,
  output logic [63:0] read_data
);

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_line),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_line),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule

// ============================================================================
// prc_slot_map_ram.sv          Slot-map macro wrapper, one entry per line
// ============================================================================

module prc_slot_map_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [20:0] write_entry,
  output logic [20:0] read_entry
);

  fakeram7_64x21 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_entry),
    .rd_out  (read_entry)
  );

endmodule

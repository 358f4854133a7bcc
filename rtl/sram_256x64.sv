module sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // the macro is held idle while the scan chains shift
  logic macro_enable;
  logic macro_clk;

  assign macro_enable = chip_enable & ~scan_en;

  // The macro's clock runs only in the cycles in which it is enabled, since
  // its view charges every clock edge whatever ce_in is. The gate's enable is
  // ce_in itself, and a macro is never shifted, so the test enable is tied low.
  clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (1'b0),
    .gclk        (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // Seen at the falling edge, the gated clock is high in the cycles whose
  // rising edge came with ce_in high: no enabled cycle goes without an edge at
  // the macro, and no edge comes without ce_in.
  enabled_edge : assert property (@(negedge clk) $past(macro_enable) |-> macro_clk);
  no_spare_edge : assert property (@(negedge clk) macro_clk |-> $past(macro_enable));

endmodule

module clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_rst_n,
  input  logic cfg_phase,
  input  logic test_mode,
  output logic cfg_clk,
  output logic core_rst,
  output logic cfg_rst
);

  clock_divider u_divider (
    .clk       (clk),
    .cfg_phase (cfg_phase),
    .test_mode (test_mode),
    .cfg_clk   (cfg_clk)
  );

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .arst_n    (cfg_rst_n),
    .test_mode (test_mode),
    .rst       (cfg_rst)
  );

endmodule

module clock_divider (
  input  logic clk,
  input  logic cfg_phase,
  input  logic test_mode,
  output logic cfg_clk
);

  logic phase_port;
  logic divider;
  logic divided_clock;
  logic functional_mode;

  // no reset on either register, so the divided clock runs through every reset
  always_ff @(posedge clk) begin
    phase_port <= cfg_phase;
    divider <= phase_port;
  end

  BUFx4_ASAP7_75t_R u_cfg_clk_buf (
    .A (divider),
    .Y (divided_clock)
  );

  // the kit has no clock multiplexer, so an and-or cell with an inverted select passes clk in test mode
  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x2_ASAP7_75t_R u_test_clk_mux (
    .A1 (clk),
    .A2 (test_mode),
    .B1 (divided_clock),
    .B2 (functional_mode),
    .Y  (cfg_clk)
  );

endmodule

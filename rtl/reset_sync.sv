module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst
);

  logic stage_1;
  logic stage_2;
  logic stage_3;
  logic synchronized_reset;
  logic functional_mode;
  logic port_reset;

  // The input clears only the first register at once. The second and third
  // are plain sampling registers, so that the assertion, like the release,
  // passes two registers before it fans out: the second may go metastable
  // when the input changes near a clock edge, and has a whole cycle to
  // settle before the third, the domain's reset register, takes it. The
  // reset therefore asserts and releases at clock edges, and its fanout is
  // timed as ordinary paths. The reset register has no value before the
  // third edge, so the units' assertions wait for it.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage_1 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    stage_2 <= stage_1;
    stage_3 <= stage_2;
  end

  assign synchronized_reset = ~stage_3;

  // The test bypass is built of kit cells, so that the reset leaves from the
  // output of u_bypass_mux and a constant test_mode cuts the unused input at
  // its pins. Synthesis would otherwise merge the select into the reset gates.
  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (functional_mode)
  );

  INVx1_ASAP7_75t_R u_port_reset_inv (
    .A (arst_n),
    .Y (port_reset)
  );

  AO22x2_ASAP7_75t_R u_bypass_mux (
    .A1 (port_reset),
    .A2 (test_mode),
    .B1 (synchronized_reset),
    .B2 (functional_mode),
    .Y  (rst)
  );

endmodule

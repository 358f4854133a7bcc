module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst
);

  logic stage_1;
  logic stage_2;
  logic synchronized_reset;
  logic functional_mode;
  logic port_reset;

  // The input clears only the first register at once. The second is the
  // reset register, so the domain's reset asserts at a clock edge as well
  // as releasing at one, and its fanout is timed as ordinary paths. It has
  // no value before the first edge, so the units' assertions wait for it.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage_1 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    stage_2 <= stage_1;
  end

  assign synchronized_reset = ~stage_2;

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

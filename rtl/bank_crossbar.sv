module bank_crossbar #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   valid,
  input  logic [2:0]             select,
  input  logic [7:0][31:0]       bank_data,
  output logic [LANES-1:0][31:0] lane_data
);

  logic crossbar_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gclk        (crossbar_clk)
  );

  // lane (dz, dy, dx) reads bank {dz, dy, dx} ^ select
  always_ff @(posedge crossbar_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_data[lane] <= bank_data[3'(lane) ^ select];
    end
  end

endmodule

module x_reduce #(
  parameter int LANES = 4,
  localparam int SLOTS = (LANES == 8) ? 2 : 1
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   valid,
  input  logic                   first,
  input  logic                   last,
  input  logic                   second,
  input  logic [LANES-1:0][40:0] weighted_low,
  input  logic [LANES-1:0][40:0] weighted_high,
  input  logic [LANES-1:0][40:0] derivative_low,
  input  logic [LANES-1:0][40:0] derivative_high,
  output logic [2:0][SLOTS-1:0][47:0] row_weighted,
  output logic [SLOTS-1:0][47:0]      row_derivative
);

  // rows leave in two phases of SLOTS rows, except with two lanes
  localparam int ROWS = LANES / 2;

  logic                   reduce_clk;
  logic [LANES-1:0][47:0] point_weighted;
  logic [LANES-1:0][47:0] point_derivative;
  logic [ROWS-1:0][47:0]  sum_weighted;
  logic [ROWS-1:0][47:0]  sum_derivative;
  logic [ROWS-1:0][47:0]  partial_weighted;
  logic [ROWS-1:0][47:0]  partial_derivative;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (valid | second),
    .test_enable (scan_en),
    .gclk        (reduce_clk)
  );

  // The high product counts in units of 512, so only the low product loses
  // bits when the joined product drops to 14 fraction bits, as in
  // (g * theta) >> 4 = high * 32 + (low >> 4).
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      point_weighted[lane] = {{2{weighted_high[lane][40]}}, weighted_high[lane], 5'd0} + {{11{weighted_low[lane][40]}}, weighted_low[lane][40:4]};
      point_derivative[lane] = {derivative_high[lane][40], derivative_high[lane], 6'd0} + {{10{derivative_low[lane][40]}}, derivative_low[lane][40:3]};
    end
  end

  // lanes 2r and 2r+1 carry the two x points of row r
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      sum_weighted[row] = (first ? 48'd0 : partial_weighted[row]) + point_weighted[2 * row] + point_weighted[2 * row + 1];
      sum_derivative[row] = (first ? 48'd0 : partial_derivative[row]) + point_derivative[2 * row] + point_derivative[2 * row + 1];
    end
  end

  always_ff @(posedge reduce_clk) begin
    if (valid) begin
      partial_weighted <= sum_weighted;
      partial_derivative <= sum_derivative;
    end
  end

  // The first phase leaves as the rows end. The second phase follows from
  // the partial sums, which the next row group overwrites only at the end
  // of that cycle. The weighted sum feeds three products, so it is kept in
  // three copies to share out the load.
  always_ff @(posedge reduce_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (valid & last) begin
        for (int copy = 0; copy < 3; copy++) begin
          row_weighted[copy][slot] <= sum_weighted[slot];
        end
        row_derivative[slot] <= sum_derivative[slot];
      end else begin
        for (int copy = 0; copy < 3; copy++) begin
          row_weighted[copy][slot] <= partial_weighted[ROWS - SLOTS + slot];
        end
        row_derivative[slot] <= partial_derivative[ROWS - SLOTS + slot];
      end
    end
  end

endmodule

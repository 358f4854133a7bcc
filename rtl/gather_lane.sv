module gather_lane #(
  parameter logic OFFSET = 1'b0
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         select_valid,
  input  logic [1:0]   pair,
  input  logic         product_valid,
  input  logic [107:0] theta_set,
  input  logic [107:0] dtheta_set,
  input  logic [31:0]  grid_value,
  output logic [40:0]  weighted_low,
  output logic [40:0]  weighted_high,
  output logic [40:0]  derivative_low,
  output logic [40:0]  derivative_high
);

  logic        lane_clk;
  logic [2:0]  index;
  logic [17:0] theta;
  logic [17:0] dtheta;
  logic [14:0] theta_low;
  logic [14:0] theta_high;
  logic [14:0] dtheta_low;
  logic [14:0] dtheta_high;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (select_valid | product_valid),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  // Radix-4 Booth digits of a weight slice, as {negative, two, one} for
  // each of five digits. They are formed a stage ahead of the product, so
  // the product stage starts from registered digit selects.
  function automatic logic [14:0] booth_digits(input logic [9:0] slice);
    logic [10:0] bits;
    logic [2:0]  triple;
    bits = {slice, 1'b0};
    for (int digit = 0; digit < 5; digit++) begin
      triple = bits[2 * digit +: 3];
      booth_digits[3 * digit] = triple[1] ^ triple[0];
      booth_digits[3 * digit + 1] = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
      booth_digits[3 * digit + 2] = triple[2] & ~(triple[1] & triple[0]);
    end
  endfunction

  // five booth rows and their negation carries
  function automatic logic [40:0] booth_product(input logic [31:0] multiplicand, input logic [14:0] digits);
    logic [40:0] value;
    logic [40:0] row;
    logic [40:0] carries;
    value = {{9{multiplicand[31]}}, multiplicand};
    carries = '0;
    booth_product = '0;
    for (int digit = 0; digit < 5; digit++) begin
      row = ({41{digits[3 * digit]}} & value) | ({41{digits[3 * digit + 1]}} & {value[39:0], 1'b0});
      row = row ^ {41{digits[3 * digit + 2]}};
      booth_product = booth_product + (row << (2 * digit));
      carries[2 * digit] = digits[3 * digit + 2];
    end
    booth_product = booth_product + carries;
  endfunction

  // x weight of the point, registered here to keep the weight bus off the multipliers
  assign index = {pair, OFFSET};

  always_comb begin
    case (index)
      3'd0: begin
        theta = theta_set[17:0];
        dtheta = dtheta_set[17:0];
      end
      3'd1: begin
        theta = theta_set[35:18];
        dtheta = dtheta_set[35:18];
      end
      3'd2: begin
        theta = theta_set[53:36];
        dtheta = dtheta_set[53:36];
      end
      3'd3: begin
        theta = theta_set[71:54];
        dtheta = dtheta_set[71:54];
      end
      3'd4: begin
        theta = theta_set[89:72];
        dtheta = dtheta_set[89:72];
      end
      default: begin
        theta = theta_set[107:90];
        dtheta = dtheta_set[107:90];
      end
    endcase
  end

  always_ff @(posedge lane_clk) begin
    theta_low <= booth_digits({1'b0, theta[8:0]});
    theta_high <= booth_digits({1'b0, theta[17:9]});
    dtheta_low <= booth_digits({1'b0, dtheta[8:0]});
    dtheta_high <= booth_digits({dtheta[17], dtheta[17:9]});
  end

  // products with the low and high nine bits of the weight, joined in the x reduction
  always_ff @(posedge lane_clk) begin
    weighted_low <= booth_product(grid_value, theta_low);
    weighted_high <= booth_product(grid_value, theta_high);
    derivative_low <= booth_product(grid_value, dtheta_low);
    derivative_high <= booth_product(grid_value, dtheta_high);
  end

endmodule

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
  logic [2:0][14:0] theta_low;
  logic [2:0][14:0] theta_high;
  logic [2:0][14:0] dtheta_low;
  logic [2:0][14:0] dtheta_high;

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

  // Every digit is held in three copies, each selecting a third of the row
  // bits (0 to 10, 11 to 21, 22 up, where the sign extension is a single
  // gate), so that no digit register drives more than about a dozen gates.
  function automatic logic [40:0] row_mask(input logic [2:0] copies);
    row_mask = {{19{copies[2]}}, {11{copies[1]}}, {11{copies[0]}}};
  endfunction

  // five booth rows and their negation carries
  function automatic logic [40:0] booth_product(input logic [31:0] multiplicand, input logic [2:0][14:0] digits);
    logic [40:0] value;
    logic [40:0] row;
    logic [40:0] one;
    logic [40:0] two;
    logic [40:0] negative;
    logic [40:0] carries;
    value = {{9{multiplicand[31]}}, multiplicand};
    carries = '0;
    booth_product = '0;
    for (int digit = 0; digit < 5; digit++) begin
      one = row_mask({digits[2][3 * digit], digits[1][3 * digit], digits[0][3 * digit]});
      two = row_mask({digits[2][3 * digit + 1], digits[1][3 * digit + 1], digits[0][3 * digit + 1]});
      negative = row_mask({digits[2][3 * digit + 2], digits[1][3 * digit + 2], digits[0][3 * digit + 2]});
      row = (one & value) | (two & {value[39:0], 1'b0});
      row = row ^ negative;
      booth_product = booth_product + (row << (2 * digit));
      carries[2 * digit] = digits[0][3 * digit + 2];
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
    for (int copy = 0; copy < 3; copy++) begin
      theta_low[copy] <= booth_digits({1'b0, theta[8:0]});
      theta_high[copy] <= booth_digits({1'b0, theta[17:9]});
      dtheta_low[copy] <= booth_digits({1'b0, dtheta[8:0]});
      dtheta_high[copy] <= booth_digits({dtheta[17], dtheta[17:9]});
    end
  end

  // products with the low and high nine bits of the weight, joined in the x reduction
  always_ff @(posedge lane_clk) begin
    weighted_low <= booth_product(grid_value, theta_low);
    weighted_high <= booth_product(grid_value, theta_high);
    derivative_low <= booth_product(grid_value, dtheta_low);
    derivative_high <= booth_product(grid_value, dtheta_high);
  end

endmodule

module spline_weights (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [19:0]  frac_x,
  input  logic [19:0]  frac_y,
  input  logic [19:0]  frac_z,
  input  logic         order6,
  output logic         ready,
  output logic         out_valid,
  input  logic         out_take,
  output logic [107:0] theta_x,
  output logic [107:0] dtheta_x,
  output logic [107:0] theta_y,
  output logic [107:0] dtheta_y,
  output logic [107:0] theta_z,
  output logic [107:0] dtheta_z
);

  localparam logic [25:0] SCALE_ORDER4 = 26'd44739243;
  localparam logic [25:0] SCALE_ORDER6 = 26'd2236962;

  // cycles between starts, by the order of the earlier one
  localparam logic [3:0] SPACING_ORDER4 = 4'd6;
  localparam logic [3:0] SPACING_ORDER6 = 4'd14;

  // value width by slot, slot 3 wide enough for the scale
  localparam logic [4:0][26:0] VALUE_MASK = {27'h03fffff, 27'h3ffffff, 27'h3ffffff, 27'h7ffffff, 27'h3ffffff};

  logic        accept;
  logic        advance;
  logic        finish;
  logic        out_valid_next;
  logic        last_next;
  logic [3:0]  spacing;
  logic [3:0]  spacing_next;

  logic        capture_clock;
  logic [19:0] fraction_held [3];
  logic        order6_held;

  // scale
  logic [1:0]  scale_pending;
  logic        scale_start;
  logic        scale_select;
  logic [19:0] scale_fraction;
  logic        scale_order6_next;
  logic [25:0] scale_factor;
  logic        scale_clock;
  logic        scale_valid;
  logic [1:0]  scale_axis;
  logic        scale_order6;
  logic [25:0] scale_product;

  // multiply stage
  logic        multiply_clock;
  logic        multiply_valid;
  logic [1:0]  multiply_axis;
  logic [2:0]  multiply_level;
  logic        multiply_order6;
  logic        multiply_last;
  logic [10:0][2:0] multiply_digits;
  logic [26:0] multiply_value [5];
  logic [26:0] product_sum [5];
  logic [26:0] product_carry [5];
  logic        product_low [5];
  logic [19:0] scale_sum_low;
  logic [19:0] scale_carry_low;

  // combine stage
  logic        combine_clock;
  logic        combine_valid;
  logic [1:0]  combine_axis;
  logic [2:0]  combine_level;
  logic        combine_order6;
  logic        combine_last;
  logic [26:0] combine_value [5];
  logic [26:0] combine_sum [5];
  logic [26:0] combine_carry [5];
  logic        combine_low [5];
  logic [19:0] combine_sum_low;
  logic [19:0] combine_carry_low;
  logic [26:0] product [5];
  logic [26:0] kept_product [5];
  logic [27:0] left_term [5];
  logic [27:0] left_extra [5];
  logic [27:0] combined [6];
  logic [28:0] flip;
  logic [28:0] slope [6];

  // wait stage
  logic        wait_clock;
  logic        wait_valid;
  logic [1:0]  wait_axis;
  logic [2:0]  wait_level;
  logic        wait_order6;
  logic [26:0] wait_value [5];

  logic [2:0]   output_clock;
  logic [107:0] theta_bus [3];
  logic [107:0] dtheta_bus [3];

  // radix-4 digit of three fraction bits: negative, double, single
  function automatic logic [2:0] booth_digit(logic [2:0] bits);
    logic negative;
    logic double;
    logic single;
    negative = bits[2] & ~(bits[1] & bits[0]);
    double = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    single = bits[1] ^ bits[0];
    return {negative, double, single};
  endfunction

  function automatic logic [10:0][2:0] booth_digits(logic [19:0] fraction);
    logic [22:0] extended;
    extended = {2'b00, fraction, 1'b0};
    for (int digit = 0; digit < 11; digit++) begin
      booth_digits[digit] = booth_digit(extended[2*digit +: 3]);
    end
  endfunction

  // three words to two, with the carries one place up
  function automatic logic [1:0][47:0] compress(logic [47:0] first, logic [47:0] second, logic [47:0] third);
    compress[0] = first ^ second ^ third;
    compress[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  function automatic logic [19:0] held_fraction(logic [1:0] axis);
    case (axis)
      2'd0: return fraction_held[0];
      2'd1: return fraction_held[1];
      default: return fraction_held[2];
    endcase
  endfunction

  // sequencing
  assign accept = start & ready;
  assign multiply_last = multiply_level == (multiply_order6 ? 3'd5 : 3'd3);
  assign combine_last = combine_level == (combine_order6 ? 3'd5 : 3'd3);

  // A last order waits while the previous set is held, because a held set must not change.
  assign advance = ~(combine_valid & combine_last & out_valid & ~out_take);
  assign finish = advance & combine_valid & combine_last & (combine_axis == 2'd2);
  assign out_valid_next = finish | (out_valid & ~out_take);
  assign last_next = advance ? (multiply_valid & multiply_last) : (combine_valid & combine_last);

  always_comb begin
    spacing_next = spacing;
    if (accept) begin
      spacing_next = (order6 ? SPACING_ORDER6 : SPACING_ORDER4) - 4'd1;
    end else if (advance && spacing != 4'd0) begin
      spacing_next = spacing - 4'd1;
    end
  end

  // Ready is kept low in any cycle that may stop the unit. A start taken then would be lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      spacing <= 4'd0;
      ready <= 1'b1;
      out_valid <= 1'b0;
    end else begin
      spacing <= spacing_next;
      ready <= (spacing_next == 4'd0) & ~(last_next & out_valid_next);
      out_valid <= out_valid_next;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    fraction_held[0] <= frac_x;
    fraction_held[1] <= frac_y;
    fraction_held[2] <= frac_z;
    order6_held <= order6;
  end

  // Order 2 is formed one axis a cycle, x straight from the inputs, by the
  // multiplier of slot 3, which no value needs in the first cycles of a set.
  // The selects are registers, so that start only opens clock gates.
  assign scale_start = accept | (scale_pending != 2'd0);
  assign scale_select = ready | (scale_pending != 2'd0);
  assign scale_order6_next = ready ? order6 : order6_held;
  assign scale_factor = scale_order6_next ? SCALE_ORDER6 : SCALE_ORDER4;

  always_comb begin
    if (ready) begin
      scale_fraction = frac_x;
    end else if (scale_pending == 2'd1) begin
      scale_fraction = fraction_held[1];
    end else begin
      scale_fraction = fraction_held[2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_pending <= 2'd0;
      scale_valid <= 1'b0;
    end else if (advance) begin
      if (accept) begin
        scale_pending <= 2'd1;
      end else if (scale_pending != 2'd0) begin
        scale_pending <= (scale_pending == 2'd2) ? 2'd0 : 2'd2;
      end
      scale_valid <= scale_start;
    end
  end

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (advance & scale_start),
    .test_enable (scan_en),
    .gclk        (scale_clock)
  );

  always_ff @(posedge scale_clock) begin
    scale_axis <= ready ? 2'd0 : scale_pending;
    scale_order6 <= scale_order6_next;
  end

  // the three axes take turns in a ring of three stages: multiply, combine and wait
  always_ff @(posedge clk) begin
    if (rst) begin
      multiply_valid <= 1'b0;
      combine_valid <= 1'b0;
      wait_valid <= 1'b0;
    end else if (advance) begin
      multiply_valid <= scale_valid | wait_valid;
      combine_valid <= multiply_valid;
      wait_valid <= combine_valid & ~combine_last;
    end
  end

  clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (advance & (scale_valid | wait_valid)),
    .test_enable (scan_en),
    .gclk        (multiply_clock)
  );

  // an axis enters the ring at order 2, when the wait stage is empty
  always_ff @(posedge multiply_clock) begin
    if (scale_valid) begin
      multiply_axis <= scale_axis;
      multiply_level <= 3'd2;
      multiply_order6 <= scale_order6;
      multiply_digits <= booth_digits(held_fraction(scale_axis));
      multiply_value[0] <= 27'(scale_order6 ? SCALE_ORDER6 : SCALE_ORDER4) - 27'(scale_product);
      multiply_value[1] <= 27'(scale_product);
      multiply_value[2] <= 27'd0;
      multiply_value[3] <= 27'd0;
      multiply_value[4] <= 27'd0;
    end else begin
      multiply_axis <= wait_axis;
      multiply_level <= wait_level;
      multiply_order6 <= wait_order6;
      multiply_digits <= booth_digits(held_fraction(wait_axis));
      multiply_value <= wait_value;
    end
  end

  // Products of the fraction with every value, left as two words and the
  // carry out of the 20 bits below the point. Rows are sign-extended by the
  // inverted sign bit and a constant. Slot 3 keeps its low bits instead, so
  // that the scale of x, which starts at the inputs, ends at the tree.
  for (genvar slot = 0; slot < 5; slot++) begin : g_product
    localparam int WIDTH = (slot == 1) ? 27 : ((slot == 4) ? 22 : 26);

    logic [10:0][2:0] digits;
    logic [26:0]      value;
    logic [47:0]      row [12];
    logic [1:0][47:0] level1 [4];
    logic [1:0][47:0] level2 [2];
    logic [1:0][47:0] level3 [2];
    logic [1:0][47:0] level4;
    logic [1:0][47:0] level5;

    if (slot == 3) begin : g_scale
      assign digits = scale_select ? booth_digits(scale_fraction) : multiply_digits;
      assign value = scale_select ? 27'(scale_factor) : multiply_value[slot] & VALUE_MASK[slot];
    end else begin : g_value
      assign digits = multiply_digits;
      assign value = multiply_value[slot] & VALUE_MASK[slot];
    end

    for (genvar digit = 0; digit < 11; digit++) begin : g_row
      logic [WIDTH:0] magnitude;
      logic [WIDTH:0] selected;

      assign magnitude = ({1'b0, value[WIDTH-1:0]} & {(WIDTH + 1){digits[digit][0]}})
                         | ({value[WIDTH-1:0], 1'b0} & {(WIDTH + 1){digits[digit][1]}});
      assign selected = magnitude ^ {(WIDTH + 1){digits[digit][2]}};
      assign row[digit] = 48'({~digits[digit][2], selected}) << (2 * digit);
    end

    always_comb begin
      row[11] = '0;
      for (int digit = 0; digit < 11; digit++) begin
        row[11] = row[11] + (48'(digits[digit][2]) << (2 * digit)) - (48'd1 << (WIDTH + 1 + 2 * digit));
      end
    end

    // carry-save tree, twelve rows to two
    for (genvar group = 0; group < 4; group++) begin : g_level1
      assign level1[group] = compress(row[3*group], row[3*group+1], row[3*group+2]);
    end

    assign level2[0] = compress(level1[0][0], level1[0][1], level1[1][0]);
    assign level2[1] = compress(level1[1][1], level1[2][0], level1[2][1]);
    assign level3[0] = compress(level2[0][0], level2[0][1], level2[1][0]);
    assign level3[1] = compress(level2[1][1], level1[3][0], level1[3][1]);
    assign level4 = compress(level3[0][0], level3[0][1], level3[1][0]);
    assign level5 = compress(level4[0], level4[1], level3[1][1]);

    assign product_sum[slot] = level5[0][46:20] & VALUE_MASK[slot];
    assign product_carry[slot] = level5[1][46:20] & VALUE_MASK[slot];

    if (slot == 3) begin : g_scale_low
      assign scale_sum_low = level5[0][19:0];
      assign scale_carry_low = level5[1][19:0];
      assign product_low[slot] = 1'b0;
    end else begin : g_value_low
      logic [20:0] low;

      assign low = {1'b0, level5[0][19:0]} + {1'b0, level5[1][19:0]};
      assign product_low[slot] = low[20];
    end
  end

  clock_gate u_combine_gate (
    .clk         (clk),
    .enable      (advance & (multiply_valid | scale_start)),
    .test_enable (scan_en),
    .gclk        (combine_clock)
  );

  always_ff @(posedge combine_clock) begin
    combine_axis <= multiply_axis;
    combine_level <= multiply_level;
    combine_order6 <= multiply_order6;
    for (int slot = 0; slot < 5; slot++) begin
      combine_value[slot] <= multiply_value[slot] & VALUE_MASK[slot];
      combine_sum[slot] <= product_sum[slot];
      combine_carry[slot] <= product_carry[slot];
      combine_low[slot] <= product_low[slot];
    end
    combine_sum_low <= scale_sum_low;
    combine_carry_low <= scale_carry_low;
  end

  // final add of the products
  for (genvar slot = 0; slot < 5; slot++) begin : g_add
    logic [46:0] full;

    if (slot == 3) begin : g_scale_low
      assign full = {combine_sum[slot], combine_sum_low} + {combine_carry[slot], combine_carry_low};
    end else begin : g_value_low
      assign full = {combine_sum[slot], 20'd0} + {combine_carry[slot], 20'd0} + {26'd0, combine_low[slot], 20'd0};
    end

    assign product[slot] = full[46:20] & VALUE_MASK[slot];

    // slot 3 holds the scale below order 4
    if (slot == 3) begin : g_scale
      assign kept_product[slot] = combine_level[2] ? product[slot] : 27'd0;
    end else begin : g_value
      assign kept_product[slot] = product[slot];
    end
  end

  assign scale_product = product[3][25:0];

  // left factors n-1-m by slot
  assign left_term[0] = 28'd0;
  assign left_extra[0] = 28'd0;
  assign left_term[1] = 28'(combine_value[0]) << ((combine_level == 3'd5) ? 2 : ((combine_level == 3'd2) ? 0 : 1));
  assign left_extra[1] = (combine_level == 3'd4) ? 28'(combine_value[0]) : 28'd0;
  assign left_term[2] = combine_level[0] ? 28'(combine_value[1]) : 28'd0;
  assign left_extra[2] = combine_level[2] ? 28'(combine_value[1]) << 1 : 28'd0;
  assign left_term[3] = (combine_level == 3'd5) ? 28'(combine_value[2]) << 1 : ((combine_level == 3'd4) ? 28'(combine_value[2]) : 28'd0);
  assign left_extra[3] = 28'd0;
  assign left_term[4] = (combine_level == 3'd5) ? 28'(combine_value[3]) : 28'd0;
  assign left_extra[4] = 28'd0;

  // next order, with the rounding of the weights added at the last one
  for (genvar slot = 0; slot < 5; slot++) begin : g_combine
    logic [26:0] left_product;

    assign left_product = (slot == 0) ? 27'd0 : kept_product[(slot == 0) ? 0 : slot - 1];
    assign combined[slot] = left_term[slot] + left_extra[slot] + 28'(3'(slot + 1) * combine_value[slot])
                            + 28'(left_product) - 28'(kept_product[slot]) + {18'd0, combine_last, 9'd0};
  end

  assign combined[5] = 28'(kept_product[4]) + 28'd512;

  // derivatives from the values of order p-1, with (p-1) x = 4 x + x or 4 x - x
  assign flip = combine_order6 ? 29'd0 : {29{1'b1}};

  for (genvar slot = 0; slot < 6; slot++) begin : g_slope
    logic [28:0] upper;
    logic [28:0] lower;

    assign upper = (slot == 0) ? 29'd0 : 29'(combine_value[(slot == 0) ? 0 : slot - 1]);
    assign lower = (slot == 5) ? 29'd0 : 29'(combine_value[(slot == 5) ? 0 : slot]);
    assign slope[slot] = (upper << 2) + (upper ^ flip) - (lower << 2) - (lower ^ flip) + 29'd1024;
  end

  clock_gate u_wait_gate (
    .clk         (clk),
    .enable      (advance & combine_valid & ~combine_last),
    .test_enable (scan_en),
    .gclk        (wait_clock)
  );

  always_ff @(posedge wait_clock) begin
    wait_axis <= combine_axis;
    wait_level <= combine_level + 3'd1;
    wait_order6 <= combine_order6;
    for (int slot = 0; slot < 5; slot++) begin
      wait_value[slot] <= combined[slot][26:0] & VALUE_MASK[slot];
    end
  end

  // The outputs are held inverted. The flip-flops of the library drive only
  // an inverted output, so the ports then need no inverters.
  for (genvar axis = 0; axis < 3; axis++) begin : g_output
    clock_gate u_output_gate (
      .clk         (clk),
      .enable      (advance & combine_valid & combine_last & (combine_axis == 2'(axis))),
      .test_enable (scan_en),
      .gclk        (output_clock[axis])
    );

    for (genvar slot = 0; slot < 6; slot++) begin : g_slot
      logic [17:0] theta_held;
      logic [17:0] dtheta_held;

      always_ff @(posedge output_clock[axis]) begin
        theta_held <= ~combined[slot][27:10];
        dtheta_held <= ~slope[slot][28:11];
      end

      assign theta_bus[axis][18*slot +: 18] = ~theta_held;
      assign dtheta_bus[axis][18*slot +: 18] = ~dtheta_held;
    end
  end

  assign theta_x = theta_bus[0];
  assign dtheta_x = dtheta_bus[0];
  assign theta_y = theta_bus[1];
  assign dtheta_y = dtheta_bus[1];
  assign theta_z = theta_bus[2];
  assign dtheta_z = dtheta_bus[2];

  ring_entry_free : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(scale_valid && wait_valid));

endmodule

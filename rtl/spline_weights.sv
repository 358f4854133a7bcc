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

  localparam logic [23:0] KW4 = 24'd11184811;
  localparam logic [23:0] KW6 = 24'd559241;
  localparam logic [23:0] KD6 = 24'd1398101;
  localparam logic [4:0] LAST_CYCLE_ORDER4 = 5'd8;
  localparam logic [4:0] LAST_CYCLE_ORDER6 = 5'd20;

  localparam logic [1:0] OPERAND_BYPASS = 2'd0;
  localparam logic [1:0] OPERAND_ENTRY = 2'd1;
  localparam logic [1:0] OPERAND_DIFFERENCE = 2'd2;

  logic        busy;
  logic [4:0]  cycle_count;
  logic        order6_latched;
  logic        accept;
  logic        advance;
  logic        finish;
  logic        write_any;
  logic        order4_write;
  logic [4:0]  last_cycle;

  logic        issue_valid;
  logic [2:0]  issue_step;
  logic [2:0]  issue_index;
  logic        issue_last;
  logic        fetch_valid;
  logic        fetch_bypass;
  logic [2:0]  fetch_index;

  logic        multiply_valid;
  logic        multiply_square;
  logic [2:0]  multiply_step;
  logic [2:0]  multiply_index;
  logic        multiply_last;
  logic [2:0]  left_weight;
  logic [2:0]  right_weight;

  logic        operand_valid;
  logic [1:0]  operand_kind;
  logic [2:0]  operand_index;
  logic        operand_dtheta;

  logic        scale_valid;
  logic        scale_dtheta;
  logic [2:0]  scale_index;
  logic [23:0] scale_constant;
  logic        scale_clock;
  logic        write_valid;
  logic        write_dtheta;
  logic [2:0]  write_index;

  logic        fraction_clock;
  logic        fetch_clock;
  logic        product_clock;
  logic        previous_clock;
  logic        operand_clock;
  logic [5:0]  entry_enable;
  logic [5:0]  entry_clock;
  logic [5:0]  theta_enable;
  logic [5:0]  theta_clock;
  logic [5:0]  dtheta_enable;
  logic [5:0]  dtheta_clock;

  logic [19:0]  fraction_in [3];
  logic [107:0] theta_bus [3];
  logic [107:0] dtheta_bus [3];

  assign fraction_in[0] = frac_x;
  assign fraction_in[1] = frac_y;
  assign fraction_in[2] = frac_z;

  // sequencing
  assign accept = start & ready;
  assign last_cycle = order6_latched ? LAST_CYCLE_ORDER6 : LAST_CYCLE_ORDER4;
  assign order4_write = busy & ~order6_latched & (cycle_count == 5'd2);
  assign write_any = busy & (write_valid | order4_write);

  // a held set is overwritten only once the consumer has taken it, so the whole unit waits at its first write
  assign advance = ~(write_any & out_valid & ~out_take);
  assign finish = busy & advance & (cycle_count == last_cycle);

  // the last cycle of a set only writes outputs, so the next set can start in it
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      ready <= 1'b1;
      cycle_count <= 5'd0;
      order6_latched <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
        ready <= 1'b0;
        cycle_count <= 5'd1;
        order6_latched <= order6;
      end else if (finish) begin
        busy <= 1'b0;
        ready <= 1'b1;
      end else if (busy && advance) begin
        ready <= (cycle_count + 5'd1 == last_cycle);
        cycle_count <= cycle_count + 5'd1;
      end
      if (finish) begin
        out_valid <= 1'b1;
      end else if (out_take) begin
        out_valid <= 1'b0;
      end
    end
  end

  // recursion products: order 4 from cycle 2, order 5 from 5, order 6 from 9
  always_comb begin
    issue_valid = 1'b0;
    issue_step = 3'd4;
    issue_index = 3'd0;
    if (busy) begin
      if (cycle_count >= 5'd2 && cycle_count <= 5'd4) begin
        issue_valid = 1'b1;
        issue_step = 3'd4;
        issue_index = 3'(cycle_count - 5'd2);
      end else if (order6_latched && cycle_count >= 5'd5 && cycle_count <= 5'd8) begin
        issue_valid = 1'b1;
        issue_step = 3'd5;
        issue_index = 3'(cycle_count - 5'd5);
      end else if (order6_latched && cycle_count >= 5'd9 && cycle_count <= 5'd13) begin
        issue_valid = 1'b1;
        issue_step = 3'd6;
        issue_index = 3'(cycle_count - 5'd9);
      end
    end
  end

  assign issue_last = (issue_index == issue_step - 3'd2);

  // multiplicands are fetched one cycle ahead of their products
  always_comb begin
    fetch_valid = 1'b0;
    fetch_index = 3'd0;
    if (busy) begin
      if (cycle_count >= 5'd1 && cycle_count <= 5'd3) begin
        fetch_valid = 1'b1;
        fetch_index = 3'(cycle_count - 5'd1);
      end else if (order6_latched && cycle_count >= 5'd4 && cycle_count <= 5'd7) begin
        fetch_valid = 1'b1;
        fetch_index = 3'(cycle_count - 5'd4);
      end else if (order6_latched && cycle_count >= 5'd8 && cycle_count <= 5'd12) begin
        fetch_valid = 1'b1;
        fetch_index = 3'(cycle_count - 5'd8);
      end
    end
  end

  assign fetch_bypass = (cycle_count == 5'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      multiply_valid <= 1'b0;
    end else if (advance) begin
      multiply_valid <= accept | issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      multiply_square <= accept;
      multiply_step <= issue_step;
      multiply_index <= issue_index;
      multiply_last <= issue_last;
    end
  end

  assign left_weight = multiply_step - 3'd1 - multiply_index;
  assign right_weight = multiply_index + 3'd1;

  // scaling operands: theta at order 4 from cycle 3, dtheta at order 6 from 7, theta at order 6 from 13
  always_comb begin
    operand_valid = 1'b0;
    operand_kind = OPERAND_ENTRY;
    operand_index = 3'd0;
    operand_dtheta = 1'b0;
    if (busy && !order6_latched) begin
      if (cycle_count >= 5'd3 && cycle_count <= 5'd5) begin
        operand_valid = 1'b1;
        operand_kind = OPERAND_BYPASS;
        operand_index = 3'(cycle_count - 5'd3);
      end else if (cycle_count == 5'd6) begin
        operand_valid = 1'b1;
        operand_index = 3'd3;
      end
    end else if (busy) begin
      if (cycle_count >= 5'd7 && cycle_count <= 5'd12) begin
        operand_valid = 1'b1;
        operand_kind = OPERAND_DIFFERENCE;
        operand_index = 3'(cycle_count - 5'd7);
        operand_dtheta = 1'b1;
      end else if (cycle_count >= 5'd13 && cycle_count <= 5'd18) begin
        operand_valid = 1'b1;
        operand_index = 3'(cycle_count - 5'd13);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_valid <= 1'b0;
      write_valid <= 1'b0;
    end else if (advance) begin
      scale_valid <= operand_valid;
      write_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      scale_dtheta <= operand_dtheta;
      scale_index <= operand_index;
      scale_constant <= !order6_latched ? KW4 : (operand_dtheta ? KD6 : KW6);
      write_dtheta <= scale_dtheta;
      write_index <= scale_index;
    end
  end

  // clock gates
  assign entry_enable[0] = advance & multiply_valid & (multiply_square | (multiply_index == 3'd0));
  assign entry_enable[1] = advance & multiply_valid & (multiply_square | (multiply_index == 3'd1) | (multiply_last & (multiply_index == 3'd0)));
  assign entry_enable[2] = advance & multiply_valid & (multiply_square | (multiply_index == 3'd2) | (multiply_last & (multiply_index == 3'd1)));

  for (genvar index = 3; index < 6; index++) begin : g_entry_enable
    assign entry_enable[index] = advance & multiply_valid & ~multiply_square & ((multiply_index == 3'(index)) | (multiply_last & (multiply_index == 3'(index - 1))));
  end

  for (genvar index = 0; index < 6; index++) begin : g_output_enable
    assign theta_enable[index] = advance & ((write_valid & ~write_dtheta & (write_index == 3'(index))) | (order4_write & (index >= 4)));
    assign dtheta_enable[index] = advance & ((write_valid & write_dtheta & (write_index == 3'(index))) | order4_write);
  end

  clock_gate u_fraction_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (fraction_clock)
  );

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (advance & fetch_valid),
    .test_enable (scan_en),
    .gclk        (fetch_clock)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (accept | (advance & issue_valid)),
    .test_enable (scan_en),
    .gclk        (product_clock)
  );

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (advance & multiply_valid & ~multiply_square),
    .test_enable (scan_en),
    .gclk        (previous_clock)
  );

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (advance & operand_valid),
    .test_enable (scan_en),
    .gclk        (operand_clock)
  );

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (advance & scale_valid),
    .test_enable (scan_en),
    .gclk        (scale_clock)
  );

  for (genvar index = 0; index < 6; index++) begin : g_gate
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable[index]),
      .test_enable (scan_en),
      .gclk        (entry_clock[index])
    );

    clock_gate u_theta_gate (
      .clk         (clk),
      .enable      (theta_enable[index]),
      .test_enable (scan_en),
      .gclk        (theta_clock[index])
    );

    clock_gate u_dtheta_gate (
      .clk         (clk),
      .enable      (dtheta_enable[index]),
      .test_enable (scan_en),
      .gclk        (dtheta_clock[index])
    );
  end

  // one datapath for each axis, all three in step
  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    logic        [19:0] fraction;
    logic        [19:0] fraction_operand;
    logic        [23:0] multiplicand;
    logic        [23:0] multiplier_operand;
    logic        [33:0] product_low;
    logic        [33:0] product_high;
    logic        [43:0] product;
    logic        [10:0] low_sum;
    logic               low_carry;
    logic        [23:0] p_value;
    logic        [19:0] square_high;
    logic               square_sticky;
    logic        [26:0] square_result [3];
    logic        [26:0] a_value [8];
    logic        [26:0] a_current;
    logic        [26:0] a_previous;
    logic        [23:0] p_previous;
    logic        [26:0] left_term;
    logic        [26:0] carried_term;
    logic        [26:0] combined;
    logic signed [27:0] difference_left;
    logic signed [27:0] difference_right;
    logic signed [27:0] operand_next;
    logic signed [27:0] operand;
    logic signed [39:0] scaled_low;
    logic signed [39:0] scaled_high;
    logic signed [52:0] rounded_scaled;
    logic        [17:0] scaled_value;
    logic        [17:0] dtheta_order4 [6];

    always_ff @(posedge fraction_clock) begin
      fraction <= fraction_in[axis];
    end

    // the first multiplicand of order 4 comes straight from the square
    always_ff @(posedge fetch_clock) begin
      multiplicand <= fetch_bypass ? square_result[0][23:0] : a_value[fetch_index][23:0];
    end

    // product stage a, the square straight from the inputs
    assign fraction_operand = ready ? fraction_in[axis] : fraction;
    assign multiplier_operand = ready ? {4'd0, fraction_in[axis]} : multiplicand;

    always_ff @(posedge product_clock) begin
      product_low <= fraction_operand[9:0] * multiplier_operand;
      product_high <= fraction_operand[19:10] * multiplier_operand;
    end

    // product stage b: add, truncate and combine into the next order
    assign product = {product_high, 10'd0} + {10'd0, product_low};
    assign low_sum = {1'b0, product_low[19:10]} + {1'b0, product_high[9:0]};
    assign low_carry = low_sum[10];
    assign p_value = product[43:20];
    assign square_high = product[39:20];
    assign square_sticky = |product[19:0];

    assign square_result[0] = 27'h0100000 - {6'd0, fraction, 1'b0} + {7'd0, square_high} + {26'd0, square_sticky};
    assign square_result[1] = 27'h0100000 + {6'd0, fraction, 1'b0} - {6'd0, square_high, 1'b0} - {26'd0, square_sticky};
    assign square_result[2] = {7'd0, square_high};

    assign a_current = a_value[multiply_index];
    assign left_term = (multiply_index == 3'd0) ? 27'd0 : 27'(left_weight * a_previous);
    assign carried_term = (multiply_index == 3'd0) ? 27'd0 : 27'(p_previous);

    // the truncated product enters as its two halves and their carry, which keeps the full add off this path
    assign combined = left_term + 27'(right_weight * a_current) + carried_term - {13'd0, product_low[33:20]} - {3'd0, product_high[33:10]} - {26'd0, low_carry};

    always_ff @(posedge previous_clock) begin
      a_previous <= a_current;
      p_previous <= p_value;
    end

    for (genvar index = 0; index < 6; index++) begin : g_entry
      logic [26:0] value;

      if (index < 3) begin : g_order3
        always_ff @(posedge entry_clock[index]) begin
          if (multiply_square) begin
            value <= square_result[index];
          end else if (multiply_index == 3'(index)) begin
            value <= combined;
          end else begin
            value <= 27'(p_value);
          end
        end
      end else begin : g_higher
        always_ff @(posedge entry_clock[index]) begin
          if (multiply_index == 3'(index)) begin
            value <= combined;
          end else begin
            value <= 27'(p_value);
          end
        end
      end

      assign a_value[index] = value;
    end

    // unused entries read as zero, so that every 3-bit index is defined
    assign a_value[6] = 27'd0;
    assign a_value[7] = 27'd0;

    // scaling operand: a weight numerator or a difference of neighbours
    always_comb begin
      difference_left = 28'sd0;
      difference_right = 28'sd0;
      if (operand_index != 3'd0) begin
        difference_left = $signed({1'b0, a_value[operand_index - 3'd1]});
      end
      if (operand_index != 3'd5) begin
        difference_right = $signed({1'b0, a_value[operand_index]});
      end
    end

    always_comb begin
      case (operand_kind)
        OPERAND_BYPASS: operand_next = $signed({1'b0, combined});
        OPERAND_DIFFERENCE: operand_next = difference_left - difference_right;
        default: operand_next = $signed({1'b0, a_value[operand_index]});
      endcase
    end

    always_ff @(posedge operand_clock) begin
      operand <= operand_next;
    end

    // constant multiply, rounded half up at 28 bits
    always_ff @(posedge scale_clock) begin
      scaled_low <= operand * $signed({1'b0, scale_constant[11:0]});
      scaled_high <= operand * $signed({1'b0, scale_constant[23:12]});
    end

    assign rounded_scaled = {{13{scaled_low[39]}}, scaled_low} + {{1{scaled_high[39]}}, scaled_high, 12'd0} + 53'sd134217728;
    assign scaled_value = rounded_scaled[45:28];

    // order 4 derivatives need only a shift of the order 3 differences
    logic signed [22:0] order3_value [5];
    logic signed [22:0] order3_difference [4];

    assign order3_value[0] = 23'sd0;
    assign order3_value[4] = 23'sd0;

    for (genvar index = 0; index < 3; index++) begin : g_order3_value
      assign order3_value[index + 1] = $signed({1'b0, a_value[index][21:0]});
    end

    for (genvar index = 0; index < 6; index++) begin : g_dtheta_order4
      if (index < 4) begin : g_used
        assign order3_difference[index] = (order3_value[index] - order3_value[index + 1] + 23'sd8) >>> 4;
        assign dtheta_order4[index] = order3_difference[index][17:0];
      end else begin : g_zero
        assign dtheta_order4[index] = 18'd0;
      end
    end

    for (genvar index = 0; index < 6; index++) begin : g_output
      logic [17:0] theta_held;
      logic [17:0] dtheta_held;

      always_ff @(posedge theta_clock[index]) begin
        theta_held <= order4_write ? 18'd0 : scaled_value;
      end

      always_ff @(posedge dtheta_clock[index]) begin
        dtheta_held <= order4_write ? dtheta_order4[index] : scaled_value;
      end

      assign theta_bus[axis][18*index +: 18] = theta_held;
      assign dtheta_bus[axis][18*index +: 18] = dtheta_held;
    end
  end

  assign theta_x = theta_bus[0];
  assign dtheta_x = dtheta_bus[0];
  assign theta_y = theta_bus[1];
  assign dtheta_y = dtheta_bus[1];
  assign theta_z = theta_bus[2];
  assign dtheta_z = dtheta_bus[2];

endmodule

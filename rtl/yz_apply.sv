module yz_apply #(
  parameter int LANES = 4,
  localparam int SLOTS = (LANES == 8) ? 2 : 1
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic [107:0]             theta_y,
  input  logic [107:0]             dtheta_y,
  input  logic [107:0]             theta_z,
  input  logic [107:0]             dtheta_z,
  input  logic                     select_valid,
  input  logic [2:0]               select_y,
  input  logic [2:0]               select_z,

  input  logic                     row_valid,
  input  logic                     row_first,
  input  logic                     row_last,
  input  logic [2:0][SLOTS-1:0][47:0] row_weighted,
  input  logic [SLOTS-1:0][47:0]      row_derivative,

  input  logic [23:0]              particle_charge,
  input  logic [15:0]              particle_tag,
  input  logic                     particle_end_of_step,
  input  logic                     particle_order6,

  output logic                     sum_valid,
  output logic [47:0]              sum_x,
  output logic [47:0]              sum_y,
  output logic [47:0]              sum_z,
  output logic [47:0]              sum_e,
  output logic [23:0]              charge,
  output logic [15:0]              tag,
  output logic                     end_of_step,
  output logic                     order6
);

  localparam int ROWS = LANES / 2;
  localparam int PHASES = ROWS / SLOTS;

  logic                           select_late;
  logic [2:0]                     select_y_late;
  logic [2:0]                     select_z_late;
  logic                           select_any;
  logic                           phase;
  logic [2:0]                     base_y;
  logic [2:0]                     base_z;
  logic [1:0]                     weight_valid;
  logic                           second_valid;
  logic                           second_last;
  logic                           entry_valid;
  logic                           entry_first;
  logic                           entry_last;
  logic                           product_valid;
  logic                           product_first;
  logic                           product_last;
  logic                           apply_clk;

  logic [SLOTS-1:0][2:0]          row_y;
  logic [SLOTS-1:0][2:0]          row_z;
  logic [SLOTS-1:0][17:0]         weight_y;
  logic [SLOTS-1:0][17:0]         slope_y;
  logic [SLOTS-1:0][17:0]         weight_z;
  logic [SLOTS-1:0][17:0]         slope_z;
  logic [SLOTS-1:0][26:0]         weight_yz_low;
  logic [SLOTS-1:0][26:0]         weight_yz_high;
  logic [SLOTS-1:0][27:0]         slope_yz_low;
  logic [SLOTS-1:0][27:0]         slope_yz_high;
  logic [SLOTS-1:0][27:0]         weight_slope_z_low;
  logic [SLOTS-1:0][27:0]         weight_slope_z_high;
  logic [SLOTS-1:0][35:0]         weight_yz_full;
  logic [SLOTS-1:0][36:0]         slope_yz_full;
  logic [SLOTS-1:0][36:0]         weight_slope_z_full;
  logic [SLOTS-1:0][1:0][14:0]    weight_yz;
  logic [SLOTS-1:0][1:0][14:0]    slope_yz;
  logic [SLOTS-1:0][1:0][14:0]    weight_slope_z;
  logic [SLOTS-1:0][56:0]         x_low;
  logic [SLOTS-1:0][56:0]         x_high;
  logic [SLOTS-1:0][56:0]         y_low;
  logic [SLOTS-1:0][56:0]         y_high;
  logic [SLOTS-1:0][56:0]         z_low;
  logic [SLOTS-1:0][56:0]         z_high;
  logic [SLOTS-1:0][56:0]         e_low;
  logic [SLOTS-1:0][56:0]         e_high;
  logic                           accumulate_valid;
  logic                           accumulate_last;

  // control, outside the gated clock
  assign select_any = select_valid | select_late;
  assign entry_valid = row_valid | second_valid;
  assign entry_first = row_valid & row_first;
  assign entry_last = (PHASES == 2) ? (second_valid & second_last) : (row_valid & row_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      select_late <= 1'b0;
      weight_valid <= 2'd0;
      second_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      select_late <= select_valid & (PHASES == 2);
      weight_valid <= {weight_valid[0], select_any};
      second_valid <= row_valid & (PHASES == 2);
      product_valid <= entry_valid;
      sum_valid <= accumulate_valid & accumulate_last;
    end
  end

  always_ff @(posedge clk) begin
    select_y_late <= select_y;
    select_z_late <= select_z;
    second_last <= row_last;
    product_first <= entry_first;
    product_last <= entry_last;
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (select_any | (|weight_valid) | entry_valid | product_valid | accumulate_valid),
    .test_enable (scan_en),
    .gclk        (apply_clk)
  );

  // rows of the phase
  assign phase = ~select_valid;
  assign base_y = select_valid ? select_y : select_y_late;
  assign base_z = select_valid ? select_z : select_z_late;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (LANES == 8) begin
        row_y[slot] = base_y + 3'(slot);
        row_z[slot] = base_z + {2'd0, phase};
      end else if (LANES == 4) begin
        row_y[slot] = base_y + {2'd0, phase};
        row_z[slot] = base_z;
      end else begin
        row_y[slot] = base_y;
        row_z[slot] = base_z;
      end
    end
  end

  // y and z weights of each row
  function automatic logic [17:0] entry(input logic [107:0] set, input logic [2:0] index);
    case (index)
      3'd0: entry = set[17:0];
      3'd1: entry = set[35:18];
      3'd2: entry = set[53:36];
      3'd3: entry = set[71:54];
      3'd4: entry = set[89:72];
      default: entry = set[107:90];
    endcase
  endfunction

  always_ff @(posedge apply_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      weight_y[slot] <= entry(theta_y, row_y[slot]);
      slope_y[slot] <= entry(dtheta_y, row_y[slot]);
      weight_z[slot] <= entry(theta_z, row_z[slot]);
      slope_z[slot] <= entry(dtheta_z, row_z[slot]);
    end
  end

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

  // y-z weight products in two halves of the second factor, then rounded half up
  always_ff @(posedge apply_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      weight_yz_low[slot] <= weight_y[slot] * weight_z[slot][8:0];
      weight_yz_high[slot] <= weight_y[slot] * weight_z[slot][17:9];
      slope_yz_low[slot] <= $signed(slope_y[slot]) * $signed({1'b0, weight_z[slot][8:0]});
      slope_yz_high[slot] <= $signed(slope_y[slot]) * $signed({1'b0, weight_z[slot][17:9]});
      weight_slope_z_low[slot] <= $signed({1'b0, weight_y[slot]}) * $signed({1'b0, slope_z[slot][8:0]});
      weight_slope_z_high[slot] <= $signed({1'b0, weight_y[slot]}) * $signed(slope_z[slot][17:9]);
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      weight_yz_full[slot] = {weight_yz_high[slot], 9'd0} + {9'd0, weight_yz_low[slot]} + 36'd131072;
      slope_yz_full[slot] = {slope_yz_high[slot], 9'd0} + {{9{slope_yz_low[slot][27]}}, slope_yz_low[slot]} + 37'd131072;
      weight_slope_z_full[slot] = {weight_slope_z_high[slot], 9'd0} + {{9{weight_slope_z_low[slot][27]}}, weight_slope_z_low[slot]} + 37'd131072;
    end
  end

  always_ff @(posedge apply_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      weight_yz[slot][0] <= booth_digits({1'b0, weight_yz_full[slot][26:18]});
      weight_yz[slot][1] <= booth_digits({1'b0, weight_yz_full[slot][35:27]});
      slope_yz[slot][0] <= booth_digits({1'b0, slope_yz_full[slot][26:18]});
      slope_yz[slot][1] <= booth_digits({slope_yz_full[slot][35], slope_yz_full[slot][35:27]});
      weight_slope_z[slot][0] <= booth_digits({1'b0, weight_slope_z_full[slot][26:18]});
      weight_slope_z[slot][1] <= booth_digits({weight_slope_z_full[slot][35], weight_slope_z_full[slot][35:27]});
    end
  end

  // five booth rows and their negation carries
  function automatic logic [56:0] booth_product(input logic [47:0] multiplicand, input logic [14:0] digits);
    logic [56:0] value;
    logic [56:0] row;
    logic [56:0] carries;
    value = {{9{multiplicand[47]}}, multiplicand};
    carries = '0;
    booth_product = '0;
    for (int digit = 0; digit < 5; digit++) begin
      row = ({57{digits[3 * digit]}} & value) | ({57{digits[3 * digit + 1]}} & {value[55:0], 1'b0});
      row = row ^ {57{digits[3 * digit + 2]}};
      booth_product = booth_product + (row << (2 * digit));
      carries[2 * digit] = digits[3 * digit + 2];
    end
    booth_product = booth_product + carries;
  endfunction

  // row sum times the y-z products, in two halves of the weight
  always_ff @(posedge apply_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      x_low[slot] <= booth_product(row_derivative[slot], weight_yz[slot][0]);
      x_high[slot] <= booth_product(row_derivative[slot], weight_yz[slot][1]);
      e_low[slot] <= booth_product(row_weighted[0][slot], weight_yz[slot][0]);
      e_high[slot] <= booth_product(row_weighted[0][slot], weight_yz[slot][1]);
      y_low[slot] <= booth_product(row_weighted[1][slot], slope_yz[slot][0]);
      y_high[slot] <= booth_product(row_weighted[1][slot], slope_yz[slot][1]);
      z_low[slot] <= booth_product(row_weighted[2][slot], weight_slope_z[slot][0]);
      z_high[slot] <= booth_product(row_weighted[2][slot], weight_slope_z[slot][1]);
    end
  end

  // accumulators
  if (SLOTS == 1) begin : one_row
    logic [65:0] add_x;
    logic [65:0] add_y;
    logic [65:0] add_z;
    logic [65:0] add_e;

    // The accumulator enters above the 18 (or 17) truncated fraction bits,
    // so one sum joins the halves and still truncates the row's product alone.
    assign add_x = (product_first ? 66'd0 : {sum_x, 18'd0}) + {x_high[0], 9'd0} + {{9{x_low[0][56]}}, x_low[0]};
    assign add_y = (product_first ? 66'd0 : {sum_y[47], sum_y, 17'd0}) + {y_high[0], 9'd0} + {{9{y_low[0][56]}}, y_low[0]};
    assign add_z = (product_first ? 66'd0 : {sum_z[47], sum_z, 17'd0}) + {z_high[0], 9'd0} + {{9{z_low[0][56]}}, z_low[0]};
    assign add_e = (product_first ? 66'd0 : {sum_e, 18'd0}) + {e_high[0], 9'd0} + {{9{e_low[0][56]}}, e_low[0]};

    always_ff @(posedge apply_clk) begin
      if (product_valid) begin
        sum_x <= add_x[65:18];
        sum_y <= add_y[64:17];
        sum_z <= add_z[64:17];
        sum_e <= add_e[65:18];
      end
    end

    assign accumulate_valid = product_valid;
    assign accumulate_last = product_last;
  end else begin : two_rows
    logic                   term_valid;
    logic                   term_first;
    logic                   term_last;
    logic [SLOTS-1:0][65:0] full_x;
    logic [SLOTS-1:0][65:0] full_y;
    logic [SLOTS-1:0][65:0] full_z;
    logic [SLOTS-1:0][65:0] full_e;
    logic [SLOTS-1:0][47:0] term_x;
    logic [SLOTS-1:0][47:0] term_y;
    logic [SLOTS-1:0][47:0] term_z;
    logic [SLOTS-1:0][47:0] term_e;

    // two rows a cycle, so each row's product is truncated before they are added
    always_ff @(posedge clk) begin
      if (rst) begin
        term_valid <= 1'b0;
      end else begin
        term_valid <= product_valid;
      end
    end

    always_ff @(posedge clk) begin
      term_first <= product_first;
      term_last <= product_last;
    end

    always_comb begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        full_x[slot] = {x_high[slot], 9'd0} + {{9{x_low[slot][56]}}, x_low[slot]};
        full_y[slot] = {y_high[slot], 9'd0} + {{9{y_low[slot][56]}}, y_low[slot]};
        full_z[slot] = {z_high[slot], 9'd0} + {{9{z_low[slot][56]}}, z_low[slot]};
        full_e[slot] = {e_high[slot], 9'd0} + {{9{e_low[slot][56]}}, e_low[slot]};
      end
    end

    always_ff @(posedge apply_clk) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        term_x[slot] <= full_x[slot][65:18];
        term_y[slot] <= full_y[slot][64:17];
        term_z[slot] <= full_z[slot][64:17];
        term_e[slot] <= full_e[slot][65:18];
      end
    end

    always_ff @(posedge apply_clk) begin
      if (term_valid) begin
        sum_x <= (term_first ? 48'd0 : sum_x) + term_x[0] + term_x[1];
        sum_y <= (term_first ? 48'd0 : sum_y) + term_y[0] + term_y[1];
        sum_z <= (term_first ? 48'd0 : sum_z) + term_z[0] + term_z[1];
        sum_e <= (term_first ? 48'd0 : sum_e) + term_e[0] + term_e[1];
      end
    end

    assign accumulate_valid = term_valid;
    assign accumulate_last = term_last;
  end

  // particle fields for the finish, taken with its last rows
  always_ff @(posedge apply_clk) begin
    if (row_valid & row_last) begin
      charge <= particle_charge;
      tag <= particle_tag;
      end_of_step <= particle_end_of_step;
      order6 <= particle_order6;
    end
  end

endmodule

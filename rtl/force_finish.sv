module force_finish (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic signed [47:0] acc_x,
  input  logic signed [47:0] acc_y,
  input  logic signed [47:0] acc_z,
  input  logic signed [47:0] acc_e,
  input  logic signed [23:0] charge,
  input  logic [15:0]        tag,
  input  logic               end_of_step,
  input  logic               order6,
  output logic               out_valid,
  output logic [127:0]       out_record,
  input  logic               empty_step,
  input  logic               energy_clear,
  output logic [63:0]        energy_sum,
  output logic [31:0]        particle_count,
  output logic [63:0]        step_energy,
  output logic [31:0]        step_count,
  output logic               saturation_seen
);

  // stage of each sum: operand in cycles 0 to 3, multiply in 1 to 4, add in 2 to 5, round in 3 to 6
  logic [7:1]         valid_delay;
  logic signed [47:0] held_y;
  logic signed [47:0] held_z;
  logic signed [47:0] held_e;
  logic signed [23:0] held_charge;
  logic signed [47:0] multiplicand;
  logic signed [36:0] partial [4];
  logic signed [71:0] product;
  logic signed [41:0] quotient;
  logic               round_up;
  logic signed [42:0] negated;
  logic signed [31:0] force_value;
  logic               force_saturated;
  logic signed [41:0] energy_value;
  logic [31:0]        force_x;
  logic [31:0]        force_y;
  logic [31:0]        force_z;
  logic [15:0]        held_tag;
  logic               held_end_of_step;
  logic               held_order6;
  logic               saturated;
  logic [63:0]        energy_total;
  logic               step_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[6:1], in_valid};
    end
  end

  assign out_valid = valid_delay[7];

  // the held inputs serve one sum until its record leaves
  sum_spacing : assert property (@(posedge clk) disable iff (rst !== 1'b0) !in_valid || (valid_delay[6:1] == '0));

  // inputs held for the later products
  always_ff @(posedge clk) begin
    if (in_valid) begin
      held_y <= acc_y;
      held_z <= acc_z;
      held_e <= acc_e;
      held_charge <= charge;
      held_tag <= tag;
      held_end_of_step <= end_of_step;
      held_order6 <= order6;
    end
  end

  // The operand is registered to keep the select of the four sums out of
  // the product stage. The held charge serves all four products.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      multiplicand <= acc_x;
    end else if (valid_delay[1]) begin
      multiplicand <= held_y;
    end else if (valid_delay[2]) begin
      multiplicand <= held_z;
    end else if (valid_delay[3]) begin
      multiplicand <= held_e;
    end
  end

  // shared multiplier, four 12-bit slices of the operand
  always_ff @(posedge clk) begin
    partial[0] <= $signed({1'b0, multiplicand[11:0]}) * held_charge;
    partial[1] <= $signed({1'b0, multiplicand[23:12]}) * held_charge;
    partial[2] <= $signed({1'b0, multiplicand[35:24]}) * held_charge;
    partial[3] <= $signed(multiplicand[47:36]) * held_charge;
  end

  always_ff @(posedge clk) begin
    product <= 72'(partial[0]) + (72'(partial[1]) <<< 12) + (72'(partial[2]) <<< 24) + (72'(partial[3]) <<< 36);
  end

  // rounding to nearest even at 30 fraction bits
  assign quotient = product[71:30];
  assign round_up = product[29] & (product[30] | (product[28:0] != 29'd0));

  // the force is the negated product, and negation commutes with this rounding
  assign negated = ~43'(quotient) + 43'(!round_up);
  assign force_saturated = (negated[42:31] != {12{negated[31]}});

  always_comb begin
    if (!force_saturated) begin
      force_value = negated[31:0];
    end else if (negated[42]) begin
      force_value = 32'sh80000000;
    end else begin
      force_value = 32'sh7fffffff;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_delay[3]) begin
      force_x <= force_value;
      saturated <= force_saturated;
    end
    if (valid_delay[4]) begin
      force_y <= force_value;
      saturated <= saturated | force_saturated;
    end
    if (valid_delay[5]) begin
      force_z <= force_value;
      saturated <= saturated | force_saturated;
    end
    if (valid_delay[6]) begin
      energy_value <= quotient + 42'(round_up);
    end
  end

  assign out_record = {13'd0, saturated, held_order6, held_end_of_step, held_tag, force_z, force_y, force_x};

  // An empty step comes only with the pipeline empty, so never with a record.
  empty_step_alone : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(empty_step && out_valid));

  // energy sum and count advance with the record; a clear in the same cycle wins,
  // and so it does for the sticky flag of a saturated record
  assign energy_total = energy_sum + (out_valid ? 64'(energy_value) : 64'd0);
  assign step_end = (out_valid & held_end_of_step) | empty_step;

  always_ff @(posedge clk) begin
    if (rst || energy_clear) begin
      energy_sum <= 64'd0;
      particle_count <= 32'd0;
      step_energy <= 64'd0;
      step_count <= 32'd0;
      saturation_seen <= 1'b0;
    end else begin
      if (out_valid) begin
        particle_count <= particle_count + 32'd1;
      end
      if (out_valid && saturated) begin
        saturation_seen <= 1'b1;
      end
      if (step_end) begin
        energy_sum <= 64'd0;
        step_energy <= energy_total;
        step_count <= step_count + 32'd1;
      end else if (out_valid) begin
        energy_sum <= energy_total;
      end
    end
  end

endmodule

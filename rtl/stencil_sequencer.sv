module stencil_sequencer #(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              enable,
  input  logic              order6,
  input  logic              retire_command,

  input  logic              head_valid,
  input  logic [113:0]      head_data,
  output logic              head_pop,

  input  logic              weights_ready,
  output logic              weights_start,
  input  logic              weights_valid,
  output logic              weights_take,
  input  logic [107:0]      next_theta_x,
  input  logic [107:0]      next_dtheta_x,
  input  logic [107:0]      next_theta_y,
  input  logic [107:0]      next_dtheta_y,
  input  logic [107:0]      next_theta_z,
  input  logic [107:0]      next_dtheta_z,
  output logic [107:0]      theta_x,
  output logic [107:0]      dtheta_x,
  output logic [107:0]      theta_y,
  output logic [107:0]      dtheta_y,
  output logic [107:0]      theta_z,
  output logic [107:0]      dtheta_z,

  input  logic              grid_loaded,
  output logic              grid_retire,
  output logic              empty_step,
  output logic [7:0]        read_enable,
  output logic [7:0][7:0]   read_address,
  output logic [7:0]        read_half,

  output logic              bank_valid,
  output logic [2:0]        bank_select,
  output logic [1:0]        lane_pair,
  output logic              lane_product_valid,
  output logic              reduce_valid,
  output logic              reduce_first,
  output logic              reduce_last,
  output logic              row_select_valid,
  output logic [2:0]        row_select_y,
  output logic [2:0]        row_select_z,
  output logic              row_valid,
  output logic              row_first,
  output logic              row_last,

  output logic [23:0]       particle_charge,
  output logic [15:0]       particle_tag,
  output logic              particle_end_of_step,
  output logic              particle_order6,

  input  logic              record_written,
  input  logic              record_sent,
  input  logic              record_end_of_step,
  output logic              busy
);

  // The result memory holds 256 records and its output register one more.
  localparam logic [8:0] RESULT_ROOM = 9'd257;

  // The weight unit presents a set 9 (order 4) or 15 (order 6) cycles after
  // its start, and the active particle takes its set three cycles after the
  // advance. The advance may therefore come before the set is valid, once
  // the particle has waited this many cycles after its start. These follow
  // the weight unit's latency, and the assertion below checks them.
  localparam logic [4:0] WEIGHT_AGE_4 = 5'd5;
  localparam logic [4:0] WEIGHT_AGE_6 = 5'd11;

  // particle that has left the queue
  logic         pending_valid;
  logic         pending_order6;
  logic [4:0]   pending_age;
  logic [2:0]   pending_parity;
  logic [1:0][2:0] pending_base_x;
  logic [1:0][2:0] pending_base_y;
  logic [1:0][2:0] pending_base_z;
  logic [23:0]  pending_charge;
  logic [15:0]  pending_tag;
  logic         pending_end_of_step;

  // particle being read
  logic         active_valid;
  logic         active_first;
  logic         active_order6;
  logic [2:0]   active_parity;
  logic [1:0][2:0] active_base_x;
  logic [1:0][2:0] active_base_y;
  logic [1:0][2:0] active_base_z;
  logic [23:0]  active_charge;
  logic [15:0]  active_tag;
  logic         active_end_of_step;

  // stencil walk
  logic [1:0]   pair_x;
  logic [1:0]   pair_y;
  logic [1:0]   pair_z;
  logic         offset_y;
  logic         offset_z;

  logic         take_due;
  logic         marker;
  logic         particle_pop;
  logic         end_pending;
  logic         retire_pending;
  logic [8:0]   outstanding;
  logic [8:0]   outstanding_next;
  logic         room;
  logic         room_next;
  logic         sent;
  logic [3:0]   in_flight;

  logic [3:0]   origin_x;
  logic [3:0]   origin_y;
  logic [3:0]   origin_z;
  logic         weights_due;
  logic         advance;
  logic [1:0]   last_pair;
  logic         pair_x_last;
  logic         pair_y_last;
  logic         pair_z_last;
  logic         offset_y_last;
  logic         offset_z_last;
  logic         group_first;
  logic         group_last;
  logic         read_last;
  logic         retire_now;
  logic         flagged_taken;
  logic [1:0][2:0] half_x;
  logic [1:0][2:0] half_y;
  logic [1:0][2:0] half_z;
  logic [7:0]   enable_next;
  logic [7:0][7:0] address_next;
  logic [7:0]   half_next;
  logic [2:0]   select_next;
  logic         weight_clk;
  logic [107:0] copy_theta_x;
  logic [107:0] copy_dtheta_x;

  // read pipeline control, by stage
  logic         read_valid;
  logic         take_read;
  logic         take_bank;
  logic [2:0]   select_read;
  logic [1:0]   pair_read;
  logic [2:0]   row_y_read;
  logic [2:0]   row_z_read;
  logic [4:1]   pair_first;
  logic [4:1]   pair_last;
  logic [4:1]   first_group;
  logic [4:1]   last_group;
  logic [4:2]   stage_valid;

  // leaving the queue
  assign weights_due = pending_order6 ? (pending_age >= WEIGHT_AGE_6) : (pending_age >= WEIGHT_AGE_4);
  assign advance = pending_valid & ((weights_valid & ~take_due) | weights_due) & (~active_valid | read_last);

  // The weight unit may start the next particle while the active one has
  // not yet taken its set, because it holds its first write until the take.
  // An empty-step record leaves only once every record ahead of it has been
  // written, so that it closes the energy of its step in order.
  assign marker = head_data[113];
  assign head_pop = head_valid & enable & grid_loaded & ~pending_valid & ~retire_pending & ~end_pending &
                    (marker ? ~busy : (weights_ready & room));
  assign particle_pop = head_pop & ~marker;
  assign weights_start = particle_pop;

  assign origin_x = head_data[23:20] - (order6 ? 4'd5 : 4'd3);
  assign origin_y = head_data[47:44] - (order6 ? 4'd5 : 4'd3);
  assign origin_z = head_data[71:68] - (order6 ? 4'd5 : 4'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else if (particle_pop) begin
      pending_valid <= 1'b1;
    end else if (advance) begin
      pending_valid <= 1'b0;
    end
  end

  // Half coordinates of the first even (index 0) and odd (index 1) point
  // along each axis, so that a bank of either parity adds only its pair count.
  always_ff @(posedge clk) begin
    if (particle_pop) begin
      pending_order6 <= order6;
      pending_age <= 5'd0;
      pending_parity <= {origin_z[0], origin_y[0], origin_x[0]};
      pending_base_x[1] <= origin_x[3:1];
      pending_base_x[0] <= origin_x[3:1] + {2'd0, origin_x[0]};
      pending_base_y[1] <= origin_y[3:1];
      pending_base_y[0] <= origin_y[3:1] + {2'd0, origin_y[0]};
      pending_base_z[1] <= origin_z[3:1];
      pending_base_z[0] <= origin_z[3:1] + {2'd0, origin_z[0]};
      pending_charge <= head_data[95:72];
      pending_tag <= head_data[111:96];
      pending_end_of_step <= head_data[112];
    end else if (pending_age != 5'h1f) begin
      pending_age <= pending_age + 5'd1;
    end
  end

  // walk of the active particle
  assign last_pair = active_order6 ? 2'd2 : 2'd1;
  assign pair_x_last = pair_x == last_pair;
  assign pair_y_last = pair_y == last_pair;
  assign pair_z_last = pair_z == last_pair;
  assign offset_y_last = (LANES != 2) | offset_y;
  assign offset_z_last = (LANES == 8) | offset_z;
  assign group_first = (pair_y == 2'd0) & (pair_z == 2'd0) & ~offset_y & ~offset_z;
  assign group_last = pair_y_last & pair_z_last & offset_y_last & offset_z_last;
  assign read_last = active_valid & pair_x_last & group_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_valid <= 1'b0;
    end else if (advance) begin
      active_valid <= 1'b1;
    end else if (read_last) begin
      active_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      active_first <= 1'b1;
      active_order6 <= pending_order6;
      active_parity <= pending_parity;
      active_base_x <= pending_base_x;
      active_base_y <= pending_base_y;
      active_base_z <= pending_base_z;
      active_charge <= pending_charge;
      active_tag <= pending_tag;
      active_end_of_step <= pending_end_of_step;
      pair_x <= 2'd0;
      pair_y <= 2'd0;
      pair_z <= 2'd0;
      offset_y <= 1'b0;
      offset_z <= 1'b0;
    end else if (active_valid) begin
      active_first <= 1'b0;
      pair_x <= pair_x_last ? 2'd0 : pair_x + 2'd1;
      if (pair_x_last) begin
        if (LANES == 2) begin
          offset_y <= ~offset_y;
        end
        if (offset_y_last) begin
          if (LANES != 8) begin
            offset_z <= ~offset_z;
          end
          if (offset_z_last) begin
            pair_y <= pair_y_last ? 2'd0 : pair_y + 2'd1;
            if (pair_y_last) begin
              pair_z <= pair_z_last ? 2'd0 : pair_z + 2'd1;
            end
          end
        end
      end
    end
  end

  // bank addresses with the skewed word map
  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      half_x[parity] = active_base_x[parity] + {1'b0, pair_x};
      half_y[parity] = active_base_y[parity] + {1'b0, pair_y};
      half_z[parity] = active_base_z[parity] + {1'b0, pair_z};
    end
    for (int bank = 0; bank < 8; bank++) begin
      enable_next[bank] = active_valid;
      if (LANES != 8) begin
        enable_next[bank] = enable_next[bank] & ((bank[2] ^ active_parity[2]) == offset_z);
      end
      if (LANES == 2) begin
        enable_next[bank] = enable_next[bank] & ((bank[1] ^ active_parity[1]) == offset_y);
      end
      address_next[bank] = {half_z[bank[2]],
                            half_y[bank[1]],
                            half_x[bank[0]][2:1] ^ {half_z[bank[2]][0], half_y[bank[1]][0]}};
      half_next[bank] = half_x[bank[0]][0];
    end
    select_next = active_parity ^ {(LANES != 8) & offset_z, (LANES == 2) & offset_y, 1'b0};
  end

  // address stage
  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 8'd0;
      read_valid <= 1'b0;
      take_read <= 1'b0;
    end else begin
      read_enable <= enable_next;
      read_valid <= active_valid;
      take_read <= active_valid & active_first;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= address_next;
    read_half <= half_next;
    select_read <= select_next;
    pair_read <= pair_x;
    row_y_read <= {pair_y, 1'b0} + {2'd0, (LANES == 2) & offset_y};
    row_z_read <= {pair_z, 1'b0} + {2'd0, (LANES != 8) & offset_z};
    pair_first[1] <= pair_x == 2'd0;
    pair_last[1] <= pair_x_last;
    first_group[1] <= group_first;
    last_group[1] <= group_last;
  end

  // later stages: bank read, lane products, x reduction, row sums
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 3'd0;
      take_bank <= 1'b0;
      row_select_valid <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[3:2], read_valid};
      take_bank <= take_read;
      row_select_valid <= read_valid & pair_last[1];
      row_valid <= stage_valid[4] & pair_last[4];
    end
  end

  always_ff @(posedge clk) begin
    bank_select <= select_read;
    lane_pair <= pair_read;
    row_select_y <= row_y_read;
    row_select_z <= row_z_read;
    pair_first[4:2] <= pair_first[3:1];
    pair_last[4:2] <= pair_last[3:1];
    first_group[4:2] <= first_group[3:1];
    last_group[4:2] <= last_group[3:1];
    row_first <= first_group[4];
    row_last <= last_group[4];
  end

  assign bank_valid = stage_valid[2];
  assign lane_product_valid = stage_valid[3];
  assign reduce_valid = stage_valid[4];
  assign reduce_first = pair_first[4];
  assign reduce_last = pair_last[4];

  // Weight set of the active particle, taken in the bank stage of its first
  // read. The lanes select that read's weights from the weight unit itself.
  assign weights_take = take_bank;
  assign theta_x = take_bank ? next_theta_x : copy_theta_x;
  assign dtheta_x = take_bank ? next_dtheta_x : copy_dtheta_x;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_due <= 1'b0;
    end else if (advance) begin
      take_due <= 1'b1;
    end else if (take_bank) begin
      take_due <= 1'b0;
    end
  end

  // the set must be valid when it is taken
  weights_in_time : assert property (@(posedge clk) disable iff (rst !== 1'b0) !weights_take || weights_valid);

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (take_bank),
    .test_enable (scan_en),
    .gclk        (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    copy_theta_x <= next_theta_x;
    copy_dtheta_x <= next_dtheta_x;
    theta_y <= next_theta_y;
    dtheta_y <= next_dtheta_y;
    theta_z <= next_theta_z;
    dtheta_z <= next_dtheta_z;
  end

  // particle fields for the finish, held until the next particle's last read
  always_ff @(posedge clk) begin
    if (read_last) begin
      particle_charge <= active_charge;
      particle_tag <= active_tag;
      particle_end_of_step <= active_end_of_step;
      particle_order6 <= active_order6;
    end
  end

  // A flagged particle or an empty step holds back the queue until the grid
  // is retired. A grid stays loaded until no record gathered against it can
  // be lost to a core reset alone: the flagged particle retires it once its
  // force record has been taken on force_out, and the retire command once
  // every particle that left the queue before it has had its record taken.
  // Every record ahead of the flagged one leaves first, and none behind it
  // is gathered before the retirement, so the flag on the port names it.
  // The take is registered, and the retirement acts at the next edge even
  // if a core reset asserts at the take, since the grid state keeps it.
  always_ff @(posedge clk) begin
    flagged_taken <= record_sent & record_end_of_step;
  end

  // The room count holds every particle that has left the queue until its
  // record has been taken, so at zero none is in flight.
  assign retire_now = retire_pending & (outstanding == 9'd0);
  assign grid_retire = flagged_taken | retire_now | empty_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_pending <= 1'b0;
      empty_step <= 1'b0;
    end else begin
      if (head_pop & (head_data[112] | marker)) begin
        end_pending <= 1'b1;
      end else if (grid_retire) begin
        end_pending <= 1'b0;
      end
      empty_step <= head_pop & marker;
    end
  end

  // A core reset alone loses the records that a taken retire command waits
  // for, so it drops the command and the grid stays loaded for the particles
  // that the tile sends again.
  always_ff @(posedge clk) begin
    if (rst) begin
      retire_pending <= 1'b0;
    end else begin
      retire_pending <= grid_loaded & ((retire_pending & ~retire_now) | retire_command);
    end
  end

  // Result queue room. A record that leaves on the port is counted a cycle
  // late, which only delays the room it frees. The late pop selects among
  // counts and limits that are formed from the registers.
  always_comb begin
    case ({particle_pop, sent})
      2'b10: begin
        outstanding_next = outstanding + 9'd1;
        room_next = outstanding < RESULT_ROOM - 9'd1;
      end
      2'b01: begin
        outstanding_next = outstanding - 9'd1;
        room_next = outstanding <= RESULT_ROOM;
      end
      default: begin
        outstanding_next = outstanding;
        room_next = outstanding < RESULT_ROOM;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 9'd0;
      room <= 1'b1;
      sent <= 1'b0;
      in_flight <= 4'd0;
    end else begin
      sent <= record_sent;
      outstanding <= outstanding_next;
      room <= room_next;
      in_flight <= in_flight + {3'd0, particle_pop} - {3'd0, record_written};
    end
  end

  assign busy = in_flight != 4'd0;

endmodule

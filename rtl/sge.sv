module sge #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         cfg_phase,

  input  logic         part_in_valid,
  output logic         part_in_ready,
  input  logic [127:0] part_in_data,

  input  logic         grid_in_valid,
  output logic         grid_in_ready,
  input  logic [127:0] grid_in_data,

  output logic         force_out_valid,
  input  logic         force_out_ready,
  output logic [127:0] force_out_data,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [7:0]   s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // eight parity banks keep every lane busy only with 2, 4 or 8 lanes
  if (LANES != 2 && LANES != 4 && LANES != 8) begin : lanes_check
    $error("sge: LANES is %0d, but only 2, 4 and 8 lanes are supported", LANES);
  end

  localparam int SLOTS = (LANES == 8) ? 2 : 1;

  // clocks and resets
  logic                   cfg_clk;
  logic                   core_rst;
  logic                   cfg_rst;
  logic                   grid_reset;

  // configuration
  logic                   enable;
  logic                   order6;
  logic                   cmd_grid_retire;
  logic                   cmd_grid_clear;
  logic                   cmd_energy_clear;
  logic                   command_waiting;
  logic                   command_taken;
  logic                   retire_writing;
  logic                   retire_dropped;
  logic                   command_take;
  logic                   retire_command;
  logic                   clear_command;
  logic                   energy_clear;

  // particle queue
  logic                   particle_ready;
  logic                   head_valid;
  logic [113:0]           head_data;
  logic                   head_pop;
  logic                   pq_empty;

  // weights
  logic                   weights_ready;
  logic                   weights_start;
  logic                   weights_valid;
  logic                   weights_take;
  logic [107:0]           next_theta_x;
  logic [107:0]           next_dtheta_x;
  logic [107:0]           next_theta_y;
  logic [107:0]           next_dtheta_y;
  logic [107:0]           next_theta_z;
  logic [107:0]           next_dtheta_z;
  logic [107:0]           theta_x;
  logic [107:0]           dtheta_x;
  logic [107:0]           theta_y;
  logic [107:0]           dtheta_y;
  logic [107:0]           theta_z;
  logic [107:0]           dtheta_z;

  // grid
  logic                   beat_ready;
  logic [1:0]             grid_state;
  logic [10:0]            beat_count;
  logic                   grid_retire;
  logic                   empty_step;
  logic [7:0]             read_enable;
  logic [7:0][7:0]        read_address;
  logic [7:0]             read_half;
  logic [7:0][31:0]       bank_data;

  // gather pipeline
  logic                   bank_valid;
  logic [2:0]             bank_select;
  logic [1:0]             lane_pair;
  logic                   lane_product_valid;
  logic                   reduce_valid;
  logic                   reduce_first;
  logic                   reduce_last;
  logic                   row_select_valid;
  logic [2:0]             row_select_y;
  logic [2:0]             row_select_z;
  logic                   row_valid;
  logic                   row_first;
  logic                   row_last;
  logic [LANES-1:0][31:0] lane_data;
  logic [LANES-1:0][40:0] weighted_low;
  logic [LANES-1:0][40:0] weighted_high;
  logic [LANES-1:0][40:0] derivative_low;
  logic [LANES-1:0][40:0] derivative_high;
  logic [2:0][SLOTS-1:0][47:0] row_weighted;
  logic [SLOTS-1:0][47:0]      row_derivative;
  logic [23:0]            particle_charge;
  logic [15:0]            particle_tag;
  logic                   particle_end_of_step;
  logic                   particle_order6;
  logic                   gather_busy;

  // finish and results
  logic                   sum_valid;
  logic [47:0]            sum_x;
  logic [47:0]            sum_y;
  logic [47:0]            sum_z;
  logic [47:0]            sum_e;
  logic [23:0]            sum_charge;
  logic [15:0]            sum_tag;
  logic                   sum_end_of_step;
  logic                   sum_order6;
  logic                   record_valid;
  logic [127:0]           record;
  logic [63:0]            energy_sum;
  logic [31:0]            particle_count;
  logic [63:0]            step_energy;
  logic [31:0]            step_count;
  logic                   force_saturated;
  logic                   result_valid;
  logic                   rq_empty;

  clock_reset u_clock_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .cfg_phase (cfg_phase),
    .test_mode (test_mode),
    .cfg_clk   (cfg_clk),
    .core_rst  (core_rst),
    .cfg_rst   (cfg_rst)
  );

  // the grid survives a core reset alone
  assign grid_reset = core_rst & cfg_rst;

  // A command waits in the register file until the core, out of reset,
  // takes it for one cycle. The taken flag holds until the register file
  // has seen it and dropped the command, so a core reset in between cannot
  // take it twice.
  always_ff @(posedge clk) begin
    command_taken <= command_waiting & (command_taken | ~core_rst);
  end

  // A core reset alone drops a retire command that has not yet retired its
  // grid, since the records gathered against the grid are lost with the
  // queues. The sequencer drops a command that the core has taken. This flag
  // drops one whose write is under way or waits to be taken in any cycle of
  // the core reset: the core still takes the command after the release, and
  // the write is answered, but the grid is not retired.
  always_ff @(posedge clk) begin
    retire_dropped <= (retire_writing | (command_waiting & cmd_grid_retire)) &
                      (retire_dropped | core_rst);
  end

  assign command_take = command_waiting & ~command_taken & ~core_rst;
  assign retire_command = command_take & cmd_grid_retire & ~retire_dropped;
  assign clear_command = command_take & cmd_grid_clear;
  assign energy_clear = command_take & cmd_energy_clear;

  // handshake outputs leave their registers through the reset gate
  assign part_in_ready = particle_ready & ~core_rst;
  assign grid_in_ready = beat_ready & ~core_rst;
  assign force_out_valid = result_valid & ~core_rst;

  particle_queue u_particle_queue (
    .clk        (clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .in_valid   (part_in_valid),
    .in_data    (part_in_data),
    .in_ready   (particle_ready),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_pop   (head_pop),
    .empty      (pq_empty)
  );

  spline_weights u_spline_weights (
    .clk      (clk),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .start    (weights_start),
    .frac_x   (head_data[19:0]),
    .frac_y   (head_data[43:24]),
    .frac_z   (head_data[67:48]),
    .order6   (order6),
    .ready    (weights_ready),
    .out_valid(weights_valid),
    .out_take (weights_take),
    .theta_x  (next_theta_x),
    .dtheta_x (next_dtheta_x),
    .theta_y  (next_theta_y),
    .dtheta_y (next_dtheta_y),
    .theta_z  (next_theta_z),
    .dtheta_z (next_dtheta_z)
  );

  stencil_sequencer #(
    .LANES (LANES)
  ) u_stencil_sequencer (
    .clk                  (clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .enable               (enable),
    .order6               (order6),
    .retire_command       (retire_command),
    .head_valid           (head_valid),
    .head_data            (head_data),
    .head_pop             (head_pop),
    .weights_ready        (weights_ready),
    .weights_start        (weights_start),
    .weights_valid        (weights_valid),
    .weights_take         (weights_take),
    .next_theta_x         (next_theta_x),
    .next_dtheta_x        (next_dtheta_x),
    .next_theta_y         (next_theta_y),
    .next_dtheta_y        (next_dtheta_y),
    .next_theta_z         (next_theta_z),
    .next_dtheta_z        (next_dtheta_z),
    .theta_x              (theta_x),
    .dtheta_x             (dtheta_x),
    .theta_y              (theta_y),
    .dtheta_y             (dtheta_y),
    .theta_z              (theta_z),
    .dtheta_z             (dtheta_z),
    .grid_loaded          (grid_state == 2'd2),
    .grid_retire          (grid_retire),
    .empty_step           (empty_step),
    .read_enable          (read_enable),
    .read_address         (read_address),
    .read_half            (read_half),
    .bank_valid           (bank_valid),
    .bank_select          (bank_select),
    .lane_pair            (lane_pair),
    .lane_product_valid   (lane_product_valid),
    .reduce_valid         (reduce_valid),
    .reduce_first         (reduce_first),
    .reduce_last          (reduce_last),
    .row_select_valid     (row_select_valid),
    .row_select_y         (row_select_y),
    .row_select_z         (row_select_z),
    .row_valid            (row_valid),
    .row_first            (row_first),
    .row_last             (row_last),
    .particle_charge      (particle_charge),
    .particle_tag         (particle_tag),
    .particle_end_of_step (particle_end_of_step),
    .particle_order6      (particle_order6),
    .record_written       (record_valid),
    .record_sent          (force_out_valid & force_out_ready),
    .record_end_of_step   (force_out_data[112]),
    .busy                 (gather_busy)
  );

  grid_store u_grid_store (
    .clk          (clk),
    .core_reset   (core_rst),
    .grid_reset   (grid_reset),
    .scan_en      (scan_en),
    .beat_valid   (grid_in_valid),
    .beat_data    (grid_in_data),
    .beat_ready   (beat_ready),
    .retire       (grid_retire),
    .clear        (clear_command),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_half    (read_half),
    .read_data    (bank_data),
    .state        (grid_state),
    .beat_count   (beat_count)
  );

  bank_crossbar #(
    .LANES (LANES)
  ) u_bank_crossbar (
    .clk       (clk),
    .scan_en   (scan_en),
    .valid     (bank_valid),
    .select    (bank_select),
    .bank_data (bank_data),
    .lane_data (lane_data)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    gather_lane #(
      .OFFSET (lane % 2 == 1)
    ) u_gather_lane (
      .clk             (clk),
      .scan_en         (scan_en),
      .select_valid    (bank_valid),
      .pair            (lane_pair),
      .product_valid   (lane_product_valid),
      .theta_set       (theta_x),
      .dtheta_set      (dtheta_x),
      .grid_value      (lane_data[lane]),
      .weighted_low    (weighted_low[lane]),
      .weighted_high   (weighted_high[lane]),
      .derivative_low  (derivative_low[lane]),
      .derivative_high (derivative_high[lane])
    );
  end

  x_reduce #(
    .LANES (LANES)
  ) u_x_reduce (
    .clk             (clk),
    .scan_en         (scan_en),
    .valid           (reduce_valid),
    .first           (reduce_first),
    .last            (reduce_last),
    .second          (row_valid),
    .weighted_low    (weighted_low),
    .weighted_high   (weighted_high),
    .derivative_low  (derivative_low),
    .derivative_high (derivative_high),
    .row_weighted    (row_weighted),
    .row_derivative  (row_derivative)
  );

  yz_apply #(
    .LANES (LANES)
  ) u_yz_apply (
    .clk                  (clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .theta_y              (theta_y),
    .dtheta_y             (dtheta_y),
    .theta_z              (theta_z),
    .dtheta_z             (dtheta_z),
    .select_valid         (row_select_valid),
    .select_y             (row_select_y),
    .select_z             (row_select_z),
    .row_valid            (row_valid),
    .row_first            (row_first),
    .row_last             (row_last),
    .row_weighted         (row_weighted),
    .row_derivative       (row_derivative),
    .particle_charge      (particle_charge),
    .particle_tag         (particle_tag),
    .particle_end_of_step (particle_end_of_step),
    .particle_order6      (particle_order6),
    .sum_valid            (sum_valid),
    .sum_x                (sum_x),
    .sum_y                (sum_y),
    .sum_z                (sum_z),
    .sum_e                (sum_e),
    .charge               (sum_charge),
    .tag                  (sum_tag),
    .end_of_step          (sum_end_of_step),
    .order6               (sum_order6)
  );

  force_finish u_force_finish (
    .clk            (clk),
    .rst            (core_rst),
    .in_valid       (sum_valid),
    .acc_x          (sum_x),
    .acc_y          (sum_y),
    .acc_z          (sum_z),
    .acc_e          (sum_e),
    .charge         (sum_charge),
    .tag            (sum_tag),
    .end_of_step    (sum_end_of_step),
    .order6         (sum_order6),
    .out_valid      (record_valid),
    .out_record     (record),
    .empty_step     (empty_step),
    .energy_clear   (energy_clear),
    .energy_sum     (energy_sum),
    .particle_count (particle_count),
    .step_energy    (step_energy),
    .step_count     (step_count),
    .saturation_seen (force_saturated)
  );

  result_queue u_result_queue (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .write_valid (record_valid),
    .write_data  (record),
    .out_valid   (result_valid),
    .out_ready   (force_out_ready),
    .out_data    (force_out_data),
    .empty       (rq_empty)
  );

  axil_regs #(
    .LANES (LANES)
  ) u_axil_regs (
    .cfg_clk          (cfg_clk),
    .cfg_rst          (cfg_rst),
    .scan_en          (scan_en),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .enable           (enable),
    .order6           (order6),
    .cmd_grid_retire  (cmd_grid_retire),
    .cmd_grid_clear   (cmd_grid_clear),
    .cmd_energy_clear (cmd_energy_clear),
    .command_waiting  (command_waiting),
    .retire_writing   (retire_writing),
    .command_taken    (command_taken),
    .energy_sum       (energy_sum),
    .particle_count   (particle_count),
    .grid_state       (grid_state),
    .gather_busy      (gather_busy),
    .pq_empty         (pq_empty),
    .rq_empty         (rq_empty),
    .force_saturated  (force_saturated),
    .beat_count       (beat_count),
    .step_count       (step_count),
    .step_energy      (step_energy)
  );

  // chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule

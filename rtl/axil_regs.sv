module axil_regs #(
  parameter int LANES = 4
) (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        scan_en,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [7:0]  s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  output logic        enable,
  output logic        order6,
  output logic        cmd_grid_retire,
  output logic        cmd_grid_clear,
  output logic        cmd_energy_clear,
  output logic        command_waiting,
  output logic        retire_writing,
  input  logic        command_taken,

  input  logic [63:0] energy_sum,
  input  logic [31:0] particle_count,
  input  logic [1:0]  grid_state,
  input  logic        gather_busy,
  input  logic        pq_empty,
  input  logic        rq_empty,
  input  logic        force_saturated,
  input  logic [10:0] beat_count,
  input  logic [31:0] step_count,
  input  logic [63:0] step_energy
);

  localparam logic [5:0] WORD_CONTROL = 6'h00;
  localparam logic [5:0] WORD_COMMAND = 6'h01;
  localparam logic [5:0] WORD_ENERGY_LO = 6'h02;
  localparam logic [5:0] WORD_ENERGY_HI = 6'h03;
  localparam logic [5:0] WORD_PARTICLE_COUNT = 6'h04;
  localparam logic [5:0] WORD_STATUS = 6'h05;
  localparam logic [5:0] WORD_LANES = 6'h06;
  localparam logic [5:0] WORD_STEP_COUNT = 6'h07;
  localparam logic [5:0] WORD_STEP_ENERGY_LO = 6'h08;
  localparam logic [5:0] WORD_STEP_ENERGY_HI = 6'h09;

  // each ready and valid register is forced low while the reset is asserted
  logic        awready_held;
  logic        wready_held;
  logic        bvalid_held;
  logic        arready_held;
  logic        rvalid_held;

  logic        write_address_taken;
  logic        write_data_taken;
  logic        write_now;
  logic        read_address_taken;
  logic [5:0]  write_word;
  logic [2:0]  write_bits;
  logic        write_strobe;
  logic [31:0] read_value;
  logic [31:0] energy_high_latched;
  logic [63:0] step_energy_latched;
  logic        control_write;
  logic        command_write;
  logic        command_done;

  logic        address_clock;
  logic        data_clock;
  logic        read_clock;
  logic        energy_high_clock;
  logic        step_energy_clock;
  logic        control_clock;

  assign s_axil_awready = awready_held & ~cfg_rst;
  assign s_axil_wready = wready_held & ~cfg_rst;
  assign s_axil_bvalid = bvalid_held & ~cfg_rst;
  assign s_axil_arready = arready_held & ~cfg_rst;
  assign s_axil_rvalid = rvalid_held & ~cfg_rst;
  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  assign write_address_taken = s_axil_awvalid & s_axil_awready;
  assign write_data_taken = s_axil_wvalid & s_axil_wready;
  assign read_address_taken = s_axil_arvalid & s_axil_arready;

  // A write is done once address and data are both held and no response is
  // pending. A command write is answered only once the core has taken it.
  assign write_now = ~awready_held & ~wready_held & ~bvalid_held & ~command_waiting & ~cfg_rst;
  assign command_write = write_now & (write_word == WORD_COMMAND);
  assign command_done = command_waiting & command_taken;

  // a grid_retire command whose address and data are held, until the edge
  // that performs the write
  assign retire_writing = command_write & write_strobe & write_bits[0];

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      awready_held <= 1'b1;
      wready_held <= 1'b1;
      bvalid_held <= 1'b0;
    end else begin
      if (write_address_taken) begin
        awready_held <= 1'b0;
      end
      if (write_data_taken) begin
        wready_held <= 1'b0;
      end
      if ((write_now & ~command_write) | command_done) begin
        bvalid_held <= 1'b1;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        bvalid_held <= 1'b0;
        awready_held <= 1'b1;
        wready_held <= 1'b1;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      arready_held <= 1'b1;
      rvalid_held <= 1'b0;
    end else begin
      if (read_address_taken) begin
        arready_held <= 1'b0;
        rvalid_held <= 1'b1;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        rvalid_held <= 1'b0;
        arready_held <= 1'b1;
      end
    end
  end

  // holding registers, clocked only when they load
  clock_gate u_address_gate (
    .clk         (cfg_clk),
    .enable      (write_address_taken),
    .test_enable (scan_en),
    .gclk        (address_clock)
  );

  clock_gate u_data_gate (
    .clk         (cfg_clk),
    .enable      (write_data_taken),
    .test_enable (scan_en),
    .gclk        (data_clock)
  );

  always_ff @(posedge address_clock) begin
    write_word <= s_axil_awaddr[7:2];
  end

  always_ff @(posedge data_clock) begin
    write_bits <= s_axil_wdata[2:0];
    write_strobe <= s_axil_wstrb[0];
  end

  // register file
  assign control_write = write_now & write_strobe & (write_word == WORD_CONTROL);

  clock_gate u_control_gate (
    .clk         (cfg_clk),
    .enable      (control_write | cfg_rst),
    .test_enable (scan_en),
    .gclk        (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (cfg_rst) begin
      enable <= 1'b0;
      order6 <= 1'b0;
    end else begin
      enable <= write_bits[0];
      order6 <= write_bits[1];
    end
  end

  // commands held until the core takes them
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      command_waiting <= 1'b0;
      cmd_grid_retire <= 1'b0;
      cmd_grid_clear <= 1'b0;
      cmd_energy_clear <= 1'b0;
    end else if (command_write) begin
      command_waiting <= 1'b1;
      cmd_grid_retire <= write_strobe & write_bits[0];
      cmd_grid_clear <= write_strobe & write_bits[1];
      cmd_energy_clear <= write_strobe & write_bits[2];
    end else if (command_done) begin
      command_waiting <= 1'b0;
      cmd_grid_retire <= 1'b0;
      cmd_grid_clear <= 1'b0;
      cmd_energy_clear <= 1'b0;
    end
  end

  // read data, sampled at the edge that takes the address
  always_comb begin
    case (s_axil_araddr[7:2])
      WORD_CONTROL: read_value = {30'd0, order6, enable};
      WORD_ENERGY_LO: read_value = energy_sum[31:0];
      WORD_ENERGY_HI: read_value = energy_high_latched;
      WORD_PARTICLE_COUNT: read_value = particle_count;
      WORD_STATUS: read_value = {5'd0, beat_count, 10'd0, force_saturated, rq_empty, pq_empty, gather_busy, grid_state};
      WORD_LANES: read_value = 32'(LANES);
      WORD_STEP_COUNT: read_value = step_count;
      WORD_STEP_ENERGY_LO: read_value = step_energy_latched[31:0];
      WORD_STEP_ENERGY_HI: read_value = step_energy_latched[63:32];
      default: read_value = 32'd0;
    endcase
  end

  clock_gate u_read_gate (
    .clk         (cfg_clk),
    .enable      (read_address_taken),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  always_ff @(posedge read_clock) begin
    s_axil_rdata <= read_value;
  end

  // the high word of the energy sum is latched by the read of the low word
  clock_gate u_energy_high_gate (
    .clk         (cfg_clk),
    .enable      (cfg_rst | (read_address_taken & (s_axil_araddr[7:2] == WORD_ENERGY_LO))),
    .test_enable (scan_en),
    .gclk        (energy_high_clock)
  );

  always_ff @(posedge energy_high_clock) begin
    if (cfg_rst) begin
      energy_high_latched <= 32'd0;
    end else begin
      energy_high_latched <= energy_sum[63:32];
    end
  end

  // the step energy is latched by the read of the step count
  clock_gate u_step_energy_gate (
    .clk         (cfg_clk),
    .enable      (cfg_rst | (read_address_taken & (s_axil_araddr[7:2] == WORD_STEP_COUNT))),
    .test_enable (scan_en),
    .gclk        (step_energy_clock)
  );

  always_ff @(posedge step_energy_clock) begin
    if (cfg_rst) begin
      step_energy_latched <= 64'd0;
    end else begin
      step_energy_latched <= step_energy;
    end
  end

endmodule

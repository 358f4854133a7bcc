`timescale 1ns/1ps

module axil_regs_tb;

  localparam int LANES = 8;
  localparam logic [5:0] WORD_COMMAND = 6'h01;
  localparam logic [5:0] WORD_STEP_COUNT = 6'h07;

  logic        cfg_clk = 1'b0;
  logic        cfg_rst = 1'b1;
  logic        scan_en = 1'b0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [7:0]  awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [7:0]  araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        enable;
  logic        order6;
  logic        cmd_grid_retire;
  logic        cmd_grid_clear;
  logic        cmd_energy_clear;
  logic        command_waiting;
  logic        command_taken = 1'b0;
  logic [63:0] energy_sum = 64'h0123_4567_89ab_cdef;
  logic [31:0] particle_count = 32'd77;
  logic [1:0]  grid_state = 2'd2;
  logic        gather_busy = 1'b1;
  logic        pq_empty = 1'b0;
  logic        rq_empty = 1'b1;
  logic [10:0] beat_count = 11'd1024;
  logic [31:0] step_count = 32'd5;
  logic [63:0] step_energy = 64'h0fed_cba9_8765_4321;

  logic        clk = 1'b1;
  logic        core_rst = 1'b1;
  bit          core_hold = 1'b1;
  bit          random_core_resets = 1'b0;
  bit          live_steps = 1'b0;

  int          errors = 0;
  int          transfers = 0;
  int          commands [3] = '{0, 0, 0};
  int          late_commands = 0;
  int          cycles_waited = 0;
  bit          inject_fault = 1'b0;

  // port-level copies of the holding registers and of the latched step energy
  logic [5:0]  held_word = '0;
  logic [2:0]  held_bits = '0;
  logic        held_strobe = 1'b0;
  logic [2:0]  expected_command = '0;
  logic [63:0] latched_step_energy = '0;
  logic [31:0] accepted_read = '0;

  axil_regs #(.LANES(LANES)) dut (
    .cfg_clk          (cfg_clk),
    .cfg_rst          (cfg_rst),
    .scan_en          (scan_en),
    .s_axil_awvalid   (awvalid),
    .s_axil_awready   (awready),
    .s_axil_awaddr    (awaddr),
    .s_axil_wvalid    (wvalid),
    .s_axil_wready    (wready),
    .s_axil_wdata     (wdata),
    .s_axil_wstrb     (wstrb),
    .s_axil_bvalid    (bvalid),
    .s_axil_bready    (bready),
    .s_axil_bresp     (bresp),
    .s_axil_arvalid   (arvalid),
    .s_axil_arready   (arready),
    .s_axil_araddr    (araddr),
    .s_axil_rvalid    (rvalid),
    .s_axil_rready    (rready),
    .s_axil_rdata     (rdata),
    .s_axil_rresp     (rresp),
    .enable           (enable),
    .order6           (order6),
    .cmd_grid_retire  (cmd_grid_retire),
    .cmd_grid_clear   (cmd_grid_clear),
    .cmd_energy_clear (cmd_energy_clear),
    .command_waiting  (command_waiting),
    .command_taken    (command_taken),
    .energy_sum       (energy_sum),
    .particle_count   (particle_count),
    .grid_state       (grid_state),
    .gather_busy      (gather_busy),
    .pq_empty         (pq_empty),
    .rq_empty         (rq_empty),
    .beat_count       (beat_count),
    .step_count       (step_count),
    .step_energy      (step_energy),
    .force_saturated  (1'b0)
  );

  always #1 cfg_clk = ~cfg_clk;

  // core clock at twice the rate, rising with cfg_clk
  always #0.5 clk = ~clk;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // no transfer may complete while the reset is asserted
  always @(posedge cfg_clk) begin
    if (cfg_rst && ((awvalid && awready) || (wvalid && wready) || (bvalid && bready) || (arvalid && arready) || (rvalid && rready))) begin
      fail("a transfer completed during reset");
    end
    if (bvalid && bresp !== 2'b00) begin
      fail("bresp not OKAY");
    end
    if (rvalid && rresp !== 2'b00) begin
      fail("rresp not OKAY");
    end
  end

  // The core takes a waiting command in its first clk cycle out of reset and
  // keeps the taken flag up until the command is dropped, as the top level does.
  always @(posedge clk) begin
    if (command_waiting && !command_taken && !core_rst) begin
      if (cmd_grid_retire) commands[0]++;
      if (cmd_grid_clear) commands[1]++;
      if (cmd_energy_clear) commands[2]++;
      if (cycles_waited != 0) late_commands++;
    end
    cycles_waited = (command_waiting && !command_taken) ? cycles_waited + 1 : 0;
    command_taken <= command_waiting & (command_taken | ~core_rst);
  end

  // core resets of 1 to 12 clk cycles at random, or held by the test
  initial begin
    int remaining;
    remaining = 0;
    forever begin
      @(negedge clk);
      if (remaining == 0 && random_core_resets && $urandom_range(0, 20) == 0) remaining = $urandom_range(1, 12);
      core_rst = core_hold || remaining != 0;
      if (remaining != 0) remaining--;
    end
  end

  // Write responses and held commands against the ports. Any other register is
  // answered at the edge that performs the write, COMMAND only at the edge at
  // which the core has taken it.
  always @(posedge cfg_clk) begin
    bit performing;
    bit taking;
    bit expected_bvalid;
    bit expected_waiting;
    performing = !cfg_rst && !awready && !wready && !bvalid && !command_waiting;
    taking = !cfg_rst && command_waiting && command_taken;
    expected_bvalid = !cfg_rst && ((bvalid && !bready) || (performing && held_word != WORD_COMMAND) || taking);
    expected_waiting = !cfg_rst && ((performing && held_word == WORD_COMMAND) || (command_waiting && !command_taken));
    if (performing && held_word == WORD_COMMAND) expected_command = held_strobe ? held_bits : 3'd0;
    if (awvalid && awready) held_word = awaddr[7:2];
    if (wvalid && wready) begin
      held_bits = wdata[2:0];
      held_strobe = wstrb[0];
    end
    #0.1;
    if (bvalid !== expected_bvalid) begin
      fail($sformatf("bvalid %b, expected %b (write performed %b, command taken %b)", bvalid, expected_bvalid,
                     performing, taking));
    end
    if (command_waiting !== expected_waiting) begin
      fail($sformatf("command_waiting %b, expected %b", command_waiting, expected_waiting));
    end
    if (command_waiting && {cmd_energy_clear, cmd_grid_clear, cmd_grid_retire} !== expected_command) begin
      fail($sformatf("held command %b, expected %b", {cmd_energy_clear, cmd_grid_clear, cmd_grid_retire},
                     expected_command));
    end
  end

  // step energy latched by the edge that accepts a read of STEP_COUNT
  always @(posedge cfg_clk) begin
    if (arvalid && arready) begin
      case (araddr[7:2])
        6'h07: accepted_read = step_count;
        6'h08: accepted_read = latched_step_energy[31:0];
        6'h09: accepted_read = latched_step_energy[63:32];
        default: accepted_read = 32'bx;
      endcase
    end
    if (cfg_rst) begin
      latched_step_energy = '0;
    end else if (arvalid && arready && araddr[7:2] == WORD_STEP_COUNT) begin
      latched_step_energy = step_energy;
    end
  end

  // steps ending at random while the host reads
  always @(negedge cfg_clk) begin
    if (live_steps && $urandom_range(0, 2) == 0) begin
      step_count = step_count + 1;
      step_energy = {$urandom, $urandom};
    end
  end

  // address and data offered in either order, or together
  task automatic send_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int order);
    bit address_done;
    bit data_done;
    int guard;
    address_done = 1'b0;
    data_done = 1'b0;
    @(negedge cfg_clk);
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = (order != 2);
    wvalid = (order != 1);
    guard = 0;
    while (!(address_done && data_done)) begin
      @(posedge cfg_clk);
      if (awvalid && awready) address_done = 1'b1;
      if (wvalid && wready) data_done = 1'b1;
      @(negedge cfg_clk);
      if (address_done) awvalid = 1'b0;
      if (data_done) wvalid = 1'b0;
      if (address_done && !data_done) wvalid = 1'b1;
      if (data_done && !address_done) awvalid = 1'b1;
      guard++;
      if (guard > 20) begin
        fail("write not accepted");
        return;
      end
    end
    awaddr = 8'($urandom);
    wdata = $urandom;
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe, input int order,
                       input int response_delay);
    int guard;
    send_write(address, data, strobe, order);
    repeat (response_delay) begin
      @(negedge cfg_clk);
      if (awready || wready) fail("a new write was accepted before the response was taken");
    end
    bready = 1'b1;
    guard = 0;
    do begin
      @(posedge cfg_clk);
      guard++;
    end while (!bvalid && guard < 20);
    if (!bvalid) fail("no write response");
    @(negedge cfg_clk);
    bready = 1'b0;
    transfers++;
  endtask

  task automatic read(input logic [7:0] address, input int response_delay, output logic [31:0] data);
    int guard;
    @(negedge cfg_clk);
    araddr = address;
    arvalid = 1'b1;
    guard = 0;
    do begin
      @(posedge cfg_clk);
      guard++;
    end while (!arready && guard < 20);
    @(negedge cfg_clk);
    arvalid = 1'b0;
    araddr = 8'($urandom);
    repeat (response_delay) begin
      @(negedge cfg_clk);
      if (arready) fail("a new read was accepted before the response was taken");
    end
    rready = 1'b1;
    guard = 0;
    do begin
      @(posedge cfg_clk);
      guard++;
    end while (!rvalid && guard < 20);
    if (!rvalid) fail("no read response");
    data = rdata;
    @(negedge cfg_clk);
    rready = 1'b0;
    transfers++;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read(address, $urandom_range(0, 3), data);
    if (inject_fault && address == 8'h18) expected = expected ^ 32'h1;
    if (data !== expected) fail($sformatf("%s at %h read %h, expected %h", name, address, data, expected));
  endtask

  task automatic expect_step_read(input logic [7:0] address, input string name);
    logic [31:0] data;
    read(address, $urandom_range(0, 3), data);
    if (data !== accepted_read) fail($sformatf("%s at %h read %h, expected %h", name, address, data, accepted_read));
  endtask

  task automatic check_commands(input int retire, input int clear, input int energy);
    repeat (3) @(negedge cfg_clk);
    if (commands[0] != retire || commands[1] != clear || commands[2] != energy) begin
      fail($sformatf("commands taken %0d %0d %0d, expected %0d %0d %0d", commands[0], commands[1], commands[2],
                     retire, clear, energy));
    end
  endtask

  initial begin
    logic [31:0] data;
    inject_fault = $test$plusargs("inject_fault");

    repeat (3) @(negedge cfg_clk);
    if (awready || wready || arready || bvalid || rvalid) fail("handshake outputs high during reset");
    cfg_rst = 1'b0;
    core_hold = 1'b0;
    #0.1;
    if (!awready || !wready || !arready || bvalid || rvalid) fail("ready outputs not high in the first cycle after reset");

    // defaults and read-only registers
    expect_read(8'h00, 32'd0, "CONTROL default");
    expect_read(8'h04, 32'd0, "COMMAND");
    expect_read(8'h10, 32'd77, "PARTICLE_COUNT");
    expect_read(8'h14, {5'd0, 11'd1024, 11'd0, 1'b1, 1'b0, 1'b1, 2'd2}, "STATUS");
    expect_read(8'h18, LANES, "LANES");
    expect_read(8'h28, 32'd0, "unused");
    expect_read(8'hfc, 32'd0, "unused");
    expect_read(8'h0c, 32'd0, "ENERGY_HI before any low read");
    expect_read(8'h20, 32'd0, "STEP_ENERGY_LO before any step count read");
    expect_read(8'h24, 32'd0, "STEP_ENERGY_HI before any step count read");

    // control written with the address first, the data first, and together
    write(8'h00, 32'h3, 4'h1, 1, 0);
    if (enable !== 1'b1 || order6 !== 1'b1) fail("CONTROL write not applied");
    expect_read(8'h00, 32'h3, "CONTROL");
    write(8'h02, 32'hffff_fffe, 4'h1, 2, 2);
    if (enable !== 1'b0 || order6 !== 1'b1) fail("CONTROL write with low address bits not applied");
    write(8'h00, 32'h1, 4'he, 0, 1);
    if (enable !== 1'b0 || order6 !== 1'b1) fail("CONTROL changed without wstrb[0]");
    write(8'h00, 32'h1, 4'h1, 0, 3);
    expect_read(8'h03, 32'h1, "CONTROL through low address bits");
    write(8'h08, 32'hffff_ffff, 4'hf, 0, 0);
    write(8'h40, 32'hffff_ffff, 4'hf, 1, 0);
    expect_read(8'h00, 32'h1, "CONTROL after writes elsewhere");

    // commands, each taken by the core in its first cycle
    check_commands(0, 0, 0);
    write(8'h04, 32'h1, 4'h1, 0, 0);
    check_commands(1, 0, 0);
    write(8'h04, 32'h6, 4'h1, 1, 1);
    check_commands(1, 1, 1);
    write(8'h04, 32'h7, 4'h2, 2, 0);
    check_commands(1, 1, 1);
    write(8'h04, 32'h7, 4'hf, 0, 2);
    check_commands(2, 2, 2);
    expect_read(8'h04, 32'd0, "COMMAND after writes");

    // a command waits through a core reset, and no other write is accepted meanwhile
    core_hold = 1'b1;
    fork
      write(8'h04, 32'h5, 4'h1, 0, 0);
      begin
        repeat (4) @(negedge cfg_clk);
        repeat (12) begin
          @(negedge cfg_clk);
          if (command_waiting !== 1'b1 || bvalid || awready || wready) begin
            fail("COMMAND not held while the core is in reset");
          end
        end
        core_hold = 1'b0;
      end
    join
    check_commands(3, 2, 3);
    write(8'h00, 32'h1, 4'h1, 0, 0);
    if (enable !== 1'b1) fail("CONTROL write after a held command not applied");

    // a command that the core has not taken is dropped by the configuration reset
    core_hold = 1'b1;
    send_write(8'h04, 32'h2, 4'h1, 1);
    bready = 1'b1;
    repeat (5) @(negedge cfg_clk);
    if (command_waiting !== 1'b1 || bvalid) fail("COMMAND not held while the core is in reset");
    cfg_rst = 1'b1;
    repeat (2) @(negedge cfg_clk);
    cfg_rst = 1'b0;
    repeat (3) @(negedge cfg_clk);
    core_hold = 1'b0;
    repeat (6) @(negedge cfg_clk);
    bready = 1'b0;
    if (command_waiting !== 1'b0) fail("COMMAND still waiting after the configuration reset");
    check_commands(3, 2, 3);
    write(8'h04, 32'h2, 4'h1, 2, 1);
    check_commands(3, 3, 3);
    write(8'h00, 32'h1, 4'h1, 0, 0);

    // the energy pair is never torn
    expect_read(8'h08, 32'h89ab_cdef, "ENERGY_LO");
    energy_sum = 64'hfedc_ba98_7654_3210;
    expect_read(8'h0c, 32'h0123_4567, "ENERGY_HI latched");
    expect_read(8'h08, 32'h7654_3210, "ENERGY_LO");
    energy_sum = 64'h1111_2222_3333_4444;
    expect_read(8'h0c, 32'hfedc_ba98, "ENERGY_HI latched again");
    particle_count = 32'hdead_beef;
    grid_state = 2'd1;
    beat_count = 11'd600;
    gather_busy = 1'b0;
    pq_empty = 1'b1;
    rq_empty = 1'b0;
    expect_read(8'h10, 32'hdead_beef, "PARTICLE_COUNT");
    expect_read(8'h14, {5'd0, 11'd600, 11'd0, 1'b0, 1'b1, 1'b0, 2'd1}, "STATUS");

    // the step energy is latched by each read of the step count, and by nothing else
    expect_read(8'h1c, 32'd5, "STEP_COUNT");
    step_count = 32'd6;
    step_energy = 64'h2222_3333_4444_5555;
    expect_read(8'h20, 32'h8765_4321, "STEP_ENERGY_LO latched");
    expect_read(8'h24, 32'h0fed_cba9, "STEP_ENERGY_HI latched");
    expect_read(8'h08, 32'h3333_4444, "ENERGY_LO");
    energy_sum = 64'h5555_6666_7777_8888;
    expect_read(8'h20, 32'h8765_4321, "STEP_ENERGY_LO after an energy read");
    expect_read(8'h1f, 32'd6, "STEP_COUNT through low address bits");
    expect_read(8'h0c, 32'h1111_2222, "ENERGY_HI after a step count read");
    step_energy = 64'h6666_7777_8888_9999;
    expect_read(8'h24, 32'h2222_3333, "STEP_ENERGY_HI latched again");
    expect_read(8'h20, 32'h4444_5555, "STEP_ENERGY_LO latched again");
    expect_read(8'h1c, 32'd6, "STEP_COUNT");

    // a reset in mid-transfer, with a write and a read outstanding
    @(negedge cfg_clk);
    awaddr = 8'h00;
    awvalid = 1'b1;
    wdata = 32'h2;
    wstrb = 4'h1;
    araddr = 8'h08;
    arvalid = 1'b1;
    @(negedge cfg_clk);
    awvalid = 1'b0;
    arvalid = 1'b0;
    #0.3;
    cfg_rst = 1'b1;
    wvalid = 1'b1;
    bready = 1'b1;
    rready = 1'b1;
    #0.1;
    if (awready || wready || arready || bvalid || rvalid) fail("handshake outputs not forced low by the reset");
    repeat (3) @(negedge cfg_clk);
    wvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
    cfg_rst = 1'b0;
    #0.1;
    if (!awready || !wready || !arready || bvalid || rvalid) fail("ready outputs not high in the first cycle after reset");
    if (enable !== 1'b0 || order6 !== 1'b0) fail("CONTROL not reset");
    check_commands(3, 3, 3);
    expect_read(8'h0c, 32'd0, "ENERGY_HI after reset");
    expect_read(8'h20, 32'd0, "STEP_ENERGY_LO after reset");
    expect_read(8'h24, 32'd0, "STEP_ENERGY_HI after reset");
    expect_read(8'h00, 32'd0, "CONTROL after reset");

    // an access in the first cycle after a reset
    @(negedge cfg_clk);
    cfg_rst = 1'b1;
    @(negedge cfg_clk);
    cfg_rst = 1'b0;
    write(8'h04, 32'h1, 4'h1, 0, 0);
    check_commands(4, 3, 3);
    @(negedge cfg_clk);
    cfg_rst = 1'b1;
    @(negedge cfg_clk);
    cfg_rst = 1'b0;
    write(8'h00, 32'h2, 4'h1, 0, 0);
    expect_read(8'h00, 32'h2, "CONTROL written right after reset");

    // random traffic against a model of the control register, with core resets and steps ending meanwhile
    begin
      logic [1:0] model_control;
      logic [7:0] address;
      logic [31:0] value;
      logic [3:0] strobe;
      int expected_commands [3];
      model_control = 2'h2;
      expected_commands = commands;
      random_core_resets = 1'b1;
      live_steps = 1'b1;
      for (int step = 0; step < 600; step++) begin
        address = {1'b0, 3'($urandom_range(0, 7)), 2'($urandom), 2'($urandom)};
        case ($urandom_range(0, 7))
          0, 1: address[6:2] = 5'($urandom_range(6'h07, 6'h09));
          2: address[6:2] = 5'(WORD_COMMAND);
          default: ;
        endcase
        value = $urandom;
        strobe = 4'($urandom);
        if ($urandom_range(0, 1)) begin
          write(address, value, strobe, $urandom_range(0, 2), $urandom_range(0, 3));
          if (address[7:2] == 6'h00 && strobe[0]) model_control = value[1:0];
          if (address[7:2] == WORD_COMMAND && strobe[0]) begin
            for (int bit_index = 0; bit_index < 3; bit_index++) expected_commands[bit_index] += value[bit_index];
          end
        end else begin
          case (address[7:2])
            6'h00: expect_read(address, {30'd0, model_control}, "CONTROL");
            6'h06: expect_read(address, LANES, "LANES");
            6'h07: expect_step_read(address, "STEP_COUNT");
            6'h08: expect_step_read(address, "STEP_ENERGY_LO");
            6'h09: expect_step_read(address, "STEP_ENERGY_HI");
            6'h01, 6'h0a, 6'h0b, 6'h0c, 6'h0d, 6'h0e, 6'h0f: expect_read(address, 32'd0, "zero");
            default: ;
          endcase
        end
        if ({order6, enable} !== model_control) fail("control outputs differ from the model");
      end
      random_core_resets = 1'b0;
      live_steps = 1'b0;
      check_commands(expected_commands[0], expected_commands[1], expected_commands[2]);
    end
    if (late_commands < 3) fail($sformatf("only %0d commands waited for the core", late_commands));

    $display("%0d transfers, %0d commands waited for the core, %0d errors", transfers, late_commands, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $error("axil_regs testbench failed");
    end
    $finish;
  end

  initial begin
    #100000;
    $error("watchdog");
    $finish;
  end

endmodule

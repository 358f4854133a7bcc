`timescale 1ns/1ps

module axil_regs_tb;

  localparam int LANES = 8;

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
  logic [63:0] energy_sum = 64'h0123_4567_89ab_cdef;
  logic [31:0] particle_count = 32'd77;
  logic [1:0]  grid_state = 2'd2;
  logic        gather_busy = 1'b1;
  logic        pq_empty = 1'b0;
  logic        rq_empty = 1'b1;
  logic [10:0] beat_count = 11'd1024;

  int          errors = 0;
  int          transfers = 0;
  int          commands [3] = '{0, 0, 0};
  bit          inject_fault = 1'b0;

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
    .energy_sum       (energy_sum),
    .particle_count   (particle_count),
    .grid_state       (grid_state),
    .gather_busy      (gather_busy),
    .pq_empty         (pq_empty),
    .rq_empty         (rq_empty),
    .beat_count       (beat_count)
  );

  always #1 cfg_clk = ~cfg_clk;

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

  // command pulses last one cycle
  always @(posedge cfg_clk) begin
    #0.1;
    if (cmd_grid_retire) commands[0]++;
    if (cmd_grid_clear) commands[1]++;
    if (cmd_energy_clear) commands[2]++;
  end

  // address and data offered in either order, or together
  task automatic write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe, input int order,
                       input int response_delay);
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

  task automatic check_commands(input int retire, input int clear, input int energy);
    repeat (3) @(negedge cfg_clk);
    if (commands[0] != retire || commands[1] != clear || commands[2] != energy) begin
      fail($sformatf("command pulses %0d %0d %0d, expected %0d %0d %0d", commands[0], commands[1], commands[2],
                     retire, clear, energy));
    end
  endtask

  initial begin
    logic [31:0] data;
    inject_fault = $test$plusargs("inject_fault");

    repeat (3) @(negedge cfg_clk);
    if (awready || wready || arready || bvalid || rvalid) fail("handshake outputs high during reset");
    cfg_rst = 1'b0;
    #0.1;
    if (!awready || !wready || !arready || bvalid || rvalid) fail("ready outputs not high in the first cycle after reset");

    // defaults and read-only registers
    expect_read(8'h00, 32'd0, "CONTROL default");
    expect_read(8'h04, 32'd0, "COMMAND");
    expect_read(8'h10, 32'd77, "PARTICLE_COUNT");
    expect_read(8'h14, {5'd0, 11'd1024, 11'd0, 1'b1, 1'b0, 1'b1, 2'd2}, "STATUS");
    expect_read(8'h18, LANES, "LANES");
    expect_read(8'h1c, 32'd0, "unused");
    expect_read(8'hfc, 32'd0, "unused");
    expect_read(8'h0c, 32'd0, "ENERGY_HI before any low read");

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

    // commands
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
    check_commands(2, 2, 2);
    expect_read(8'h0c, 32'd0, "ENERGY_HI after reset");
    expect_read(8'h00, 32'd0, "CONTROL after reset");

    // an access in the first cycle after a reset
    @(negedge cfg_clk);
    cfg_rst = 1'b1;
    @(negedge cfg_clk);
    cfg_rst = 1'b0;
    write(8'h00, 32'h2, 4'h1, 0, 0);
    expect_read(8'h00, 32'h2, "CONTROL written right after reset");

    // random traffic against a model of the control register
    begin
      logic [1:0] model_control;
      logic [7:0] address;
      logic [31:0] value;
      logic [3:0] strobe;
      model_control = 2'h2;
      for (int step = 0; step < 300; step++) begin
        address = {1'b0, 3'($urandom_range(0, 7)), 2'($urandom), 2'($urandom)};
        value = $urandom;
        strobe = 4'($urandom);
        if ($urandom_range(0, 1)) begin
          write(address, value, strobe, $urandom_range(0, 2), $urandom_range(0, 3));
          if (address[7:2] == 6'h00 && strobe[0]) model_control = value[1:0];
        end else begin
          case (address[7:2])
            6'h00: expect_read(address, {30'd0, model_control}, "CONTROL");
            6'h06: expect_read(address, LANES, "LANES");
            6'h01, 6'h07, 6'h08, 6'h09, 6'h0a, 6'h0b, 6'h0c, 6'h0d, 6'h0e, 6'h0f: expect_read(address, 32'd0, "zero");
            default: ;
          endcase
        end
        if ({order6, enable} !== model_control) fail("control outputs differ from the model");
      end
    end

    $display("%0d transfers, %0d errors", transfers, errors);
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

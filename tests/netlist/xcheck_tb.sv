`timescale 1ps/100fs

module xcheck_tb;

  localparam realtime PERIOD = 888.8;
  localparam realtime PHASE_DELAY = 50.0;
  localparam int CORE_ASSERTED_EDGES = 3;
  localparam int CFG_ASSERTED_EDGES = 6;
  localparam int HANDSHAKE_LIMIT = 32;
  localparam int OUTPUTS = 16;

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h14;
  localparam logic [7:0] ADDR_LANES = 8'h18;

  `include "sge_ports.svh"

  // watched outputs: core domain first, then the configuration domain
  string       names [OUTPUTS];
  logic        values [OUTPUTS];
  logic        core_domain [OUTPUTS];
  int          checked [OUTPUTS];
  int          unknown [OUTPUTS];
  realtime     first_unknown [OUTPUTS];
  int          core_asserted_edges;
  int          cfg_asserted_edges;
  int          cycle;
  int          errors;

  initial begin
    names[0] = "part_in_ready";
    names[1] = "grid_in_ready";
    names[2] = "force_out_valid";
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      names[3 + bit_index] = $sformatf("scan_out[%0d]", bit_index);
    end
    names[11] = "s_axil_awready";
    names[12] = "s_axil_wready";
    names[13] = "s_axil_arready";
    names[14] = "s_axil_bvalid";
    names[15] = "s_axil_rvalid";
    for (int index = 0; index < OUTPUTS; index++) begin
      core_domain[index] = index < 11;
      checked[index] = 0;
      unknown[index] = 0;
      first_unknown[index] = 0.0;
    end
  end

  always_comb begin
    values[0] = part_in_ready;
    values[1] = grid_in_ready;
    values[2] = force_out_valid;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      values[3 + bit_index] = scan_out[bit_index];
    end
    values[11] = s_axil_awready;
    values[12] = s_axil_wready;
    values[13] = s_axil_arready;
    values[14] = s_axil_bvalid;
    values[15] = s_axil_rvalid;
  end

  // clock, and the tile's configuration clock level changed just after each rising edge
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk = ~clk;
    end
  end

  initial begin
    cfg_phase = 1'b0;
    forever begin
      @(posedge clk);
      #(PHASE_DELAY);
      cfg_phase = ~cfg_phase;
    end
  end

  // rising edges seen with each reset input low, counted from power-up
  initial begin
    core_asserted_edges = 0;
    cfg_asserted_edges = 0;
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle++;
      if (rst_n === 1'b0) begin
        core_asserted_edges++;
      end
      if (cfg_rst_n === 1'b0) begin
        cfg_asserted_edges++;
      end
    end
  end

  // once a domain's reset has been asserted for three of its cycles, its outputs are
  // checked in every cycle, through the release and any later reset
  always @(negedge clk) begin
    for (int index = 0; index < OUTPUTS; index++) begin
      if (core_domain[index] ? core_asserted_edges >= CORE_ASSERTED_EDGES
                             : cfg_asserted_edges >= CFG_ASSERTED_EDGES) begin
        checked[index]++;
        if ($isunknown(values[index])) begin
          if (unknown[index] == 0) begin
            first_unknown[index] = $realtime;
            $display("cycle %0d: %s is %b", cycle, names[index], values[index]);
          end
          unknown[index]++;
        end
      end
    end
  end

  // to the low phase just before the next rising cfg_clk edge
  task automatic before_cfg_edge();
    do begin
      @(negedge clk);
    end while (cfg_phase !== 1'b0);
  endtask

  task automatic idle_inputs();
    part_in_valid = 1'b0;
    part_in_data = '0;
    grid_in_valid = 1'b0;
    grid_in_data = '0;
    force_out_ready = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  task automatic unknown_inputs();
    part_in_valid = 1'bx;
    part_in_data = 'x;
    grid_in_valid = 1'bx;
    grid_in_data = 'x;
    force_out_ready = 1'bx;
    s_axil_awvalid = 1'bx;
    s_axil_awaddr = 'x;
    s_axil_wvalid = 1'bx;
    s_axil_wdata = 'x;
    s_axil_wstrb = 'x;
    s_axil_bready = 1'bx;
    s_axil_arvalid = 1'bx;
    s_axil_araddr = 'x;
    s_axil_rready = 1'bx;
    scan_in = 'x;
  endtask

  task automatic cycles(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic address_done;
    logic data_done;
    logic address_now;
    logic data_now;
    int   waited;

    before_cfg_edge();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done) && waited < HANDSHAKE_LIMIT) begin
      address_now = s_axil_awvalid && s_axil_awready === 1'b1;
      data_now = s_axil_wvalid && s_axil_wready === 1'b1;
      before_cfg_edge();
      if (address_now) begin
        s_axil_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_now) begin
        s_axil_wvalid = 1'b0;
        data_done = 1'b1;
      end
      waited++;
    end
    while (s_axil_bvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      before_cfg_edge();
      waited++;
    end
    if (waited >= HANDSHAKE_LIMIT) begin
      $display("write of 0x%02h: no handshake within %0d cfg_clk cycles", address, HANDSHAKE_LIMIT);
      errors++;
    end
    before_cfg_edge();
  endtask

  task automatic register_read(input logic [7:0] address);
    int waited;

    before_cfg_edge();
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    waited = 0;
    while (s_axil_arready !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      before_cfg_edge();
      waited++;
    end
    before_cfg_edge();
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      before_cfg_edge();
      waited++;
    end
    if (waited >= HANDSHAKE_LIMIT) begin
      $display("read of 0x%02h: no handshake within %0d cfg_clk cycles", address, HANDSHAKE_LIMIT);
      errors++;
    end else begin
      $display("read of 0x%02h: 0x%08h", address, s_axil_rdata);
    end
    before_cfg_edge();
  endtask

  initial begin
    int failed_outputs;

    errors = 0;

    // power-up with the resets asserted, test mode off and the link and register inputs unknown
    unknown_inputs();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    cycles(3);
    idle_inputs();
    cycles(7);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cycles(12);

    // some traffic on the register port and the particle link
    register_write(ADDR_CONTROL, 32'h0000_0002);
    register_read(ADDR_CONTROL);
    register_read(ADDR_LANES);
    register_read(ADDR_STATUS);
    part_in_valid = 1'b1;
    part_in_data = {15'd0, 1'b1, 16'h1234, 24'h01_0000, 4'd3, 20'h4_0000, 4'd2, 20'h8_0000, 4'd1, 20'hc_0000};
    cycles(2);
    part_in_valid = 1'b0;
    cycles(8);

    // core reset alone, then the configuration reset alone
    rst_n = 1'b0;
    cycles(4);
    rst_n = 1'b1;
    cycles(8);
    cfg_rst_n = 1'b0;
    cycles(6);
    cfg_rst_n = 1'b1;
    cycles(8);
    register_read(ADDR_CONTROL);
    cycles(4);

    failed_outputs = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (checked[index] == 0 || unknown[index] != 0) begin
        failed_outputs++;
      end
      $display("%s: %0d cycles checked, %0d unknown%s", names[index], checked[index], unknown[index],
               unknown[index] != 0 ? $sformatf(", first at %0.1f ps", first_unknown[index]) : "");
    end
    if (failed_outputs == 0 && errors == 0) begin
      $display("XCHECK PASS: %0d outputs known in every checked cycle of %0d", OUTPUTS, cycle);
    end else begin
      $display("XCHECK FAIL: %0d outputs unknown, %0d handshakes missing", failed_outputs, errors);
      $error("x check failed");
    end
    $finish;
  end

endmodule

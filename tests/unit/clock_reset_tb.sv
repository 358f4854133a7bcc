`timescale 1ns/1ps

module clock_reset_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic cfg_phase = 1'b0;
  logic test_mode = 1'b0;
  logic cfg_clk;
  logic core_rst;
  logic cfg_rst;

  logic tile_clock = 1'b0;
  bit   tile_running = 1'b0;
  bit   inject_fault = 1'b0;
  int   errors = 0;
  int   edges = 0;
  int   phase_edges = 0;
  int   matched_rises = 0;
  int   core_edges = -1;
  int   cfg_edges = -1;

  clock_reset dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .cfg_phase (cfg_phase),
    .test_mode (test_mode),
    .cfg_clk   (cfg_clk),
    .core_rst  (core_rst),
    .cfg_rst   (cfg_rst)
  );

  always #0.5 clk = ~clk;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // the tile's configuration clock changes just after every rising clk edge
  always @(posedge clk) begin
    edges <= edges + 1;
    if (tile_running) begin
      #0.05;
      tile_clock = ~tile_clock;
      cfg_phase = tile_clock;
      phase_edges++;
    end
  end

  // from the third edge of cfg_phase on, cfg_clk rises exactly where the tile's clock rises
  always @(posedge clk) begin
    logic tile_before;
    logic divided_before;
    tile_before = tile_clock;
    divided_before = cfg_clk;
    #0.02;
    if (!test_mode && tile_running && phase_edges >= 3) begin
      if ((cfg_clk && !divided_before) != (!tile_before)) begin
        fail($sformatf("cfg_clk out of phase with the tile at clk edge %0d", edges));
      end
      if (cfg_clk && !divided_before) begin
        matched_rises++;
      end
    end
  end

  // assertions and releases counted in edges of each domain
  always @(posedge clk) begin
    if (core_edges >= 0) core_edges++;
  end

  always @(posedge cfg_clk) begin
    if (cfg_edges >= 0) cfg_edges++;
  end

  task automatic release_core(input int expected_edges);
    @(negedge clk);
    #0.2;
    rst_n = 1'b1;
    core_edges = 0;
    while (core_rst === 1'b1 && core_edges < 10) begin
      #0.05;
    end
    if (core_edges != expected_edges) begin
      fail($sformatf("core reset released after %0d clk edges", core_edges));
    end
    core_edges = -1;
  endtask

  task automatic release_configuration(input int expected_edges);
    @(negedge cfg_clk);
    #0.3;
    cfg_rst_n = 1'b1;
    cfg_edges = 0;
    while (cfg_rst === 1'b1 && cfg_edges < 10) begin
      #0.05;
    end
    if (cfg_edges != expected_edges) begin
      fail($sformatf("configuration reset released after %0d cfg_clk edges", cfg_edges));
    end
    cfg_edges = -1;
  endtask

  // each reset asserts at the second rising edge of its own clock after its input falls
  task automatic drop_resets(input bit core, input bit configuration);
    int core_at;
    int cfg_at;
    if (core) rst_n = 1'b0;
    if (configuration) cfg_rst_n = 1'b0;
    core_edges = 0;
    cfg_edges = 0;
    core_at = core ? -1 : 0;
    cfg_at = configuration ? -1 : 0;
    while ((core_at < 0 || cfg_at < 0) && core_edges < 10) begin
      if (core_at < 0 && core_rst === 1'b1) core_at = core_edges;
      if (cfg_at < 0 && cfg_rst === 1'b1) cfg_at = cfg_edges;
      #0.05;
    end
    if (core && core_at != 2) fail($sformatf("core reset asserted after %0d clk edges", core_at));
    if (configuration && cfg_at != 2) fail($sformatf("configuration reset asserted after %0d cfg_clk edges", cfg_at));
    if (!core && core_rst !== 1'b0) fail("core reset asserted by cfg_rst_n");
    if (!configuration && cfg_rst !== 1'b0) fail("configuration reset asserted by rst_n");
    core_edges = -1;
    cfg_edges = -1;
  endtask

  // held while the inputs stay low
  task automatic hold_resets(input bit core, input bit configuration, input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      if (core && core_rst !== 1'b1) fail("core reset dropped while rst_n is low");
      if (configuration && cfg_rst !== 1'b1) fail("configuration reset dropped while cfg_rst_n is low");
    end
  endtask

  // a low pulse shorter than a cycle still gives one cycle of reset, from the second edge to the third
  task automatic pulse_core(input realtime width);
    int asserted;
    rst_n = 1'b0;
    #width;
    rst_n = 1'b1;
    core_edges = 0;
    while (core_rst !== 1'b1 && core_edges < 10) #0.05;
    asserted = core_edges;
    while (core_rst === 1'b1 && core_edges < 10) #0.05;
    if (asserted != 2 || core_edges != 3) begin
      fail($sformatf("short rst_n pulse gave core reset from clk edge %0d to %0d", asserted, core_edges));
    end
    if (cfg_rst !== 1'b0) fail("configuration reset asserted by a rst_n pulse");
    core_edges = -1;
  endtask

  task automatic pulse_configuration(input realtime width);
    int asserted;
    cfg_rst_n = 1'b0;
    #width;
    cfg_rst_n = 1'b1;
    cfg_edges = 0;
    while (cfg_rst !== 1'b1 && cfg_edges < 10) #0.05;
    asserted = cfg_edges;
    while (cfg_rst === 1'b1 && cfg_edges < 10) #0.05;
    if (asserted != 2 || cfg_edges != 3) begin
      fail($sformatf("short cfg_rst_n pulse gave configuration reset from cfg_clk edge %0d to %0d", asserted,
                     cfg_edges));
    end
    if (core_rst !== 1'b0) fail("core reset asserted by a cfg_rst_n pulse");
    cfg_edges = -1;
  endtask

  initial begin
    inject_fault = $test$plusargs("inject_fault");

    // both resets asserted before the first clock edge and held while the tile starts its clock
    #0.1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (2) @(negedge clk);
    if (core_rst !== 1'b1) fail("core reset not asserted at power-up");
    @(negedge clk);
    tile_running = 1'b1;
    repeat (8) @(negedge clk);
    if (matched_rises == 0) fail("cfg_clk does not run");
    if (core_rst !== 1'b1 || cfg_rst !== 1'b1) fail("resets not asserted at power-up");

    release_core(inject_fault ? 4 : 3);
    release_configuration(3);
    if (core_rst !== 1'b0 || cfg_rst !== 1'b0) fail("resets not released");

    // each reset alone, its input falling in either half of a cycle, and the other domain runs on
    repeat (5) @(negedge clk);
    #0.13;
    drop_resets(1'b1, 1'b0);
    hold_resets(1'b1, 1'b0, 3);
    release_core(3);

    repeat (3) @(negedge clk);
    #0.71;
    drop_resets(1'b1, 1'b0);
    release_core(3);

    // a clk edge that is not a cfg_clk edge lies between the fall and the assertion
    repeat (5) @(posedge cfg_clk);
    #0.37;
    drop_resets(1'b0, 1'b1);
    hold_resets(1'b0, 1'b1, 6);
    release_configuration(3);

    repeat (3) @(negedge cfg_clk);
    #0.22;
    drop_resets(1'b0, 1'b1);
    release_configuration(3);

    // both together
    repeat (4) @(posedge cfg_clk);
    #0.3;
    drop_resets(1'b1, 1'b1);
    hold_resets(1'b1, 1'b1, 4);
    release_core(3);
    release_configuration(3);

    // short pulses, the configuration one across a clk edge
    repeat (4) @(negedge clk);
    #0.1;
    pulse_core(0.2);
    repeat (3) @(negedge clk);
    #0.6;
    pulse_core(0.3);
    repeat (3) @(posedge cfg_clk);
    #0.3;
    pulse_configuration(1.2);
    repeat (3) @(posedge cfg_clk);
    #1.1;
    pulse_configuration(0.1);

    // test mode: cfg_clk is clk, the synchronizers are bypassed by their ports
    repeat (4) @(negedge clk);
    test_mode = 1'b1;
    for (int step = 0; step < 40; step++) begin
      #0.13;
      if (cfg_clk !== clk) fail("cfg_clk is not clk in test mode");
      rst_n = 1'($urandom);
      cfg_rst_n = 1'($urandom);
      #0.01;
      if (core_rst !== ~rst_n || cfg_rst !== ~cfg_rst_n) fail("resets not bypassed in test mode");
    end
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    test_mode = 1'b0;
    repeat (6) @(negedge clk);

    $display("%0d cfg_clk rises checked against the tile, %0d errors", matched_rises, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $error("clock_reset testbench failed");
    end
    $finish;
  end

  initial begin
    #10000;
    $error("watchdog");
    $finish;
  end

endmodule

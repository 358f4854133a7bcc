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
  int   core_edges_after_release = -1;
  int   cfg_edges_after_release = -1;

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

  // releases counted in edges of each domain
  always @(posedge clk) begin
    if (core_edges_after_release >= 0) core_edges_after_release++;
  end

  always @(posedge cfg_clk) begin
    if (cfg_edges_after_release >= 0) cfg_edges_after_release++;
  end

  task automatic release_core(input int expected_edges);
    @(negedge clk);
    #0.2;
    rst_n = 1'b1;
    core_edges_after_release = 0;
    while (core_rst === 1'b1 && core_edges_after_release < 10) begin
      #0.05;
    end
    if (core_edges_after_release != expected_edges) begin
      fail($sformatf("core reset released after %0d clk edges", core_edges_after_release));
    end
    core_edges_after_release = -1;
  endtask

  task automatic release_configuration(input int expected_edges);
    @(negedge cfg_clk);
    #0.3;
    cfg_rst_n = 1'b1;
    cfg_edges_after_release = 0;
    while (cfg_rst === 1'b1 && cfg_edges_after_release < 10) begin
      #0.05;
    end
    if (cfg_edges_after_release != expected_edges) begin
      fail($sformatf("configuration reset released after %0d cfg_clk edges", cfg_edges_after_release));
    end
    cfg_edges_after_release = -1;
  endtask

  initial begin
    inject_fault = $test$plusargs("inject_fault");

    // both resets asserted before the first clock edge and held while the tile starts its clock
    #0.1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #0.1;
    if (core_rst !== 1'b1 || cfg_rst !== 1'b1) fail("resets not asserted at power-up");
    repeat (2) @(negedge clk);
    tile_running = 1'b1;
    repeat (8) @(negedge clk);
    if (matched_rises == 0) fail("cfg_clk does not run");

    release_core(inject_fault ? 3 : 2);
    release_configuration(2);
    if (core_rst !== 1'b0 || cfg_rst !== 1'b0) fail("resets not released");

    // each reset alone asserts at once, mid-cycle, and the other domain runs on
    repeat (5) @(negedge clk);
    #0.13;
    rst_n = 1'b0;
    #0.01;
    if (core_rst !== 1'b1 || cfg_rst !== 1'b0) fail("core reset did not assert alone and at once");
    repeat (3) @(negedge clk);
    release_core(2);

    repeat (5) @(negedge clk);
    #0.37;
    cfg_rst_n = 1'b0;
    #0.01;
    if (cfg_rst !== 1'b1 || core_rst !== 1'b0) fail("configuration reset did not assert alone and at once");
    repeat (6) @(negedge clk);
    release_configuration(2);

    // both together
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #0.01;
    if (core_rst !== 1'b1 || cfg_rst !== 1'b1) fail("resets did not assert together");
    repeat (4) @(negedge clk);
    release_core(2);
    release_configuration(2);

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

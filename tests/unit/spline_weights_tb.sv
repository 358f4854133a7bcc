`timescale 1ns/1ps

module spline_weights_tb;

  localparam int LINES = 8008;
  localparam int FIELDS = 14;
  localparam int PARTICLES = 2400;
  localparam int LATENCY_ORDER4 = 9;
  localparam int LATENCY_ORDER6 = 15;
  localparam int RATE_ORDER4 = 6;
  localparam int RATE_ORDER6 = 14;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         start = 1'b0;
  logic [19:0]  frac_x = '0;
  logic [19:0]  frac_y = '0;
  logic [19:0]  frac_z = '0;
  logic         order6 = 1'b0;
  logic         ready;
  logic         out_valid;
  logic         out_take = 1'b0;
  logic [107:0] theta_x;
  logic [107:0] dtheta_x;
  logic [107:0] theta_y;
  logic [107:0] dtheta_y;
  logic [107:0] theta_z;
  logic [107:0] dtheta_z;

  logic [19:0]  vectors [LINES * FIELDS];
  string        vector_file;
  int           errors = 0;
  int           cycle = 0;
  int           checked = 0;
  int           accepted = 0;
  bit           prompt = 1'b1;

  // expected sets, in the order of their starts
  logic [647:0] expected_set [$];
  int           expected_order [$];
  int           start_cycle [$];
  bit           start_clean [$];
  int           last_accept = -1;
  int           last_accept_order = 0;
  int           worst_latency [2] = '{0, 0};
  int           best_rate [2] = '{1000, 1000};

  spline_weights dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .start     (start),
    .frac_x    (frac_x),
    .frac_y    (frac_y),
    .frac_z    (frac_z),
    .order6    (order6),
    .ready     (ready),
    .out_valid (out_valid),
    .out_take  (out_take),
    .theta_x   (theta_x),
    .dtheta_x  (dtheta_x),
    .theta_y   (theta_y),
    .dtheta_y  (dtheta_y),
    .theta_z   (theta_z),
    .dtheta_z  (dtheta_z)
  );

  always #0.5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic logic [215:0] axis_set(int line);
    logic [215:0] packed_set;
    for (int entry = 0; entry < 6; entry++) begin
      packed_set[18*entry +: 18] = vectors[line * FIELDS + 2 + entry][17:0];
      packed_set[108 + 18*entry +: 18] = vectors[line * FIELDS + 8 + entry][17:0];
    end
    return packed_set;
  endfunction

  function automatic logic [647:0] output_set();
    return {dtheta_z, theta_z, dtheta_y, theta_y, dtheta_x, theta_x};
  endfunction

  // stimulus
  initial begin
    int line_x;
    int line_y;
    int line_z;
    int order_bit;
    logic [215:0] set_x;
    logic [215:0] set_y;
    logic [215:0] set_z;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/unit/spline_vectors.hex";
    end
    $readmemh(vector_file, vectors);
    if (vectors[LINES * FIELDS - 1] === 20'bx) begin
      $error("vector file %s is short or missing", vector_file);
      $finish;
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;
    if (ready !== 1'b1 || out_valid !== 1'b0) begin
      $error("ready or out_valid wrong after reset");
      errors++;
    end

    for (int particle = 0; particle < PARTICLES; particle++) begin
      // the first sixteen take the corner fractions, the rest are drawn at random
      order_bit = (particle < 16) ? particle % 2 : $urandom_range(0, 1);
      if (particle < 16) begin
        line_x = 2 * ((particle / 2) % 4) + order_bit;
        line_y = 2 * (((particle / 2) + 1) % 4) + order_bit;
        line_z = 2 * (((particle / 2) + 2) % 4) + order_bit;
      end else begin
        line_x = 2 * $urandom_range(0, LINES / 2 - 1) + order_bit;
        line_y = 2 * $urandom_range(0, LINES / 2 - 1) + order_bit;
        line_z = 2 * $urandom_range(0, LINES / 2 - 1) + order_bit;
      end
      set_x = axis_set(line_x);
      set_y = axis_set(line_y);
      set_z = axis_set(line_z);

      // a start while busy must be ignored
      while (ready !== 1'b1) begin
        start = ($urandom_range(0, 3) == 0);
        frac_x = 20'($urandom);
        frac_y = 20'($urandom);
        frac_z = 20'($urandom);
        order6 = 1'($urandom);
        @(negedge clk);
      end

      // idle gaps now and then
      if (particle >= 400 && $urandom_range(0, 9) == 0) begin
        start = 1'b0;
        repeat ($urandom_range(1, 30)) @(negedge clk);
      end

      start = 1'b1;
      frac_x = vectors[line_x * FIELDS];
      frac_y = vectors[line_y * FIELDS];
      frac_z = vectors[line_z * FIELDS];
      order6 = order_bit[0];
      expected_set.push_back({set_z[215:108], set_z[107:0], set_y[215:108], set_y[107:0], set_x[215:108], set_x[107:0]});
      expected_order.push_back(order_bit);
      start_cycle.push_back(cycle);
      start_clean.push_back(expected_set.size() == 1 && out_valid !== 1'b1);
      if (last_accept >= 0 && last_accept_order == order_bit && prompt) begin
        if (cycle - last_accept < best_rate[order_bit]) begin
          best_rate[order_bit] = cycle - last_accept;
        end
      end
      last_accept = cycle;
      last_accept_order = order_bit;
      accepted++;
      @(negedge clk);
      start = 1'b0;
      frac_x = 20'($urandom);
      frac_y = 20'($urandom);
      frac_z = 20'($urandom);
      order6 = 1'($urandom);
    end

    wait (checked == PARTICLES);
    repeat (4) @(negedge clk);
    if (out_valid !== 1'b0 || ready !== 1'b1) begin
      $error("unit not idle at the end");
      errors++;
    end
    if (worst_latency[0] > LATENCY_ORDER4 || worst_latency[1] > LATENCY_ORDER6) begin
      $error("latency %0d at order 4 and %0d at order 6", worst_latency[0], worst_latency[1]);
      errors++;
    end
    if (best_rate[0] > RATE_ORDER4 || best_rate[1] > RATE_ORDER6) begin
      $error("starts every %0d cycles at order 4 and %0d at order 6", best_rate[0], best_rate[1]);
      errors++;
    end
    $display("latency %0d at order 4, %0d at order 6", worst_latency[0], worst_latency[1]);
    $display("starts every %0d cycles at order 4, %0d at order 6", best_rate[0], best_rate[1]);
    $display("%0d sets checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $error("spline_weights testbench failed");
    end
    $finish;
  end

  // consumer: checks each set, holds it for a while, then takes it
  initial begin
    logic [647:0] held;
    int wait_cycles;
    int latency;

    forever begin
      @(negedge clk);
      if (out_valid === 1'b1) begin
        if (expected_set.size() == 0) begin
          $error("out_valid without a start");
          errors++;
          continue;
        end
        latency = cycle - start_cycle[0];
        if (start_clean[0] && latency > worst_latency[expected_order[0]]) begin
          worst_latency[expected_order[0]] = latency;
        end
        held = output_set();
        if (held !== expected_set[0]) begin
          errors++;
          if (errors < 10) begin
            $error("set %0d (order %0d) differs: got %h expected %h", checked, expected_order[0] == 1 ? 6 : 4,
                   held, expected_set[0]);
          end
        end

        // prompt takes for the first particles, then random and long holds
        if (checked < 400) begin
          wait_cycles = 0;
        end else begin
          wait_cycles = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 40) : $urandom_range(0, 2);
        end
        prompt = (wait_cycles == 0);
        repeat (wait_cycles) begin
          @(negedge clk);
          if (out_valid !== 1'b1 || output_set() !== held) begin
            $error("held set changed before it was taken");
            errors++;
          end
        end
        out_take = 1'b1;
        @(negedge clk);
        out_take = 1'b0;
        if (out_valid !== 1'b0) begin
          $error("out_valid did not fall after out_take");
          errors++;
        end
        expected_set.pop_front();
        expected_order.pop_front();
        void'(start_cycle.pop_front());
        void'(start_clean.pop_front());
        checked++;
      end
    end
  end

  initial begin
    #2000000;
    $error("watchdog: %0d of %0d sets checked", checked, PARTICLES);
    $finish;
  end

endmodule

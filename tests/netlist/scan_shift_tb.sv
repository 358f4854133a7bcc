`timescale 1ps/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam int EXTRA_BITS = 64;
  localparam int SEARCH = 8;
  localparam time PERIOD = 10000;

  `include "sge_ports.svh"

  int          length [CHAINS];
  int          inverted [CHAINS];
  logic        stream [CHAINS][MAX_CYCLES];
  logic        observed [CHAINS][MAX_CYCLES];
  int          longest;
  int          pattern_bits;
  int          cycles;
  int          failures;

  // shift clock
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk = ~clk;
    end
  end

  // the tile's configuration clock level, changed just after each rising edge
  initial begin
    cfg_phase = 1'b0;
    forever begin
      @(posedge clk);
      #(PERIOD / 20);
      cfg_phase = ~cfg_phase;
    end
  end

  function automatic logic [30:0] lfsr_step(input logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  function automatic int expected_bit(input int chain, input int cycle, input int delay);
    if (cycle < delay) begin
      return -1;
    end
    return int'(stream[chain][cycle - delay]) ^ inverted[chain];
  endfunction

  // cycles in which scan_out matches the stream delayed by delay cycles, over the checked window
  function automatic int fit_count(input int chain, input int delay, input int polarity);
    int count;
    count = 0;
    for (int cycle = length[chain]; cycle < length[chain] + pattern_bits; cycle++) begin
      if (cycle >= delay && cycle - delay < MAX_CYCLES
          && observed[chain][cycle] === (stream[chain][cycle - delay] ^ polarity[0])) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    logic [30:0] state;
    int          mismatches;
    int          unknown;
    int          first_bad;
    int          best_delay;
    int          best_polarity;
    int          best_count;
    int          count;

    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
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
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    failures = 0;

    // chain lengths and output polarities, as traced from the netlist
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
        $display("SCAN FAIL: no +length%0d or +inverted%0d", chain, chain);
        $error("chain description missing");
        $finish;
      end
      if (length[chain] < 1 || inverted[chain] < 0 || inverted[chain] > 1) begin
        $display("SCAN FAIL: chain %0d has length %0d and polarity %0d", chain, length[chain], inverted[chain]);
        $error("bad chain description");
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    pattern_bits = longest + EXTRA_BITS;
    cycles = pattern_bits + longest;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d cycles do not fit the %0d of the testbench", cycles, MAX_CYCLES);
      $error("chains too long");
      $finish;
    end

    // one pseudo-random stream a chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 31'h2545_f491 ^ (31'(chain + 1) * 31'h0019_660d);
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        state = lfsr_step(state);
        stream[chain][cycle] = state[0];
      end
    end

    // shift: sample each chain, then drive its next input bit, once a cycle
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = stream[chain][cycle];
      end
    end

    // every pattern bit must leave the chain exactly its length later
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      unknown = 0;
      first_bad = -1;
      for (int cycle = length[chain]; cycle < length[chain] + pattern_bits; cycle++) begin
        if ($isunknown(observed[chain][cycle])) begin
          unknown++;
        end
        if (observed[chain][cycle] !== 1'(expected_bit(chain, cycle, length[chain]))) begin
          mismatches++;
          if (first_bad < 0) begin
            first_bad = cycle;
          end
        end
      end
      $display("chain %0d: %0d flops, output %s, %0d bits checked, %0d mismatches, %0d unknown",
               chain, length[chain], inverted[chain] != 0 ? "inverted" : "true", pattern_bits, mismatches, unknown);
      if (mismatches != 0) begin
        failures++;
        $display("  first mismatch in cycle %0d: scan_out[%0d] is %b, expected %0d", first_bad, chain,
                 observed[chain][first_bad], expected_bit(chain, first_bad, length[chain]));

        // the nearest delay and polarity that fit best, to tell a wrong length from a broken chain
        best_count = -1;
        best_delay = 0;
        best_polarity = 0;
        for (int delay = length[chain] - SEARCH; delay <= length[chain] + SEARCH; delay++) begin
          for (int polarity = 0; polarity < 2; polarity++) begin
            count = fit_count(chain, delay, polarity);
            if (delay >= 0 && count > best_count) begin
              best_count = count;
              best_delay = delay;
              best_polarity = polarity;
            end
          end
        end
        $display("  best fit: delay %0d, output %s, %0d of %0d bits", best_delay,
                 best_polarity != 0 ? "inverted" : "true", best_count, pattern_bits);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d cycles", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule

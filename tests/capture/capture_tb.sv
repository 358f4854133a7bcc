// Capture pattern test, one bench for both sides.
//
// Layout side (default): every pattern is shifted in through scan_in by the
// streams that patterns.py drew from the STIL file, the state is read by
// name, the functional inputs are set and one or two capture edges given, and
// the state is shifted out while the next pattern goes in.
//
// Reference side (+define+CAPTURE_REFERENCE): the synthesized netlist never
// shifts. Each register is set by name to its loaded value and the same
// inputs and capture edges follow. Before the patterns, a reset search in
// functional mode finds which registers a domain's reset register alone
// makes known.
//
// Both sides restore each SRAM's content and output before a pattern's first
// capture edge and write what they see to the trace named by +trace.
`timescale 1ps/1ps

module capture_tb;

  localparam time PERIOD = 10000;
  localparam time STROBE = 5000;
  localparam time RISE = 6000;
  localparam time AFTER = 8000;
  localparam time RESTORE = 1000;

  `include "../netlist/sge_ports.svh"

  // sram contents, the same function of pattern, macro and word on both sides
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [127:0] macro_word(input int pattern, input int macro, input int address);
    logic [63:0] seed;
    seed = {32'(pattern), 16'(macro), 16'(address)};
    return {mix64(seed ^ 64'h5a5a_0000_0000_0001), mix64(seed ^ 64'ha5a5_0000_0000_0002)};
  endfunction

  int           macro_edges [16];
  logic [15:0]  pin_ce;
  logic [15:0]  pin_we;
  logic [7:0]   pin_address [16];
  logic [127:0] pin_write [16];
  logic [127:0] pin_read [16];
  int           gate_edges [16];

  `include "common.svh"
  `include "access.svh"

  logic [FLOPS-1:0]  load_mem [PATTERNS];
  logic [INPUTS-1:0] input_mem [PATTERNS];
  logic [7:0]        control_mem [PATTERNS];
  logic [CHAINS-1:0] shift_mem [(PATTERNS + 1) * LONGEST];
  logic              observed [CHAINS][LONGEST];
  int                trace;

  function automatic int edge_total();
    int total;
    total = 0;
    for (int index = 0; index < MACROS; index++) begin
      total += macro_edges[index];
    end
    return total;
  endfunction

  task automatic write_state_line(input string kind, input int pattern);
    logic [FLOPS-1:0] state;
    read_state(state);
    $fdisplay(trace, "%s %0d %b", kind, pattern, state);
  endtask

  // one pattern's capture edges; the caller has set clk low at the cycle start
  task automatic capture(input int pattern);
    int edges_before [16];
    int gates_before [16];
    int edge_count;
    logic [FLOPS-1:0] state;
    logic [CONDITIONS-1:0] held;
    string gate_counts;
    edge_count = int'(control_mem[pattern][7:4]);
    scan_en = 1'b0;
    scan_in = '0;
    apply_inputs(input_mem[pattern]);
    #(RESTORE);
    restore_macros(pattern);
    #(STROBE - RESTORE);
    for (int edge_index = 0; edge_index < edge_count; edge_index++) begin
      if (edge_index > 0) begin
        clk = 1'b0;
        #(STROBE);
      end
      $fdisplay(trace, "E %0d %0d %b", pattern, edge_index, sample_outputs());
      sample_macro_pins();
      for (int index = 0; index < MACROS; index++) begin
        edges_before[index] = macro_edges[index];
      end
      read_state(state);
      held = conditions_held(state);
      gates_before = gate_edges;
      #(RISE - STROBE);
      clk = 1'b1;
      #(AFTER - RISE);
      sample_macro_outputs();
      for (int index = 0; index < MACROS; index++) begin
        $fdisplay(trace, "M %0d %0d %0d %b %b %b %b %0d %b", pattern, edge_index, index, pin_ce[index],
                  pin_we[index], pin_address[index], pin_write[index],
                  macro_edges[index] - edges_before[index], pin_read[index]);
      end
      gate_counts = "";
      for (int index = 0; index < CONDITIONS; index++) begin
        gate_counts = {gate_counts, $sformatf(" %0d", gate_edges[index] - gates_before[index])};
      end
      $fdisplay(trace, "C %0d %0d %b%s", pattern, edge_index, held, gate_counts);
      if (edge_index == edge_count - 1) begin
        $fdisplay(trace, "A %0d %b", pattern, sample_outputs());
        write_state_line("S", pattern);
      end
      #(PERIOD - AFTER);
    end
  endtask

  initial begin
    string data;
    string trace_name;
    int    shift_edges;

    if (!$value$plusargs("data=%s", data) || !$value$plusargs("trace=%s", trace_name)) begin
      $display("CAPTURE FAIL: no +data or +trace");
      $error("missing plusargs");
      $finish;
    end
    $readmemb({data, "/load.mem"}, load_mem);
    $readmemb({data, "/inputs.mem"}, input_mem);
    $readmemh({data, "/control.mem"}, control_mem);
    $readmemb({data, "/shift.mem"}, shift_mem);
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $display("CAPTURE FAIL: cannot write %s", trace_name);
      $error("no trace");
      $finish;
    end
    for (int index = 0; index < 16; index++) begin
      macro_edges[index] = 0;
      gate_edges[index] = 0;
    end

    clk = 1'b0;
    cfg_phase = 1'b0;
    scan_in = '0;

`ifdef CAPTURE_REFERENCE
    // reset search: everything unknown but the mode, the clock and one reset register
    for (int domain = 0; domain < 2; domain++) begin
      test_mode = 1'b0;
      scan_en = 1'b0;
      cfg_phase = 1'bx;
      scan_in = 'x;
      apply_inputs('x);
      unknown_macros();
      write_state('x);
      if (domain == 0) begin
        set_core_reset_register(1'b0);
        set_divider_register(1'b0);
        set_phase_register(1'b0);
      end else begin
        set_cfg_reset_register(1'b0);
        set_divider_register(1'b0);
        set_phase_register(1'b1);
      end
      #(RISE);
      clk = 1'b1;
      #(AFTER - RISE);
      write_state_line("R", domain);
      #(PERIOD - AFTER);
      clk = 1'b0;
    end
    cfg_phase = 1'b0;
    scan_in = '0;

    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      // the shift's pin states without its edges, then the loaded state by name
      clk = 1'b0;
      test_mode = 1'b1;
      scan_en = 1'b1;
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      functional_inputs_low();
      #(PERIOD);
      write_state(load_mem[pattern]);
      capture(pattern);
    end
`else
    test_mode = 1'b1;
    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
      // load this pattern while the last one unloads
      shift_edges = edge_total();
      for (int cycle = 0; cycle < LONGEST; cycle++) begin
        clk = 1'b0;
        scan_en = 1'b1;
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        functional_inputs_low();
        scan_in = shift_mem[pattern * LONGEST + cycle];
        #(STROBE);
        for (int chain = 0; chain < CHAINS; chain++) begin
          observed[chain][cycle] = scan_out[chain];
        end
        #(RISE - STROBE);
        clk = 1'b1;
        #(AFTER - RISE);
        if (cycle == LONGEST - 1 && pattern < PATTERNS) begin
          write_state_line("L", pattern);
        end
        #(PERIOD - AFTER);
      end
      $fdisplay(trace, "H %0d %0d", pattern, edge_total() - shift_edges);
      if (pattern > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          string bits;
          bits = "";
          for (int cycle = 0; cycle < LONGEST; cycle++) begin
            bits = {bits, $sformatf("%b", observed[chain][cycle])};
          end
          $fdisplay(trace, "U %0d %0d %s", pattern - 1, chain, bits);
        end
      end
      if (pattern < PATTERNS) begin
        clk = 1'b0;
        capture(pattern);
      end
    end
`endif
    $fdisplay(trace, "END");
    $fclose(trace);
    $display("CAPTURE RUN DONE: %0d patterns", PATTERNS);
    $finish;
  end

endmodule

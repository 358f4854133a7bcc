`timescale 1ns/1ps

module sram_wrapper_checks #(
  parameter int    WIDTH = 64,
  parameter string NAME = "sram_256x64"
) (
  output logic             clk,
  output logic             scan_en,
  output logic             chip_enable,
  output logic             write_enable,
  output logic [7:0]       address,
  output logic [WIDTH-1:0] write_data,
  input  logic [WIDTH-1:0] read_data,
  input  logic             macro_clk
);

  localparam int IDLE_GAP = 500;
  localparam int SCAN_CYCLES = 64;
  localparam int MIXED_CYCLES = 4000;
  localparam int ERROR_LIMIT = 20;

  logic [WIDTH-1:0] model [256];
  bit               started = 1'b0;
  bit               cycle_enabled = 1'b0;
  int               cycle_edges = 0;
  int               cycles = 0;
  int               enabled_cycles = 0;
  int               edges = 0;
  int               idle_edges = 0;
  int               reads = 0;
  int               writes = 0;
  int               blocked_writes = 0;
  int               errors = 0;

  initial clk = 1'b1;
  always #0.5 clk = ~clk;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
    if (errors >= ERROR_LIMIT) finish();
  endtask

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int low = 0; low < WIDTH; low += 32) word[low +: 32] = $urandom;
    return word;
  endfunction

  // One clock cycle. The inputs change just after a rising edge, as the registers in front of the wrapper
  // would change them, and the result is checked just after the next one.
  task automatic step(input bit enable, input bit write, input logic [7:0] where, input logic [WIDTH-1:0] value,
                      input bit scan = 1'b0);
    chip_enable = enable;
    write_enable = write;
    address = where;
    write_data = value;
    scan_en = scan;
    @(posedge clk);
    #0.1;
    if (enable && !scan) begin
      if (write) begin
        model[where] = value;
        writes++;
      end else begin
        reads++;
        if (read_data !== model[where])
          fail($sformatf("read of %02h returned %h, expected %h", where, read_data, model[where]));
      end
    end else if (enable && write) begin
      blocked_writes++;
    end
  endtask

  task automatic write(input logic [7:0] where, input logic [WIDTH-1:0] value);
    step(1'b1, 1'b1, where, value);
  endtask

  task automatic read(input logic [7:0] where);
    step(1'b1, 1'b0, where, random_word());
  endtask

  // the other inputs move while the enable is low, and must not matter
  task automatic idle(input int count);
    repeat (count) step(1'b0, 1'($urandom), 8'($urandom), random_word());
  endtask

  // exactly one macro clock edge in each cycle whose rising edge saw the enable, and none in any other
  always @(posedge clk)
    cycle_enabled = chip_enable === 1'b1 && scan_en === 1'b0;

  always @(posedge macro_clk)
    if (started && macro_clk === 1'b1) cycle_edges++;

  always @(negedge clk) begin
    if (started) begin
      cycles++;
      enabled_cycles += int'(cycle_enabled);
      edges += cycle_edges;
      if (!cycle_enabled) idle_edges += cycle_edges;
      if (cycle_edges != int'(cycle_enabled))
        fail($sformatf("cycle %0d: %0d macro clock edges, enable %b", cycles, cycle_edges, cycle_enabled));
    end
    cycle_edges = 0;
    #0.2;
    if (started && macro_clk !== 1'b0) fail($sformatf("cycle %0d: macro clock %b in the low phase", cycles, macro_clk));
  end

  initial begin
    logic [7:0]       where;
    logic [WIDTH-1:0] value;
    int               choice;

    chip_enable = 1'b0;
    write_enable = 1'b0;
    address = '0;
    write_data = '0;
    scan_en = 1'b0;
    @(posedge clk);
    #0.1;
    started = 1'b1;
    idle(4);

    // every word written back to back, then read back to back
    for (int word = 0; word < 256; word++) write(8'(word), random_word());
    for (int word = 0; word < 256; word++) read(8'(word));

    // reads on alternate cycles
    for (int count = 0; count < 128; count++) begin
      read(8'($urandom));
      idle(1);
    end

    // a write, hundreds of gated cycles, then the read
    where = 8'h5a;
    write(where, random_word());
    idle(IDLE_GAP);
    read(where);
    read(8'h5b);
    idle(1);
    write(8'ha5, random_word());
    idle(IDLE_GAP);
    read(8'ha5);

    // scan_en holds the macro idle: no write lands and the reads after it see the old words
    for (int count = 0; count < SCAN_CYCLES; count++)
      step(1'b1, 1'($urandom_range(0, 3) != 0), 8'(count), random_word(), 1'b1);
    for (int count = 0; count < SCAN_CYCLES; count++) read(8'(count));

    // writes, reads, gated cycles and scan cycles mixed, mostly on a few addresses
    for (int count = 0; count < MIXED_CYCLES; count++) begin
      where = $urandom_range(0, 1) ? 8'($urandom_range(0, 7)) : 8'($urandom);
      value = random_word();
      choice = $urandom_range(0, 9);
      if (choice < 4) write(where, value);
      else if (choice < 8) read(where);
      else if (choice < 9) idle($urandom_range(1, 3));
      else step(1'b1, 1'($urandom), where, value, 1'b1);
    end
    idle(2);

    if (enabled_cycles == 0 || reads == 0 || writes == 0 || blocked_writes == 0)
      fail("the sequence did not exercise the wrapper");
    if (edges != enabled_cycles)
      fail($sformatf("%0d macro clock edges in %0d enabled cycles", edges, enabled_cycles));
    finish();
  end

  task automatic finish();
    $display("%s: %0d cycles, %0d enabled, %0d macro clock edges (%0d in gated cycles), %0d reads, %0d writes, %0d writes held off by scan_en, %0d errors",
             NAME, cycles, enabled_cycles, edges, idle_edges, reads, writes, blocked_writes, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $error("%s testbench failed", NAME);
    end
    $finish;
  endtask

  initial begin
    #100000;
    $error("watchdog");
    $finish;
  end

endmodule

`timescale 1ps/1ps

module macro_clock_monitor (
  input logic       clk,
  input logic [9:0] macro_clk,
  input logic [9:0] ce_in,
  input logic [8:0] result_stored,
  input logic       result_write_valid
);

  localparam int MACROS = 10;
  localparam int RESULT_QUEUE = 9;

  string names [MACROS] = '{
    "u_grid_store.u_bank_0.u_macro", "u_grid_store.u_bank_1.u_macro", "u_grid_store.u_bank_2.u_macro",
    "u_grid_store.u_bank_3.u_macro", "u_grid_store.u_bank_4.u_macro", "u_grid_store.u_bank_5.u_macro",
    "u_grid_store.u_bank_6.u_macro", "u_grid_store.u_bank_7.u_macro", "u_particle_queue.u_sram.u_macro",
    "u_result_queue.u_sram.u_macro"
  };

  longint     cycles = 0;
  longint     edges [MACROS] = '{default: 0};
  longint     enabled [MACROS] = '{default: 0};
  longint     unknown_edges [MACROS] = '{default: 0};
  longint     unknown_enables [MACROS] = '{default: 0};
  longint     held = 0;
  longint     unknown_held = 0;
  longint     late_enables = 0;
  logic [9:0] low_phase_enable = '0;

  // An edge is an arrival at 1. A start from x counts once, at the step that
  // reaches 1, and a clock that only touches x is counted apart.
  for (genvar macro = 0; macro < MACROS; macro++) begin : u_edges
    always @(posedge macro_clk[macro]) begin
      if (macro_clk[macro] === 1'b1)
        edges[macro]++;
      else
        unknown_edges[macro]++;
    end
  end

  // enables and queue state as they stood before the core clock edge
  always @(posedge clk) begin
    cycles++;
    for (int macro = 0; macro < MACROS; macro++) begin
      if (ce_in[macro] === 1'b1)
        enabled[macro]++;
      else if (ce_in[macro] !== 1'b0)
        unknown_enables[macro]++;
    end
    if (result_stored != 9'd0 || result_write_valid)
      held++;
    if ($isunknown({result_stored, result_write_valid}))
      unknown_held++;
    if (cycles > 1 && ce_in !== low_phase_enable)
      late_enables++;
  end

  // The enables are sampled once more in the low phase. A difference at the
  // next rising edge means that an enable moved in the low phase, or that the
  // rising-edge sample raced the registers and saw the new value. Either way
  // the enabled counts are not defined, and the comparison fails.
  always @(negedge clk)
    low_phase_enable = ce_in;

  final begin
    string path;
    int file;
    if (!$value$plusargs("macro_clocks=%s", path))
      path = "macro_clocks.txt";
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("macro clocks: cannot write %s", path);
    end else begin
      $fdisplay(file, "time_ps %0d", $time);
      $fdisplay(file, "cycles %0d", cycles);
      $fdisplay(file, "late_enables %0d", late_enables);
      for (int macro = 0; macro < MACROS; macro++)
        $fdisplay(file, "macro %s edges %0d enabled %0d unknown_edges %0d unknown_enables %0d",
                  names[macro], edges[macro], enabled[macro], unknown_edges[macro], unknown_enables[macro]);
      $fdisplay(file, "held %s %0d unknown %0d", names[RESULT_QUEUE], held, unknown_held);
      $fclose(file);
    end
  end

endmodule

`timescale 1ps/1ps

module replay_tb;

  `include "sge_ports.svh"
  `include "replay.svh"

  localparam int SETUP = 0;
  localparam int CHAIN_TEST = 1;
  localparam int PRELOAD = 2;
  localparam int UNLOAD = 3;
  localparam int CAPTURE = 4;
  localparam int SHOWN = 20;

  logic [INPUTS-1:0]        frame_mem [FRAMES];
  logic [INPUTS-1:0]        pulse_mem [FRAMES];
  logic [OUTPUTS-1:0]       value_mem [EXPECTS];
  logic [OUTPUTS-1:0]       care_mem [EXPECTS];
  logic [63:0]              cycle_mem [CYCLES];
  logic [103:0]             segment_mem [SEGMENTS];
  logic [LONGEST_SHIFT-1:0] shift_seen [CHAINS];

  longint compared;
  longint mismatches;
  longint unknown;
  int     shown;
  int     observed;

  function automatic string place(input int kind, input int index, input int step);
    case (kind)
      SETUP: return $sformatf("setup cycle %0d", step);
      CHAIN_TEST: return $sformatf("chain test shift %0d", step);
      PRELOAD: return $sformatf("first load shift %0d", step);
      UNLOAD: return $sformatf("unload of pattern %0d shift %0d", index, step);
      default: return $sformatf("pattern %0d strobe %0d", index, step);
    endcase
  endfunction

  function automatic string shift_bits(input int chain, input int count);
    string text;
    text = $sformatf("%b", shift_seen[chain]);
    return text.substr(0, count - 1);
  endfunction

  initial begin
    string data;
    string observed_name;
    logic [7:0] kind;
    logic [31:0] index;
    logic [31:0] first;
    logic [31:0] count;
    logic [31:0] frame;
    logic [31:0] expect_row;
    logic [OUTPUTS-1:0] seen;
    logic [OUTPUTS-1:0] difference;

    if (!$value$plusargs("data=%s", data) || !$value$plusargs("observed=%s", observed_name)) begin
      $display("REPLAY FAIL: no +data or +observed");
      $error("missing plusargs");
      $finish;
    end
    $readmemb({data, "/frames.mem"}, frame_mem);
    $readmemb({data, "/pulses.mem"}, pulse_mem);
    $readmemb({data, "/values.mem"}, value_mem);
    $readmemb({data, "/cares.mem"}, care_mem);
    $readmemh({data, "/cycles.mem"}, cycle_mem);
    $readmemh({data, "/segments.mem"}, segment_mem);
    // a short or missing data file leaves the last row unknown
    if ($isunknown(frame_mem[FRAMES-1]) || $isunknown(pulse_mem[FRAMES-1]) || $isunknown(care_mem[EXPECTS-1])
        || $isunknown(cycle_mem[CYCLES-1]) || $isunknown(segment_mem[SEGMENTS-1])) begin
      $display("REPLAY FAIL: the data in %s are incomplete", data);
      $error("incomplete data");
      $finish;
    end
    observed = $fopen(observed_name, "w");
    if (observed == 0) begin
      $display("REPLAY FAIL: cannot write %s", observed_name);
      $error("no dump");
      $finish;
    end

    compared = 0;
    mismatches = 0;
    unknown = 0;
    shown = 0;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      {kind, index, first, count} = segment_mem[segment];
      for (int step = 0; step < count; step++) begin
        {frame, expect_row} = cycle_mem[first + step];
        #(INPUT_TIME);
        drive_frame(frame_mem[frame]);
        #(STROBE_TIME - INPUT_TIME);

        // z counts as unknown, so the dump holds 0, 1 and x only
        seen = sample_outputs() ^ '0;
        difference = (seen ^ value_mem[expect_row]) & care_mem[expect_row];
        compared += $countones(care_mem[expect_row]);
        mismatches += $countones(difference);
        unknown += $countbits(difference, 1'bx, 1'bz);
        if (difference !== '0) begin
          for (int bit_index = OUTPUTS - 1; bit_index >= 0 && shown < SHOWN; bit_index--) begin
            if (difference[bit_index] !== 1'b0) begin
              $display("REPLAY MISMATCH: %s, %s expected %b, observed %b", place(kind, index, step),
                       output_name(bit_index), value_mem[expect_row][bit_index], seen[bit_index]);
              shown++;
            end
          end
        end
        if (kind == CHAIN_TEST || kind == PRELOAD || kind == UNLOAD) begin
          for (int chain = 0; chain < CHAINS; chain++) begin
            shift_seen[chain][LONGEST_SHIFT - 1 - step] = seen[SCAN_OUT_BIT[chain]];
          end
        end else if (kind == CAPTURE) begin
          $fdisplay(observed, "strobe %0d %0d %b", index, step, seen);
        end else begin
          $fdisplay(observed, "setup %0d %b", first + step, seen);
        end

        #(RISE_TIME - STROBE_TIME);
        drive_rise(pulse_mem[frame]);
        #(PERIOD - RISE_TIME);
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        case (kind)
          CHAIN_TEST: $fdisplay(observed, "flushout %0d %s", chain, shift_bits(chain, count));
          PRELOAD: $fdisplay(observed, "preload %0d %s", chain, shift_bits(chain, count));
          UNLOAD: $fdisplay(observed, "unload %0d %0d %s", index, chain, shift_bits(chain, count));
          default: ;
        endcase
      end
    end

    $fdisplay(observed, "replay compared %0d mismatches %0d unknown %0d", compared, mismatches, unknown);
    $fclose(observed);
    $display("REPLAY DONE: %0d cycles, %0d compared bits, %0d mismatches, %0d unknown at compared bits",
             CYCLES, compared, mismatches, unknown);
    $finish;
  end

endmodule

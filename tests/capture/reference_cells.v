// Flop models for the reference simulation of the capture test. Each cell
// holds a core whose register state the reference bench sets by name. An
// edge that only may have risen (through x or z) keeps the state where D
// equals it and makes it unknown elsewhere, so an unknown clock never passes
// a value.
`timescale 1ns/10ps

module reference_flop (output QN, input D, input CLK);
  reg state;
  reg last_clk;
  initial last_clk = 1'bx;
  assign QN = ~state;
  always @(CLK) begin
    if (last_clk === 1'b0 && CLK === 1'b1)
      state <= D;
    else if (last_clk !== 1'b1 && CLK !== 1'b0 && last_clk !== CLK)
      state <= (state === D) ? state : 1'bx;
    last_clk = CLK;
  end
endmodule

// reset and set low active, reset first
module reference_flop_reset_set (output QN, input D, input RESETN, input SETN, input CLK);
  reg state;
  reg last_clk;
  initial last_clk = 1'bx;
  assign QN = ~state;
  always @(CLK or RESETN or SETN) begin
    if (RESETN === 1'b0)
      state <= 1'b0;
    else if (RESETN !== 1'b1)
      state <= (state === 1'b0) ? 1'b0 : 1'bx;
    else if (SETN === 1'b0)
      state <= 1'b1;
    else if (SETN !== 1'b1)
      state <= (state === 1'b1) ? 1'b1 : 1'bx;
    else if (last_clk === 1'b0 && CLK === 1'b1)
      state <= D;
    else if (last_clk !== 1'b1 && CLK !== 1'b0 && last_clk !== CLK)
      state <= (state === D) ? state : 1'bx;
    last_clk = CLK;
  end
endmodule

module DFFASRHQNx1_ASAP7_75t_R (output QN, input D, input RESETN, input SETN, input CLK);
  reference_flop_reset_set core (.QN(QN), .D(D), .RESETN(RESETN), .SETN(SETN), .CLK(CLK));
endmodule

module DFFHQNx1_ASAP7_75t_R (output QN, input D, input CLK);
  reference_flop core (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFHQNx2_ASAP7_75t_R (output QN, input D, input CLK);
  reference_flop core (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFHQNx3_ASAP7_75t_R (output QN, input D, input CLK);
  reference_flop core (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFHQNx1_ASAP7_75t_L (output QN, input D, input CLK);
  reference_flop core (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFHQNx2_ASAP7_75t_L (output QN, input D, input CLK);
  reference_flop core (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFHQNx3_ASAP7_75t_L (output QN, input D, input CLK);
  reference_flop core (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFHQNx1_ASAP7_75t_SL (output QN, input D, input CLK);
  reference_flop core (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFHQNx2_ASAP7_75t_SL (output QN, input D, input CLK);
  reference_flop core (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFHQNx3_ASAP7_75t_SL (output QN, input D, input CLK);
  reference_flop core (.QN(QN), .D(D), .CLK(CLK));
endmodule

`timescale 1ns/1ps

module sram_256x128_tb;

  logic         clk;
  logic         scan_en;
  logic         chip_enable;
  logic         write_enable;
  logic [7:0]   address;
  logic [127:0] write_data;
  logic [127:0] read_data;

  sram_256x128 dut (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  sram_wrapper_checks #(.WIDTH(128), .NAME("sram_256x128")) checks (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data),
    .macro_clk    (dut.macro_clk)
  );

endmodule

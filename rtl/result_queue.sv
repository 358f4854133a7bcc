module result_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [127:0] write_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,

  output logic         empty
);

  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [8:0]   stored;
  logic         read_returning;

  logic         bypass;
  logic         write;
  logic         read;
  logic         out_fill;
  logic [127:0] read_data;
  logic         out_clk;

  // The force unit cannot wait, so its write always has the memory port. A
  // record goes straight to the output register when nothing is ahead of it.
  assign bypass = write_valid & (stored == 9'd0) & ~read_returning & ~out_valid;
  assign write = write_valid & ~bypass;
  assign read = ~write_valid & (stored != 9'd0) & ~read_returning & ~out_valid;
  assign out_fill = bypass | read_returning;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      stored <= 9'd0;
      read_returning <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {7'd0, write};
      read_pointer <= read_pointer + {7'd0, read};
      stored <= stored + {8'd0, write} - {8'd0, read};
      read_returning <= read;
      out_valid <= out_fill | (out_valid & ~out_ready);
    end
  end

  // queue memory
  sram_256x128 u_sram (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (write | read),
    .write_enable (write),
    .address      (write ? write_pointer : read_pointer),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // output register
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_fill),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= read_returning ? read_data : write_data;
  end

  assign empty = (stored == 9'd0) & ~read_returning & ~out_valid;

endmodule

module particle_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_ready,

  output logic         head_valid,
  output logic [113:0] head_data,
  input  logic         head_pop,

  output logic         empty
);

  localparam logic [8:0] LIMIT = 9'd255;

  logic         input_valid;
  logic [113:0] input_data;
  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [8:0]   stored;
  logic [8:0]   occupancy;
  logic         read_planned;
  logic         read_returning;

  logic         accept;
  logic         behind_empty;
  logic         direct;
  logic         queued;
  logic         move;
  logic         write;
  logic         head_fill;
  logic         head_kept;
  logic [8:0]   stored_next;
  logic [8:0]   occupancy_base;
  logic [8:0]   occupancy_more;
  logic         read_next;
  logic [127:0] read_data;
  logic         input_clk;
  logic         head_clk;

  // A record goes straight from the port to the head register when nothing
  // waits behind the head. The head then always leaves from a register.
  assign accept = in_valid & in_ready;
  assign behind_empty = ~input_valid & (stored == 9'd0) & ~read_planned & ~read_returning;
  assign direct = accept & behind_empty & (~head_valid | head_pop);
  assign queued = accept & ~(behind_empty & (~head_valid | head_pop));

  // the input register moves to an empty head, or else into the memory
  assign move = input_valid & (stored == 9'd0) & ~read_planned & ~read_returning & ~head_valid;
  assign write = input_valid & ~move & ~read_planned;
  assign head_fill = direct | move | read_returning;
  assign head_kept = head_valid & ~head_pop;
  assign stored_next = stored + {8'd0, write} - {8'd0, read_planned};

  // A read is planned one cycle ahead so that in_ready can drop for the
  // cycle in which the memory port is busy with it. A direct record implies
  // an empty memory, so it cannot start a read.
  assign read_next = (stored_next != 9'd0) & ~move & ~read_returning & ~head_kept & ~read_planned;

  // the port valid selects between two precomputed counts
  assign occupancy_base = occupancy - {8'd0, read_planned} - {8'd0, move};
  assign occupancy_more = occupancy_base + 9'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      stored <= 9'd0;
      occupancy <= 9'd0;
      read_planned <= 1'b0;
      read_returning <= 1'b0;
      head_valid <= 1'b0;
      in_ready <= 1'b1;
    end else begin
      input_valid <= queued | (input_valid & ~move & ~write);
      write_pointer <= write_pointer + {7'd0, write};
      read_pointer <= read_pointer + {7'd0, read_planned};
      stored <= stored_next;
      occupancy <= queued ? occupancy_more : occupancy_base;
      read_planned <= read_next;
      read_returning <= read_planned;
      head_valid <= head_fill | head_kept;
      in_ready <= ~read_next & (queued ? (occupancy_more <= LIMIT) : (occupancy_base <= LIMIT));
    end
  end

  // input register
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (queued),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= in_data[113:0];
  end

  // queue memory
  sram_256x128 u_sram (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (write | read_planned),
    .write_enable (write),
    .address      (write ? write_pointer : read_pointer),
    .write_data   ({14'd0, input_data}),
    .read_data    (read_data)
  );

  // head register
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_fill),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (read_returning) begin
      head_data <= read_data[113:0];
    end else if (move) begin
      head_data <= input_data;
    end else begin
      head_data <= in_data[113:0];
    end
  end

  assign empty = (occupancy == 9'd0) & ~read_planned & ~read_returning & ~head_valid;

endmodule

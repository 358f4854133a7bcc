module grid_store (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              grid_reset,
  input  logic              scan_en,

  input  logic              beat_valid,
  input  logic [127:0]      beat_data,
  output logic              beat_ready,

  input  logic              retire,
  input  logic              clear,

  input  logic [7:0]        read_enable,
  input  logic [7:0][7:0]   read_address,
  input  logic [7:0]        read_half,
  output logic [7:0][31:0]  read_data,

  output logic [1:0]        state,
  output logic [10:0]       beat_count
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] LOADING = 2'd1;
  localparam logic [1:0] LOADED = 2'd2;

  logic              accept;
  logic              beat_last;
  logic [1:0]        state_next;
  logic [10:0]       beat_count_next;
  logic              write_valid;
  logic [9:0]        write_beat;
  logic [127:0]      write_data;
  logic              write_clk;
  logic [7:0]        write_address;
  logic [63:0]       even_word;
  logic [63:0]       odd_word;
  logic [7:0]        bank_write;
  logic [7:0]        bank_enable;
  logic [7:0][7:0]   bank_address;
  logic [7:0][63:0]  bank_write_data;
  logic [7:0][63:0]  bank_read_data;
  logic [7:0]        read_half_late;

  // A core reset alone keeps the grid, so the state, the beat count and the
  // write register are cleared only by both resets together.
  assign accept = beat_valid & beat_ready & ~core_reset;

  always_comb begin
    state_next = state;
    beat_count_next = beat_count;
    if (grid_reset | clear | (retire & (state == LOADED))) begin
      state_next = EMPTY;
      beat_count_next = 11'd0;
    end else if (accept) begin
      beat_count_next = beat_count + 11'd1;
      state_next = beat_last ? LOADED : LOADING;
    end
  end

  always_ff @(posedge clk) begin
    state <= state_next;
    beat_count <= beat_count_next;
    beat_last <= beat_count_next == 11'd1023;
    beat_ready <= state_next != LOADED;
  end

  always_ff @(posedge clk) begin
    if (grid_reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept;
    end
  end

  // beat register
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_beat <= beat_count[9:0];
    write_data <= beat_data;
  end

  // one beat fills a word of the even-x and the odd-x bank of its row
  assign write_address = {write_beat[9:7], write_beat[5:3], write_beat[1:0] ^ {write_beat[7], write_beat[3]}};
  assign even_word = {write_data[95:64], write_data[31:0]};
  assign odd_word = {write_data[127:96], write_data[63:32]};

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_write[bank] = write_valid & (write_beat[6] == bank[2]) & (write_beat[2] == bank[1]);
      bank_enable[bank] = bank_write[bank] | read_enable[bank];
      bank_address[bank] = bank_write[bank] ? write_address : read_address[bank];
      bank_write_data[bank] = bank[0] ? odd_word : even_word;
    end
  end

  // half-word select beside each bank
  always_ff @(posedge clk) begin
    read_half_late <= read_half;
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      read_data[bank] = read_half_late[bank] ? bank_read_data[bank][63:32] : bank_read_data[bank][31:0];
    end
  end

  // banks
  sram_256x64 u_bank_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (bank_write_data[0]),
    .read_data    (bank_read_data[0])
  );

  sram_256x64 u_bank_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (bank_write_data[1]),
    .read_data    (bank_read_data[1])
  );

  sram_256x64 u_bank_2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_enable[2]),
    .write_enable (bank_write[2]),
    .address      (bank_address[2]),
    .write_data   (bank_write_data[2]),
    .read_data    (bank_read_data[2])
  );

  sram_256x64 u_bank_3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_enable[3]),
    .write_enable (bank_write[3]),
    .address      (bank_address[3]),
    .write_data   (bank_write_data[3]),
    .read_data    (bank_read_data[3])
  );

  sram_256x64 u_bank_4 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_enable[4]),
    .write_enable (bank_write[4]),
    .address      (bank_address[4]),
    .write_data   (bank_write_data[4]),
    .read_data    (bank_read_data[4])
  );

  sram_256x64 u_bank_5 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_enable[5]),
    .write_enable (bank_write[5]),
    .address      (bank_address[5]),
    .write_data   (bank_write_data[5]),
    .read_data    (bank_read_data[5])
  );

  sram_256x64 u_bank_6 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_enable[6]),
    .write_enable (bank_write[6]),
    .address      (bank_address[6]),
    .write_data   (bank_write_data[6]),
    .read_data    (bank_read_data[6])
  );

  sram_256x64 u_bank_7 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_enable[7]),
    .write_enable (bank_write[7]),
    .address      (bank_address[7]),
    .write_data   (bank_write_data[7]),
    .read_data    (bank_read_data[7])
  );

endmodule

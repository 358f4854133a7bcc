`timescale 1ns/1ps

module force_finish_tb;

  localparam int LINES = 2106;
  localparam int FIELDS = 10;
  localparam int LATENCY = 7;

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic               in_valid = 1'b0;
  logic signed [47:0] acc_x = '0;
  logic signed [47:0] acc_y = '0;
  logic signed [47:0] acc_z = '0;
  logic signed [47:0] acc_e = '0;
  logic signed [23:0] charge = '0;
  logic [15:0]        tag = '0;
  logic               end_of_step = 1'b0;
  logic               order6 = 1'b0;
  logic               out_valid;
  logic [127:0]       out_record;
  logic               energy_clear = 1'b0;
  logic [63:0]        energy_sum;
  logic [31:0]        particle_count;

  logic [63:0]        vectors [LINES * FIELDS];
  string              vector_file;
  int                 errors = 0;
  int                 cycle = 0;
  int                 checked = 0;
  int                 clears_with_record = 0;

  logic [127:0]       expected_record [$];
  logic [63:0]        expected_energy [$];
  int                 due_cycle [$];
  logic [63:0]        model_sum = '0;
  logic [31:0]        model_count = '0;

  force_finish dut (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (in_valid),
    .acc_x          (acc_x),
    .acc_y          (acc_y),
    .acc_z          (acc_z),
    .acc_e          (acc_e),
    .charge         (charge),
    .tag            (tag),
    .end_of_step    (end_of_step),
    .order6         (order6),
    .out_valid      (out_valid),
    .out_record     (out_record),
    .energy_clear   (energy_clear),
    .energy_sum     (energy_sum),
    .particle_count (particle_count)
  );

  always #0.5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // stimulus: one vector every 8 to 12 cycles, random clears
  initial begin
    int base;
    logic [15:0] next_tag;
    logic        next_end;
    logic        next_order;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/unit/finish_vectors.hex";
    end
    $readmemh(vector_file, vectors);
    if (vectors[LINES * FIELDS - 1] === 64'bx) begin
      $error("vector file %s is short or missing", vector_file);
      $finish;
    end

    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (out_valid !== 1'b0 || energy_sum !== 64'd0 || particle_count !== 32'd0) begin
      $error("outputs not cleared by reset");
      errors++;
    end

    for (int line = 0; line < LINES; line++) begin
      base = line * FIELDS;
      next_tag = 16'($urandom);
      next_end = 1'($urandom);
      next_order = 1'($urandom);
      in_valid = 1'b1;
      acc_x = vectors[base][47:0];
      acc_y = vectors[base + 1][47:0];
      acc_z = vectors[base + 2][47:0];
      acc_e = vectors[base + 3][47:0];
      charge = vectors[base + 4][23:0];
      tag = next_tag;
      end_of_step = next_end;
      order6 = next_order;
      expected_record.push_back({13'd0, vectors[base + 8][0], next_order, next_end, next_tag,
                                 vectors[base + 7][31:0], vectors[base + 6][31:0], vectors[base + 5][31:0]});
      expected_energy.push_back(vectors[base + 9]);
      due_cycle.push_back(cycle + LATENCY);
      @(negedge clk);
      in_valid = 1'b0;
      acc_x = 48'($urandom);
      acc_y = 48'($urandom);
      acc_z = 48'($urandom);
      acc_e = 48'($urandom);
      charge = 24'($urandom);
      tag = 16'($urandom);
      repeat ($urandom_range(7, 11)) @(negedge clk);
    end

    repeat (LATENCY + 2) @(negedge clk);
    if (checked != LINES || clears_with_record == 0) begin
      $error("%0d of %0d records seen, %0d clears beside a record", checked, LINES, clears_with_record);
      errors++;
    end

    // a reset clears the sum and the count
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    if (energy_sum !== 64'd0 || particle_count !== 32'd0 || out_valid !== 1'b0) begin
      $error("reset did not clear the sum and the count");
      errors++;
    end

    $display("%0d records checked, %0d clears beside a record, %0d errors", checked, clears_with_record, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $error("force_finish testbench failed");
    end
    $finish;
  end

  // clears at random, some in the cycle of a record
  initial begin
    forever begin
      @(negedge clk);
      energy_clear = ($urandom_range(0, 150) == 0) || (out_valid_next() && $urandom_range(0, 60) == 0);
    end
  end

  function automatic bit out_valid_next();
    return due_cycle.size() != 0 && due_cycle[0] == cycle;
  endfunction

  // checker, sampling what the unit samples at the clock edge
  always @(posedge clk) begin
    if (!rst) begin
      if (due_cycle.size() != 0 && due_cycle[0] == cycle) begin
        if (out_valid !== 1'b1) begin
          $error("no record %0d cycles after in_valid", LATENCY);
          errors++;
        end else if (out_record !== expected_record[0]) begin
          errors++;
          if (errors < 10) begin
            $error("record %0d: got %h expected %h", checked, out_record, expected_record[0]);
          end
        end
        if (energy_clear) begin
          model_sum = '0;
          model_count = '0;
          clears_with_record++;
        end else begin
          model_sum = model_sum + expected_energy[0];
          model_count = model_count + 1;
        end
        expected_record.pop_front();
        expected_energy.pop_front();
        void'(due_cycle.pop_front());
        checked++;
      end else begin
        if (out_valid !== 1'b0) begin
          $error("out_valid without a record due");
          errors++;
        end
        if (energy_clear) begin
          model_sum = '0;
          model_count = '0;
        end
      end
    end
  end

  // the sum and the count are registers, compared just after the edge
  always @(posedge clk) begin
    #0.1;
    if (!rst && (energy_sum !== model_sum || particle_count !== model_count)) begin
      errors++;
      if (errors < 10) begin
        $error("energy sum %h count %0d, expected %h and %0d", energy_sum, particle_count, model_sum, model_count);
      end
    end
  end

  initial begin
    #200000;
    $error("watchdog: %0d of %0d records checked", checked, LINES);
    $finish;
  end

endmodule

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
  logic               empty_step = 1'b0;
  logic               energy_clear = 1'b0;
  logic [63:0]        energy_sum;
  logic [31:0]        particle_count;
  logic [63:0]        step_energy;
  logic [31:0]        step_count;

  logic [63:0]        vectors [LINES * FIELDS];
  string              vector_file;
  int                 errors = 0;
  int                 cycle = 0;
  int                 checked = 0;
  int                 clears_with_record = 0;
  int                 clears_with_empty_step = 0;
  int                 clears_at_step_end = 0;
  int                 steps_by_record = 0;
  int                 steps_by_empty = 0;
  bit                 random_clears = 1'b1;

  logic [127:0]       expected_record [$];
  logic [63:0]        expected_energy [$];
  int                 due_cycle [$];
  logic [63:0]        model_sum = '0;
  logic [31:0]        model_count = '0;
  logic [63:0]        model_step_energy = '0;
  logic [31:0]        model_step_count = '0;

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
    .empty_step     (empty_step),
    .energy_clear   (energy_clear),
    .energy_sum     (energy_sum),
    .particle_count (particle_count),
    .step_energy    (step_energy),
    .step_count     (step_count)
  );

  always #0.5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // stimulus: one vector every 8 to 12 cycles, empty steps while no record is in flight, random clears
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
    if (out_valid !== 1'b0 || energy_sum !== 64'd0 || particle_count !== 32'd0 || step_energy !== 64'd0 ||
        step_count !== 32'd0) begin
      $error("outputs not cleared by reset");
      errors++;
    end

    for (int line = 0; line < LINES; line++) begin
      base = line * FIELDS;
      next_tag = 16'($urandom);
      next_end = line < LINES - 3 ? 1'($urandom) : line == LINES - 3;
      next_order = 1'($urandom);
      if (line == LINES - 20) random_clears = 1'b0;
      in_valid = 1'b1;
      empty_step = 1'b0;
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
      repeat ($urandom_range(7, 11)) begin
        @(negedge clk);
        empty_step = due_cycle.size() == 0 && line < LINES - 3 && $urandom_range(0, 3) == 0;
      end
    end
    empty_step = 1'b0;

    repeat (LATENCY + 2) @(negedge clk);
    if (checked != LINES || clears_with_record == 0 || clears_with_empty_step == 0 || clears_at_step_end == 0 ||
        steps_by_record == 0 || steps_by_empty == 0) begin
      $error("%0d of %0d records seen, steps ended %0d by a record and %0d empty, clears %0d %0d %0d beside a record, an empty step and a step end",
             checked, LINES, steps_by_record, steps_by_empty, clears_with_record, clears_with_empty_step,
             clears_at_step_end);
      errors++;
    end

    // A reset clears all four. No clear or empty step comes near the last
    // three records, which end one step and start the next, so none is zero.
    if (energy_sum == 64'd0 || particle_count == 32'd0 || step_energy == 64'd0 || step_count == 32'd0) begin
      $error("nothing for the reset to clear: energy sum %h count %0d step energy %h step count %0d", energy_sum,
             particle_count, step_energy, step_count);
      errors++;
    end
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    if (energy_sum !== 64'd0 || particle_count !== 32'd0 || step_energy !== 64'd0 || step_count !== 32'd0 ||
        out_valid !== 1'b0) begin
      $error("reset did not clear the sums and the counts");
      errors++;
    end

    $display("%0d records checked, %0d steps ended by a record, %0d by an empty step, %0d errors", checked,
             steps_by_record, steps_by_empty, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $error("force_finish testbench failed");
    end
    $finish;
  end

  // clears at random, some in the cycle of a record or an empty step
  initial begin
    forever begin
      // drawn a little after the edge, once the stimulus has set empty_step
      @(negedge clk);
      #0.1;
      energy_clear = random_clears && ($urandom_range(0, 150) == 0 ||
                                       (out_valid_next() && $urandom_range(0, 60) == 0) ||
                                       (empty_step && $urandom_range(0, 20) == 0));
    end
  end

  function automatic bit out_valid_next();
    return due_cycle.size() != 0 && due_cycle[0] == cycle;
  endfunction

  // checker, sampling what the unit samples at the clock edge
  always @(posedge clk) begin
    logic [63:0] total;
    bit          record_due;
    bit          step_end;
    if (!rst) begin
      record_due = due_cycle.size() != 0 && due_cycle[0] == cycle;
      step_end = empty_step || (record_due && expected_record[0][112]);
      total = model_sum + (record_due ? expected_energy[0] : 64'd0);

      if (energy_clear) begin
        model_sum = '0;
        model_count = '0;
        model_step_energy = '0;
        model_step_count = '0;
        if (record_due) clears_with_record++;
        if (empty_step) clears_with_empty_step++;
        if (step_end) clears_at_step_end++;
      end else begin
        if (record_due) model_count = model_count + 1;
        if (step_end) begin
          model_step_energy = total;
          model_step_count = model_step_count + 1;
          model_sum = '0;
          if (empty_step) steps_by_empty++;
          else steps_by_record++;
        end else begin
          model_sum = total;
        end
      end

      if (record_due) begin
        if (out_valid !== 1'b1) begin
          $error("no record %0d cycles after in_valid", LATENCY);
          errors++;
        end else if (out_record !== expected_record[0]) begin
          errors++;
          if (errors < 10) begin
            $error("record %0d: got %h expected %h", checked, out_record, expected_record[0]);
          end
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
      end
    end
  end

  // the sums and the counts are registers, compared just after the edge
  always @(posedge clk) begin
    #0.1;
    if (!rst && (energy_sum !== model_sum || particle_count !== model_count)) begin
      errors++;
      if (errors < 10) begin
        $error("energy sum %h count %0d, expected %h and %0d", energy_sum, particle_count, model_sum, model_count);
      end
    end
    if (!rst && (step_energy !== model_step_energy || step_count !== model_step_count)) begin
      errors++;
      if (errors < 10) begin
        $error("step energy %h step count %0d, expected %h and %0d", step_energy, step_count, model_step_energy,
               model_step_count);
      end
    end
  end

  initial begin
    #200000;
    $error("watchdog: %0d of %0d records checked", checked, LINES);
    $finish;
  end

endmodule

`timescale 1ns/1ps

module sge_tb;

  localparam int MAX_PARTICLES = 4096;
  localparam int MAX_GRIDS = 8;
  localparam int BEATS = 1024;

  // particles that may already be past the queue head when enable or the order changes: one
  // computing weights, one reading, and the tail of the pipeline at eight lanes
  localparam int PAST_HEAD_LIMIT = 8;

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_COMMAND = 8'h04;
  localparam logic [7:0] ADDR_ENERGY_LO = 8'h08;
  localparam logic [7:0] ADDR_ENERGY_HI = 8'h0C;
  localparam logic [7:0] ADDR_PARTICLE_COUNT = 8'h10;
  localparam logic [7:0] ADDR_STATUS = 8'h14;
  localparam logic [7:0] ADDR_LANES = 8'h18;
  localparam logic [7:0] ADDR_STEP_COUNT = 8'h1C;
  localparam logic [7:0] ADDR_STEP_ENERGY_LO = 8'h20;
  localparam logic [7:0] ADDR_STEP_ENERGY_HI = 8'h24;
  localparam int FIRST_UNUSED = 8'h28;

  localparam logic [31:0] COMMAND_GRID_RETIRE = 32'h1;
  localparam logic [31:0] COMMAND_GRID_CLEAR = 32'h2;
  localparam logic [31:0] COMMAND_ENERGY_CLEAR = 32'h4;

  localparam int ANY = -1;

  // With force_out_ready low, the result queue and the particles that have left the particle queue for it
  // hold at most its 257 records, and the particle queue 257 more, so the particle link stops after 514.
  localparam int PARTICLE_QUEUE_RECORDS = 257;
  localparam int RESULT_QUEUE_RECORDS = 257;

  // a reset is released at the second edge after the one that first samples its input high, and the
  // cycle after that edge is the first one out of reset
  localparam int RELEASE_EDGES = 2;

  // cfg_clk rises with the tile's configuration clock from this clk edge on, and before it may rise at
  // other edges or not at all
  localparam int CFG_IN_PHASE_EDGE = 3;

  // a particle is carried by its case index, with the flags and the ignored bits as sent
  typedef struct packed {
    int index;
    bit flag;
    bit empty;
    logic [13:0] ignored;
    int accept_edge;
  } particle_t;

  // run settings
  string test_name;
  int seed;
  real period_ns;
  real high_ns;
  real low_ns;
  real drive_ns;
  real action_ns;
  int watchdog_cycles;
  int error_limit = 20;
  int latency_check;
  int errors = 0;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic cfg_phase = 1'b0;

  logic part_in_valid = 1'b0;
  wire part_in_ready;
  logic [127:0] part_in_data = '0;

  logic grid_in_valid = 1'b0;
  wire grid_in_ready;
  logic [127:0] grid_in_data = '0;

  wire force_out_valid;
  logic force_out_ready = 1'b0;
  wire [127:0] force_out_data;

  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  wire [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  logic [7:0] s_axil_araddr = '0;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  sge dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .cfg_phase(cfg_phase),
    .part_in_valid(part_in_valid),
    .part_in_ready(part_in_ready),
    .part_in_data(part_in_data),
    .grid_in_valid(grid_in_valid),
    .grid_in_ready(grid_in_ready),
    .grid_in_data(grid_in_data),
    .force_out_valid(force_out_valid),
    .force_out_ready(force_out_ready),
    .force_out_data(force_out_data),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  string case_name = "";
  int case_particles = 0;
  int case_grids = 0;
  logic [127:0] case_particle [0:MAX_PARTICLES-1];
  logic [127:0] case_expect4 [0:MAX_PARTICLES-1];
  logic [127:0] case_expect6 [0:MAX_PARTICLES-1];
  logic [63:0] case_energy4 [0:MAX_PARTICLES-1];
  logic [63:0] case_energy6 [0:MAX_PARTICLES-1];
  logic [127:0] case_grid [0:MAX_GRIDS*BEATS-1];
  int case_step [0:MAX_PARTICLES-1];
  logic [63:0] case_step_energy4 [0:MAX_GRIDS-1];
  logic [63:0] case_step_energy6 [0:MAX_GRIDS-1];
  int step_first [0:MAX_GRIDS-1];
  int step_last [0:MAX_GRIDS-1];
  int case_steps = 0;

  // sources and sink
  particle_t part_source [$];
  bit part_taken = 1'b0;
  int part_gap_pct = 0;

  logic [127:0] grid_source [$];
  bit grid_taken = 1'b0;
  int grid_gap_pct = 0;
  int grid_limit = 32'h7fffffff;

  int force_ready_pct = 100;
  int force_ready_pulses = 0;

  // scoreboard
  particle_t scoreboard [$];
  particle_t lost_particles [$];
  logic [63:0] energy_expected = '0;
  logic [31:0] count_expected = '0;
  logic [63:0] step_energy_expected = '0;
  logic [31:0] step_count_expected = '0;
  int step_ends_accepted = 0;
  int step_end_accept_edges [$];
  int markers_retired = 0;
  int records_received = 0;
  int particles_accepted = 0;
  int grid_beats_accepted = 0;
  bit head_offered = 1'b0;
  int head_offer_edge = 0;
  int last_accept_edge = 0;
  int last_offer_edge = 0;
  int record_edges [$];
  int record_offers [$];
  int record_steps [$];
  bit record_flags [$];
  bit record_source_busy [$];
  logic [63:0] record_energies [$];
  int grid_beat_edges [$];

  // Records that may set force_saturated. latest is the last edge at which the record can have entered the
  // result queue: the edge before its offer, or the edge of the core reset that dropped it.
  localparam int CANDIDATE_OUTSTANDING = 0;
  localparam int CANDIDATE_SATURATED = 1;
  localparam int CANDIDATE_DROPPED = 2;
  typedef struct {
    int accept;
    int latest;
    int state;
  } candidate_t;

  // a clear of force_saturated acts at one edge from first to last, or at every edge of a core reset
  typedef struct {
    int first;
    int last;
    bit reset;
  } clear_window_t;

  candidate_t saturation_candidates [$];
  clear_window_t saturation_clears [$];

  // order of each record
  bit expected_order6 = 1'b0;
  bit order_switch_allowed = 1'b0;
  bit order_free = 1'b0;
  int order_changes = 0;
  bit order_switched = 1'b0;
  int order_switch_record = -1;

  // monitor state
  int cycle = 0;
  int cfg_cycle = 0;
  bit tile_edge = 1'b0;
  bit previous_tile_edge = 1'b1;
  bit core_block = 1'b1;
  int core_release_edge = -1000;
  bit cfg_block = 1'b1;
  int cfg_release_cycle = -1000;

  // reset synchronizers as the bench expects them, 1 in a reset register meaning asserted
  bit core_first_high = 1'b0;
  bit core_second_high = 1'b0;
  bit core_reset_register = 1'b1;
  int core_assert_edge = -1;
  bit [2:0] core_assert_fires = '0;
  bit [2:0] core_fires_before = '0;
  bit [2:0] core_previous_fires = '0;
  bit cfg_first_high = 1'b0;
  bit cfg_second_high = 1'b0;
  bit cfg_reset_register = 1'b1;
  int cfg_assert_cycle = -1;

  // All three synchronizer registers start at random values and only the first has a clear, so a
  // domain's outputs are judged only from the edge at which the modelled reset register is known to
  // hold an asserted reset. The first register is known once clocked, and each later one an edge after
  // the one before it.
  bit core_first_known = 1'b0;
  bit core_second_known = 1'b0;
  bit core_register_known = 1'b0;
  bit core_armed = 1'b0;
  bit cfg_first_known = 1'b0;
  bit cfg_second_known = 1'b0;
  bit cfg_register_known = 1'b0;
  bit cfg_armed = 1'b0;
  realtime clk_rise_time = -1.0;
  realtime cfg_rise_time = -1.0;
  int part_first_edge_after_release = -1;
  int grid_first_edge_after_release = -1;
  int first_cycle_core_accesses = 0;
  int first_cycle_cfg_accesses = 0;
  int part_ready_low_run = 0;
  bit grid_ready_seen = 1'b0;
  int grid_ready_rise_edge = -1;
  int grid_ready_edges = 0;
  int last_cfg_edge = 0;
  bit force_waiting = 1'b0;
  logic [127:0] force_data_held = '0;
  logic [44:0] axi_outputs_previous = '0;

  // AXI4-Lite monitor state, valid in the slot after a tile edge
  bit aw_fired = 1'b0;
  bit w_fired = 1'b0;
  bit ar_fired = 1'b0;
  bit b_fired = 1'b0;
  bit r_fired = 1'b0;
  logic [1:0] b_seen_resp = '0;
  bit b_seen_valid = 1'b0;
  int b_rise_edge = 0;
  int ar_edge = 0;
  int aw_edge = 0;
  int w_edge = 0;
  logic [31:0] r_seen_data = '0;
  logic [1:0] r_seen_resp = '0;
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  bit b_waiting = 1'b0;
  bit r_waiting = 1'b0;
  logic [1:0] b_held = '0;
  logic [33:0] r_held = '0;

  int lanes = 0;
  bit started = 1'b0;
  bit known_test;

  // parts of the run
  string run_parts [$];
  string current_part = "";
  int part_serial = 0;
  process part_process;
  bit part_over = 1'b0;
  bit part_stopped = 1'b0;
  int part_errors = 0;
  int part_start_cycle = 0;
  int total_particles = 0;
  int total_records = 0;
  int total_beats = 0;
  event never;

  // A part that reaches the error limit is stopped and the run goes on with the next one, so that every
  // part of a run reports its own first failures.
  task automatic fail(input string message);
    errors++;
    part_errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 10 * error_limit) begin
      $display("BENCH FAIL: %0d errors, %s", errors, test_name);
      $finish;
    end
    if (part_errors >= error_limit && current_part != "" && !part_stopped) begin
      $display("part %s stopped after %0d errors", current_part, part_errors);
      part_stopped = 1'b1;
    end
  endtask

  // for a part that cannot go on, such as after a timeout
  task automatic stop_part();
    if (current_part != "" && !part_stopped)
      $display("part %s stopped", current_part);
    part_stopped = 1'b1;
    @(never);
  endtask

  function automatic int minimum(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int maximum(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  function automatic void end_step();
    step_energy_expected = energy_expected;
    step_count_expected++;
    energy_expected = '0;
  endfunction

  function automatic void clear_expected();
    energy_expected = '0;
    count_expected = '0;
    step_energy_expected = '0;
    step_count_expected = '0;
  endfunction

  function automatic void retire_marker();
    markers_retired++;
    end_step();
  endfunction

  // force_saturated
  // The order is latched only as a particle leaves the queue, so a particle may set the flag if its record
  // saturates at either order.
  function automatic bit may_saturate(input particle_t p);
    return !p.empty && (case_expect4[p.index][114] === 1'b1 || case_expect6[p.index][114] === 1'b1);
  endfunction

  function automatic void resolve_candidate(input bit saturated, input int offer);
    foreach (saturation_candidates[k])
      if (saturation_candidates[k].state == CANDIDATE_OUTSTANDING) begin
        if (saturated) begin
          saturation_candidates[k].state = CANDIDATE_SATURATED;
          saturation_candidates[k].latest = offer - 1;
        end else begin
          saturation_candidates.delete(k);
        end
        return;
      end
  endfunction

  // Clears older than 300 cycles that a later one replaces, and the records that entered before them, can no
  // longer matter to a read, which is judged within 140 cycles of its edge.
  function automatic void prune_saturation();
    int keep;
    int floor;
    keep = -1;
    foreach (saturation_clears[k])
      if (saturation_clears[k].last <= cycle - 300)
        keep = k;
    if (keep <= 0)
      return;
    floor = saturation_clears[keep].first;
    for (int k = 0; k < keep; k++)
      void'(saturation_clears.pop_front());
    for (int k = saturation_candidates.size() - 1; k >= 0; k--)
      if (saturation_candidates[k].state != CANDIDATE_OUTSTANDING && saturation_candidates[k].latest < floor)
        saturation_candidates.delete(k);
  endfunction

  function automatic void note_core_clear();
    int last;
    last = saturation_clears.size() - 1;
    if (last >= 0 && saturation_clears[last].reset && saturation_clears[last].last == cycle - 1) begin
      saturation_clears[last].last = cycle;
    end else begin
      saturation_clears.push_back('{cycle, cycle, 1'b1});
      prune_saturation();
    end
  endfunction

  // energy_clear acts at the edge before its response, which comes two edges after the write. Written during a
  // core reset it acts in the first cycle out of reset and may be answered at that edge, so the window then
  // reaches one edge either side.
  function automatic void note_energy_clear(input int response, input int delay);
    if (delay == 2)
      saturation_clears.push_back('{response - 1, response - 1, 1'b0});
    else
      saturation_clears.push_back('{response - 2, response, 1'b0});
    prune_saturation();
  endfunction

  // A read accepted at edge E returns the flag as it stood after edge E - 1. A record enters after the edge
  // that accepted its particle and before the edge at which it is first seen offered. Returns ANY where the
  // bench cannot tell.
  function automatic int expected_saturation(input int read_at);
    int first;
    int last;
    bit open;
    bit must;
    bit may;
    first = -1000000;
    last = -1000000;
    open = 1'b0;
    foreach (saturation_clears[k])
      if (saturation_clears[k].last <= read_at - 1) begin
        if (saturation_clears[k].last > last) begin
          first = saturation_clears[k].first;
          last = saturation_clears[k].last;
        end
      end else if (saturation_clears[k].first <= read_at - 1) begin
        open = 1'b1;
      end
    must = 1'b0;
    may = 1'b0;
    foreach (saturation_candidates[k]) begin
      if (saturation_candidates[k].state == CANDIDATE_SATURATED && !open && saturation_candidates[k].accept >= last
          && saturation_candidates[k].latest <= read_at - 1)
        must = 1'b1;
      if (saturation_candidates[k].accept <= read_at - 2
          && (saturation_candidates[k].state == CANDIDATE_OUTSTANDING || saturation_candidates[k].latest > first))
        may = 1'b1;
    end
    if (must)
      return 1;
    if (!may)
      return 0;
    return ANY;
  endfunction

  task automatic check_saturation_read(input int read_at, input logic [31:0] status);
    int wanted;
    wanted = expected_saturation(read_at);
    if (wanted != ANY && status[5] !== wanted[0])
      fail($sformatf("STATUS read at edge %0d: force_saturated %b, expected %0d from the records and clears before it (STATUS %h)",
                     read_at, status[5], wanted, status));
  endtask

  // clock and configuration phase
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8888;
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0 - high_ns;
    drive_ns = period_ns * 0.1;
    action_ns = period_ns * 0.2;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // a low reset input clears the first register of its synchronizer at once
  always @(negedge rst_n)
    core_first_high = 1'b0;

  always @(negedge cfg_rst_n)
    cfg_first_high = 1'b0;

  // handshake outputs change only at a rising edge of their own clock
  always @(posedge clk) begin
    clk_rise_time = $realtime;
    if (cfg_phase == 1'b0)
      cfg_rise_time = $realtime;
  end

  always @(part_in_ready or grid_in_ready or force_out_valid)
    if (core_armed && $realtime != clk_rise_time)
      fail($sformatf("core handshake output changed at %0.3f ns, %0.3f ns after the clk edge: part_in_ready %b grid_in_ready %b force_out_valid %b",
                     $realtime, $realtime - clk_rise_time, part_in_ready, grid_in_ready, force_out_valid));

  always @(s_axil_awready or s_axil_wready or s_axil_arready or s_axil_bvalid or s_axil_rvalid)
    if (cycle >= 12 && $realtime != cfg_rise_time)
      fail($sformatf("AXI4-Lite handshake output changed at %0.3f ns, %0.3f ns after the cfg_clk edge: awready %b wready %b arready %b bvalid %b rvalid %b",
                     $realtime, $realtime - cfg_rise_time, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid,
                     s_axil_rvalid));

  // edge monitor
  always @(posedge clk) begin
    logic part_fire;
    logic grid_fire;
    logic force_fire;
    logic aw_fire;
    logic w_fire;
    logic ar_fire;
    logic b_fire;
    logic r_fire;
    logic [44:0] axi_outputs;
    particle_t entry;
    logic [127:0] record;
    logic [127:0] wanted;
    logic [63:0] energy;
    bit order6;
    bit marker_tag;

    cycle++;
    if (cycle - part_start_cycle > watchdog_cycles) begin
      if (current_part != "" && !part_stopped) begin
        fail($sformatf("watchdog expired in part %s", current_part));
        part_stopped = 1'b1;
        part_start_cycle = cycle;
      end else begin
        $display("ERROR cycle %0d: watchdog expired", cycle);
        $display("BENCH FAIL: watchdog, %s", test_name);
        $finish;
      end
    end
    previous_tile_edge = tile_edge;
    tile_edge = (cfg_phase == 1'b0);

    // A low rst_n clears the first register at once, and at each edge the second register takes the
    // first and the reset register the second. The outputs seen at this edge belong to the register
    // value of the edge before.
    core_block = core_reset_register;
    if (core_register_known && core_block)
      core_armed = 1'b1;
    core_reset_register = !core_second_high;
    core_register_known = core_second_known;
    core_second_high = core_first_high;
    core_second_known = core_first_known;
    core_first_high = (rst_n === 1'b1);
    core_first_known = 1'b1;
    if (core_reset_register)
      core_release_edge = -1000;
    else if (core_block)
      core_release_edge = cycle - RELEASE_EDGES;

    part_fire = core_armed && (part_in_valid === 1'b1) && (part_in_ready === 1'b1);
    grid_fire = core_armed && (grid_in_valid === 1'b1) && (grid_in_ready === 1'b1);
    force_fire = core_armed && (force_out_valid === 1'b1) && (force_out_ready === 1'b1);
    if (core_reset_register && !core_block) begin
      core_assert_edge = cycle;
      core_assert_fires = {part_fire, grid_fire, force_fire};
      core_fires_before = core_previous_fires;
    end
    core_previous_fires = {part_fire, grid_fire, force_fire};

    if (core_armed) begin
      if ($isunknown({part_in_ready, grid_in_ready, force_out_valid}))
        fail($sformatf("core handshake output unknown: part_in_ready %b grid_in_ready %b force_out_valid %b",
                       part_in_ready, grid_in_ready, force_out_valid));
      if (force_out_valid === 1'b1 && $isunknown(force_out_data))
        fail($sformatf("force_out_data unknown while valid: %h", force_out_data));
      if (core_armed && core_block && (part_in_ready !== 1'b0 || grid_in_ready !== 1'b0 || force_out_valid !== 1'b0))
        fail($sformatf("core reset: part_in_ready %b grid_in_ready %b force_out_valid %b, all must be low",
                       part_in_ready, grid_in_ready, force_out_valid));
    end
    if (core_block && (part_fire || grid_fire || force_fire))
      fail($sformatf("transfer during core reset: part_in %b grid_in %b force_out %b", part_fire, grid_fire, force_fire));

    // first cycle out of core reset
    if (cycle == core_release_edge + RELEASE_EDGES + 1) begin
      if (part_in_valid === 1'b1) begin
        first_cycle_core_accesses++;
        if (!part_fire)
          fail("part_in transfer refused in the first cycle out of core reset");
      end
    end
    if (!core_block && core_release_edge > 0) begin
      if (part_fire && part_first_edge_after_release < 0)
        part_first_edge_after_release = cycle;
      if (grid_fire && grid_first_edge_after_release < 0)
        grid_first_edge_after_release = cycle;
    end

    // held record
    if (force_waiting && !core_block) begin
      if (force_out_valid !== 1'b1)
        fail("force_out_valid fell while force_out_ready was low");
      else if (force_out_data !== force_data_held)
        fail($sformatf("force_out_data changed while held: %h -> %h", force_data_held, force_out_data));
    end
    force_waiting = core_armed && (force_out_valid === 1'b1) && (force_out_ready !== 1'b1);
    force_data_held = force_out_data;

    if (grid_in_ready === 1'b1 && !grid_ready_seen)
      grid_ready_rise_edge = cycle;
    grid_ready_seen = (grid_in_ready === 1'b1);
    if (core_armed && grid_ready_seen)
      grid_ready_edges++;

    if (part_in_valid === 1'b1 && part_in_ready !== 1'b1)
      part_ready_low_run++;
    else
      part_ready_low_run = 0;

    // particle accepted
    if (part_fire) begin
      if (part_source.size() == 0) begin
        fail("part_in transfer with no particle offered");
      end else begin
        entry = part_source.pop_front();
        entry.accept_edge = cycle;
        scoreboard.push_back(entry);
        if (may_saturate(entry))
          saturation_candidates.push_back('{cycle, 0, CANDIDATE_OUTSTANDING});
        particles_accepted++;
        if (entry.flag || entry.empty) begin
          step_ends_accepted++;
          step_end_accept_edges.push_back(cycle);
        end
      end
      part_taken = 1'b1;
    end

    // grid beat accepted
    if (grid_fire) begin
      if (grid_source.size() == 0)
        fail("grid_in transfer with no beat offered");
      else
        void'(grid_source.pop_front());
      grid_taken = 1'b1;
      grid_beat_edges.push_back(cycle);
      grid_beats_accepted++;
    end

    // force record
    if (core_armed && force_out_valid === 1'b1 && !head_offered && !core_block) begin
      head_offered = 1'b1;
      head_offer_edge = cycle;
    end
    if (force_fire) begin
      record = force_out_data;

      // Every empty_step record ahead of a particle has left the particle queue before it. A record that
      // carries the tag of one of them, and not that of the next particle, is taken to be its record.
      marker_tag = 1'b0;
      while (scoreboard.size() != 0 && scoreboard[0].empty && !marker_tag) begin
        entry = scoreboard.pop_front();
        marker_tag = (record[111:96] === case_particle[entry.index][111:96]);
        retire_marker();
      end
      if (marker_tag && (scoreboard.size() == 0 || record[111:96] !== case_particle[scoreboard[0].index][111:96])) begin
        fail($sformatf("force record from the empty_step record %0d (tag %h): %h", entry.index, record[111:96], record));
      end else if (scoreboard.size() == 0) begin
        fail($sformatf("force record with no particle outstanding: %h", record));
      end else begin
        entry = scoreboard.pop_front();
        order6 = record[113];
        if (order_free && !$isunknown(order6) && order6 !== expected_order6) begin
          expected_order6 = order6;
          order_changes++;
        end
        if (order6 !== expected_order6) begin
          if (order_switch_allowed && !order_switched && !$isunknown(order6)) begin
            order_switched = 1'b1;
            order_switch_record = records_received;
            expected_order6 = order6;
          end else begin
            fail($sformatf("particle %0d gathered at order %0d, expected order %0d%s", entry.index,
                           order6 ? 6 : 4, expected_order6 ? 6 : 4,
                           order_switched ? " (the order already changed once)" : ""));
          end
        end
        wanted = (expected_order6 == 1'b1) ? case_expect6[entry.index] : case_expect4[entry.index];
        wanted[112] = entry.flag;
        energy = (expected_order6 == 1'b1) ? case_energy6[entry.index] : case_energy4[entry.index];
        if (record !== wanted)
          fail($sformatf("particle %0d (step %0d): record %h, expected %h; fx %h/%h fy %h/%h fz %h/%h tag %h/%h status %b/%b",
                         entry.index, case_step[entry.index], record, wanted, record[31:0], wanted[31:0], record[63:32], wanted[63:32],
                         record[95:64], wanted[95:64], record[111:96], wanted[111:96], record[114:112], wanted[114:112]));
        energy_expected += energy;
        count_expected++;
        if (entry.flag)
          end_step();
        if (may_saturate(entry))
          resolve_candidate(wanted[114], head_offered ? head_offer_edge : cycle);
        records_received++;
        last_accept_edge = entry.accept_edge;
        last_offer_edge = head_offered ? head_offer_edge : cycle;
        record_edges.push_back(cycle);
        record_offers.push_back(last_offer_edge);
        record_steps.push_back(case_step[entry.index]);
        record_flags.push_back(entry.flag);
        record_source_busy.push_back(part_source.size() > 0);
        record_energies.push_back(energy);
      end
      head_offered = 1'b0;
    end

    // every edge of a core reset clears the flag, and a record dropped by it can have entered only before
    if (core_armed && core_block)
      note_core_clear();
    if (core_reset_register)
      foreach (saturation_candidates[k])
        if (saturation_candidates[k].state == CANDIDATE_OUTSTANDING) begin
          saturation_candidates[k].state = CANDIDATE_DROPPED;
          saturation_candidates[k].latest = cycle;
        end

    // core reset drops everything past the particle link
    if (core_reset_register) begin
      foreach (scoreboard[k])
        lost_particles.push_back(scoreboard[k]);
      scoreboard.delete();
      energy_expected = '0;
      count_expected = '0;
      step_energy_expected = '0;
      step_count_expected = '0;
      head_offered = 1'b0;
      force_waiting = 1'b0;
    end

    // configuration domain
    axi_outputs = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_bresp,
                   s_axil_rvalid, s_axil_rdata, s_axil_rresp};
    if (cycle >= 12) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
        fail($sformatf("AXI4-Lite handshake output unknown: awready %b wready %b arready %b bvalid %b rvalid %b",
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp))
        fail("bresp unknown while bvalid");
      if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rdata, s_axil_rresp}))
        fail($sformatf("rdata or rresp unknown while rvalid: %h %b", s_axil_rdata, s_axil_rresp));
      if (!previous_tile_edge && axi_outputs !== axi_outputs_previous)
        fail($sformatf("AXI4-Lite outputs changed after a clk edge at which the configuration clock falls: %h -> %h",
                       axi_outputs_previous, axi_outputs));
      if (cfg_reset_register && {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0)
        fail($sformatf("configuration reset: awready %b wready %b arready %b bvalid %b rvalid %b, all must be low",
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
    end
    axi_outputs_previous = axi_outputs;

    if (tile_edge) begin
      cfg_cycle++;
      last_cfg_edge = cycle;
      cfg_block = cfg_reset_register;
      if (cfg_register_known && cfg_block)
        cfg_armed = 1'b1;
      cfg_reset_register = !cfg_second_high;
      cfg_register_known = cfg_second_known;
      cfg_second_high = cfg_first_high;
      cfg_second_known = cfg_first_known;
      cfg_first_high = (cfg_rst_n === 1'b1);
      if (cycle >= CFG_IN_PHASE_EDGE)
        cfg_first_known = 1'b1;
      if (cfg_reset_register)
        cfg_release_cycle = -1000;
      else if (cfg_block)
        cfg_release_cycle = cfg_cycle - RELEASE_EDGES;
      if (cfg_reset_register && !cfg_block)
        cfg_assert_cycle = cfg_cycle;

      aw_fire = cfg_armed && (s_axil_awvalid === 1'b1) && (s_axil_awready === 1'b1);
      w_fire = cfg_armed && (s_axil_wvalid === 1'b1) && (s_axil_wready === 1'b1);
      ar_fire = cfg_armed && (s_axil_arvalid === 1'b1) && (s_axil_arready === 1'b1);
      b_fire = cfg_armed && (s_axil_bvalid === 1'b1) && (s_axil_bready === 1'b1);
      r_fire = cfg_armed && (s_axil_rvalid === 1'b1) && (s_axil_rready === 1'b1);

      if (cfg_armed && cfg_block
          && {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0)
        fail($sformatf("configuration reset: awready %b wready %b arready %b bvalid %b rvalid %b, all must be low",
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      if (cfg_block && (aw_fire || w_fire || ar_fire || b_fire || r_fire))
        fail($sformatf("AXI4-Lite handshake during configuration reset: aw %b w %b ar %b b %b r %b",
                       aw_fire, w_fire, ar_fire, b_fire, r_fire));

      // first cycle out of configuration reset
      if (cfg_cycle == cfg_release_cycle + RELEASE_EDGES + 1) begin
        if (s_axil_awvalid === 1'b1 || s_axil_wvalid === 1'b1 || s_axil_arvalid === 1'b1)
          first_cycle_cfg_accesses++;
        if (s_axil_awvalid === 1'b1 && !aw_fire)
          fail("write address refused in the first cycle out of configuration reset");
        if (s_axil_wvalid === 1'b1 && !w_fire)
          fail("write data refused in the first cycle out of configuration reset");
        if (s_axil_arvalid === 1'b1 && !ar_fire)
          fail("read address refused in the first cycle out of configuration reset");
      end

      // held responses
      if (b_waiting && !cfg_block && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== b_held))
        fail("write response dropped or changed before bready");
      if (r_waiting && !cfg_block && (s_axil_rvalid !== 1'b1 || {s_axil_rdata, s_axil_rresp} !== r_held))
        fail("read response dropped or changed before rready");
      b_waiting = cfg_armed && (s_axil_bvalid === 1'b1) && (s_axil_bready !== 1'b1);
      r_waiting = cfg_armed && (s_axil_rvalid === 1'b1) && (s_axil_rready !== 1'b1);
      b_held = s_axil_bresp;
      r_held = {s_axil_rdata, s_axil_rresp};

      // transaction order
      if (cfg_block) begin
        aw_count = 0;
        w_count = 0;
        b_count = 0;
        ar_count = 0;
        r_count = 0;
        b_waiting = 1'b0;
        r_waiting = 1'b0;
      end
      if (cfg_armed && s_axil_bvalid === 1'b1 && b_count >= minimum(aw_count, w_count))
        fail("bvalid with no write outstanding");
      if (cfg_armed && s_axil_rvalid === 1'b1 && r_count >= ar_count)
        fail("rvalid with no read outstanding");
      if (b_fire)
        b_count++;
      if (r_fire)
        r_count++;
      if (aw_fire && aw_count != b_count)
        fail("write address accepted before the previous write response was taken");
      if (w_fire && w_count != b_count)
        fail("write data accepted before the previous write response was taken");
      if (ar_fire && ar_count != r_count)
        fail("read address accepted before the previous read response was taken");
      if (aw_fire)
        aw_count++;
      if (w_fire)
        w_count++;
      if (ar_fire)
        ar_count++;

      aw_fired = aw_fire;
      w_fired = w_fire;
      ar_fired = ar_fire;
      b_fired = b_fire;
      r_fired = r_fire;
      b_seen_resp = s_axil_bresp;
      if (ar_fire)
        ar_edge = cycle;
      if (aw_fire)
        aw_edge = cycle;
      if (w_fire)
        w_edge = cycle;
      if (s_axil_bvalid === 1'b1 && !b_seen_valid)
        b_rise_edge = cycle;
      b_seen_valid = (s_axil_bvalid === 1'b1);
      r_seen_data = s_axil_rdata;
      r_seen_resp = s_axil_rresp;
    end
  end

  // drivers, a small delay after each rising edge
  bit drivers_seeded = 1'b0;

  always @(posedge clk) begin
    #(drive_ns);
    if (!drivers_seeded) begin
      void'($urandom(seed));
      drivers_seeded = 1'b1;
    end
    cfg_phase = ~cfg_phase;

    if (part_source.size() == 0) begin
      part_in_valid = 1'b0;
    end else if (!(part_in_valid && !part_taken)) begin
      if ($urandom_range(99) >= part_gap_pct) begin
        part_in_valid = 1'b1;
        part_in_data = particle_data(part_source[0]);
      end else begin
        part_in_valid = 1'b0;
      end
    end
    if (!part_in_valid)
      part_in_data = {$urandom, $urandom, $urandom, $urandom};
    part_taken = 1'b0;

    if (grid_source.size() == 0) begin
      grid_in_valid = 1'b0;
    end else if (!(grid_in_valid && !grid_taken)) begin
      if (grid_beats_accepted < grid_limit && ($urandom_range(99) >= grid_gap_pct)) begin
        grid_in_valid = 1'b1;
        grid_in_data = grid_source[0];
      end else begin
        grid_in_valid = 1'b0;
      end
    end
    if (!grid_in_valid)
      grid_in_data = {$urandom, $urandom, $urandom, $urandom};
    grid_taken = 1'b0;

    if (force_ready_pulses > 0) begin
      force_out_ready = 1'b1;
      force_ready_pulses--;
    end else if (force_ready_pct >= 100)
      force_out_ready = 1'b1;
    else
      force_out_ready = ($urandom_range(99) < force_ready_pct);
  end

  // test sequencing runs in the slot after an edge
  task automatic tick(input int count = 1);
    repeat (count) @(posedge clk);
    #(action_ns);
  endtask

  task automatic cfg_tick();
    do
      @(posedge clk);
    while (cfg_phase !== 1'b0);
    #(action_ns);
  endtask

  task automatic end_part();
    tick(20);
    if (scoreboard.size() != 0)
      fail($sformatf("%0d force records missing at the end of part %s", scoreboard.size(), current_part));
    $display("part %s: %0d particles accepted, %0d records checked, %0d grid beats, %0d cycles, %0d errors",
             current_part, particles_accepted, records_received, grid_beats_accepted, cycle - part_start_cycle,
             part_errors);
    total_particles += particles_accepted;
    total_records += records_received;
    total_beats += grid_beats_accepted;
    current_part = "";
    part_start_cycle = cycle;
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("run %s: %0d particles accepted, %0d records checked, %0d grid beats, %0d cycles",
               test_name, total_particles, total_records, total_beats, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %s", errors, test_name);
    end
    $finish;
  endtask

  // case files
  task automatic load_case(input string name);
    logic [31:0] counts [0:1];
    string folder;
    int flags;
    folder = {"tests/cases/", name, "/"};
    counts[0] = 'x;
    counts[1] = 'x;
    $readmemh({folder, "count.hex"}, counts);
    if ($isunknown(counts[0]) || $isunknown(counts[1]) || counts[0] == 0 || counts[1] == 0
        || counts[0] > MAX_PARTICLES || counts[1] > MAX_GRIDS) begin
      fail($sformatf("case %s: count.hex missing or out of range (%h %h)", name, counts[0], counts[1]));
      stop_part();
    end
    case_name = name;
    case_particles = counts[0];
    case_grids = counts[1];
    $readmemh({folder, "particles.hex"}, case_particle, 0, case_particles - 1);
    $readmemh({folder, "expect4.hex"}, case_expect4, 0, case_particles - 1);
    $readmemh({folder, "expect6.hex"}, case_expect6, 0, case_particles - 1);
    $readmemh({folder, "energy4.hex"}, case_energy4, 0, case_particles - 1);
    $readmemh({folder, "energy6.hex"}, case_energy6, 0, case_particles - 1);
    for (int g = 0; g < case_grids; g++)
      $readmemh($sformatf("%sgrid_%0d.hex", folder, g), case_grid, g * BEATS, g * BEATS + BEATS - 1);

    // a step ends with a flagged particle or with an empty_step record
    flags = 0;
    step_first[0] = 0;
    for (int g = 0; g < MAX_GRIDS; g++) begin
      case_step_energy4[g] = '0;
      case_step_energy6[g] = '0;
    end
    for (int i = 0; i < case_particles; i++) begin
      if ($isunknown({case_particle[i], case_expect4[i], case_expect6[i], case_energy4[i], case_energy6[i]}))
        fail($sformatf("case %s: particle %0d incomplete", name, i));
      case_step[i] = flags;
      if (flags < MAX_GRIDS) begin
        case_step_energy4[flags] += case_energy4[i];
        case_step_energy6[flags] += case_energy6[i];
      end
      if (case_particle[i][113:112] !== 2'b00) begin
        if (flags < MAX_GRIDS)
          step_last[flags] = i;
        flags++;
        if (flags < MAX_GRIDS)
          step_first[flags] = i + 1;
      end
    end
    case_steps = (case_particle[case_particles-1][113:112] !== 2'b00) ? flags : flags + 1;
    if (case_steps > case_grids)
      fail($sformatf("case %s: %0d steps but %0d grids", name, case_steps, case_grids));
    if (case_steps <= MAX_GRIDS && case_particle[case_particles-1][113:112] === 2'b00)
      step_last[case_steps-1] = case_particles - 1;
    for (int b = 0; b < case_grids * BEATS; b++)
      if ($isunknown(case_grid[b])) begin
        fail($sformatf("case %s: grid beat %0d missing", name, b));
        break;
      end
    $display("case %s: %0d particles, %0d grids, %0d steps", name, case_particles, case_grids, case_steps);
  endtask

  function automatic logic [127:0] particle_data(input particle_t p);
    logic [127:0] data;
    data = case_particle[p.index];
    data[112] = p.flag;
    data[113] = p.empty;
    data[127:114] = p.ignored;
    return data;
  endfunction

  task automatic send_particle(input int i, input int flag = ANY, input bit junk = 1'b0);
    particle_t p;
    p.index = i;
    p.flag = (flag == ANY) ? case_particle[i][112] : flag[0];
    p.empty = case_particle[i][113];
    p.ignored = junk ? 14'($urandom) : case_particle[i][127:114];
    p.accept_edge = 0;
    part_source.push_back(p);
  endtask

  // the record of particle i sent as an empty_step record
  task automatic send_marker(input int i);
    particle_t p;
    p.index = i;
    p.flag = 1'b0;
    p.empty = 1'b1;
    p.ignored = '0;
    p.accept_edge = 0;
    part_source.push_back(p);
  endtask

  task automatic send_particles(input int first, input int count);
    for (int i = 0; i < count; i++)
      send_particle((first + i) % case_particles);
  endtask

  task automatic send_grid(input int g);
    for (int b = 0; b < BEATS; b++)
      grid_source.push_back(case_grid[g * BEATS + b]);
  endtask

  // records lost in a core reset, sent again in order
  task automatic resend_lost();
    particle_t p;
    foreach (lost_particles[k]) begin
      p = lost_particles[k];
      p.accept_edge = 0;
      part_source.push_back(p);
    end
    lost_particles.delete();
  endtask

  function automatic bit markers_only();
    foreach (scoreboard[k])
      if (!scoreboard[k].empty)
        return 1'b0;
    return 1'b1;
  endfunction

  // waits
  // An empty_step record gives no force record. Once only such records are outstanding, STATUS tells when
  // they have left the particle queue, and each has ended its step by then.
  task automatic wait_drained(input int limit = 200000);
    int waited;
    logic [31:0] status;
    waited = 0;
    while (part_source.size() != 0 || part_in_valid || scoreboard.size() != 0) begin
      if (part_source.size() == 0 && !part_in_valid && markers_only()) begin
        axi_read(ADDR_STATUS, status);
        if (status[3] === 1'b1 && status[2] === 1'b0 && part_source.size() == 0 && !part_in_valid)
          while (scoreboard.size() != 0 && scoreboard[0].empty) begin
            void'(scoreboard.pop_front());
            retire_marker();
          end
        waited += 8;
      end else begin
        tick();
        waited++;
      end
      if (waited > limit) begin
        fail($sformatf("timeout: %0d particles unsent, %0d records outstanding (state %s)",
                       part_source.size(), scoreboard.size(), test_name));
        stop_part();
      end
    end
  endtask

  task automatic wait_records(input int count, input int limit = 100000);
    int waited;
    waited = 0;
    while (records_received < count) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("timeout waiting for %0d records, %0d received", count, records_received));
        stop_part();
      end
    end
  endtask

  task automatic wait_beats(input int count, input int limit = 20000);
    int waited;
    waited = 0;
    while (grid_beats_accepted < count) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("timeout waiting for %0d grid beats, %0d accepted", count, grid_beats_accepted));
        stop_part();
      end
    end
  endtask

  task automatic wait_grid_sent(input int limit = 20000);
    int waited;
    waited = 0;
    while (grid_source.size() != 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("timeout: %0d grid beats not accepted", grid_source.size()));
        stop_part();
      end
    end
  endtask

  // AXI4-Lite master on the edges of the tile's configuration clock
  bit request_write = 1'b0;
  logic [7:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [3:0] request_strobe = '0;
  logic [31:0] request_result = '0;
  int request_ticket = 0;
  int request_done = 0;

  // Edge at which the last write response rose, and its delay from the edge that took the later of the
  // address and the data. Read data is sampled at the edge that takes the address.
  int response_edge = 0;
  int response_delay = 0;
  int read_edge = 0;

  localparam int SERVICE_WRITE = 0;
  localparam int SERVICE_READ = 1;
  localparam int SERVICE_EXPECT = 2;
  localparam int SERVICE_COUNTERS = 3;
  localparam int SERVICE_STATUS = 4;
  int request_kind = SERVICE_READ;
  string request_what = "";
  int request_fields [0:4] = '{0, 0, 0, 0, 0};

  // test code hands every register access and check to this process, so that the master and the
  // checks are compiled once rather than at each call
  bit master_seeded = 1'b0;

  initial begin
    forever begin
      wait (started && (request_ticket != request_done || !master_seeded));
      if (!master_seeded) begin
        void'($urandom(seed + 1));
        master_seeded = 1'b1;
        continue;
      end
      case (request_kind)
        SERVICE_WRITE: master_write();
        SERVICE_READ: master_read();
        SERVICE_EXPECT: begin
          master_read();
          if (request_result !== request_data)
            fail($sformatf("%s: 0x%02h read %h, expected %h", request_what, request_address, request_result, request_data));
        end
        SERVICE_COUNTERS: compare_counters();
        default: compare_status();
      endcase
      request_done = request_ticket;
    end
  end

  task automatic compare_counters();
    logic [31:0] low;
    logic [31:0] high;
    request_address = ADDR_ENERGY_LO;
    master_read();
    low = request_result;
    request_address = ADDR_ENERGY_HI;
    master_read();
    high = request_result;
    if ({high, low} !== energy_expected)
      fail($sformatf("%s: energy sum %h_%h, expected %h_%h", request_what, high, low,
                     energy_expected[63:32], energy_expected[31:0]));
    request_address = ADDR_PARTICLE_COUNT;
    master_read();
    if (request_result !== count_expected)
      fail($sformatf("%s: particle count %0d, expected %0d", request_what, request_result, count_expected));
    request_address = ADDR_STEP_COUNT;
    master_read();
    if (request_result !== step_count_expected)
      fail($sformatf("%s: step count %0d, expected %0d", request_what, request_result, step_count_expected));
    request_address = ADDR_STEP_ENERGY_LO;
    master_read();
    low = request_result;
    request_address = ADDR_STEP_ENERGY_HI;
    master_read();
    high = request_result;
    if ({high, low} !== step_energy_expected)
      fail($sformatf("%s: step energy %h_%h, expected %h_%h", request_what, high, low,
                     step_energy_expected[63:32], step_energy_expected[31:0]));
  endtask

  task automatic compare_status();
    logic [31:0] status;
    string field_names [0:4];
    logic [10:0] field_values [0:4];
    field_names = '{"grid state", "beat count", "gather busy", "particle queue empty", "result queue empty"};
    request_address = ADDR_STATUS;
    master_read();
    status = request_result;
    field_values[0] = status[1:0];
    field_values[1] = status[26:16];
    field_values[2] = status[2];
    field_values[3] = status[3];
    field_values[4] = status[4];
    for (int k = 0; k < 5; k++)
      if (request_fields[k] != ANY && field_values[k] !== request_fields[k][10:0])
        fail($sformatf("%s: STATUS %s %0d, expected %0d (STATUS %h)", request_what, field_names[k], field_values[k],
                       request_fields[k], status));
    if (status[15:6] !== '0 || status[31:27] !== '0)
      fail($sformatf("%s: STATUS unused bits set (STATUS %h)", request_what, status));
  endtask

  task automatic master_write();
    bit address_done;
    bit data_done;
    int waited;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    cfg_tick();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = request_address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = request_data;
    s_axil_wstrb = request_strobe;
    s_axil_bready = 1'b1;
    forever begin
      cfg_tick();
      if (aw_fired) begin
        address_done = 1'b1;
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = $urandom;
      end
      if (w_fired) begin
        data_done = 1'b1;
        s_axil_wvalid = 1'b0;
        s_axil_wdata = $urandom;
        s_axil_wstrb = $urandom;
      end
      if (b_fired) begin
        s_axil_bready = 1'b0;
        response_edge = b_rise_edge - 2;
        response_delay = response_edge - maximum(aw_edge, w_edge);
        if (!address_done || !data_done)
          fail($sformatf("write response to 0x%02h before its address and data were taken", request_address));
        if (b_seen_resp !== 2'b00)
          fail($sformatf("write to 0x%02h answered bresp %b", request_address, b_seen_resp));
        if (request_address[7:2] == ADDR_COMMAND[7:2] && request_strobe[0] && request_data[2])
          note_energy_clear(response_edge, response_delay);
        break;
      end
      waited++;
      if (waited > 64) begin
        fail($sformatf("write to 0x%02h not answered", request_address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        break;
      end
    end
  endtask

  task automatic master_read();
    int waited;
    waited = 0;
    request_result = 'x;
    cfg_tick();
    s_axil_arvalid = 1'b1;
    s_axil_araddr = request_address;
    s_axil_rready = 1'b1;
    forever begin
      cfg_tick();
      if (ar_fired) begin
        s_axil_arvalid = 1'b0;
        s_axil_araddr = $urandom;
      end
      if (r_fired) begin
        s_axil_rready = 1'b0;
        request_result = r_seen_data;
        read_edge = ar_edge;
        if (r_seen_resp !== 2'b00)
          fail($sformatf("read of 0x%02h answered rresp %b", request_address, r_seen_resp));
        if (request_address[7:2] == ADDR_STATUS[7:2])
          check_saturation_read(read_edge, request_result);
        break;
      end
      waited++;
      if (waited > 64) begin
        fail($sformatf("read of 0x%02h not answered", request_address));
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        break;
      end
    end
  endtask

  task automatic request(input int kind);
    request_kind = kind;
    request_ticket++;
    wait (request_done == request_ticket);
  endtask

  // a write handed to the master without waiting for its response
  task automatic start_write(input logic [7:0] address, input logic [31:0] data);
    request_address = address;
    request_data = data;
    request_strobe = 4'hF;
    request_kind = SERVICE_WRITE;
    request_ticket++;
  endtask

  function automatic bit request_pending();
    return request_done != request_ticket;
  endfunction

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    request(SERVICE_WRITE);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    request_address = address;
    request(SERVICE_READ);
    data = request_result;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    request_address = address;
    request_data = expected;
    request_what = what;
    request(SERVICE_EXPECT);
  endtask

  task automatic set_control(input bit enable, input bit order6);
    axi_write(ADDR_CONTROL, {30'b0, order6, enable});
    if (!order_switch_allowed)
      expected_order6 = order6;
  endtask

  task automatic issue_command(input logic [31:0] command);
    axi_write(ADDR_COMMAND, command);
    tick(8);
  endtask

  task automatic check_counters(input string what);
    request_what = what;
    request(SERVICE_COUNTERS);
  endtask

  task automatic check_status(input int state, input int beats, input int busy, input int particles_empty,
                              input int results_empty, input string what);
    request_fields = '{state, beats, busy, particles_empty, results_empty};
    request_what = what;
    request(SERVICE_STATUS);
  endtask

  task automatic read_lanes();
    logic [31:0] data;
    axi_read(ADDR_LANES, data);
    if (data !== 32'd2 && data !== 32'd4 && data !== 32'd8)
      fail($sformatf("LANES reads %h, expected 2, 4 or 8", data));
    lanes = (data === 32'd2 || data === 32'd4 || data === 32'd8) ? int'(data) : 4;
  endtask

  // resets, driven in the slot after a rising edge of the tile's configuration clock
  task automatic wait_out_of_reset();
    int waited;
    waited = 0;
    while (core_block || cfg_block) begin
      tick();
      waited++;
      if (waited > 40) begin
        fail("resets not released");
        break;
      end
    end
  endtask

  task automatic power_on_reset();
    void'($urandom(seed + 2));
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tick(16);
    cfg_tick();
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_out_of_reset();
    tick(4);
  endtask

  // a pending access is taken in the first cycle out of configuration reset
  task automatic read_in_first_cfg_cycle(input logic [7:0] address, output logic [31:0] data);
    int waited;
    int accesses;
    waited = 0;
    data = 'x;
    accesses = first_cycle_cfg_accesses;
    while (cfg_release_cycle < 0 || cfg_cycle < cfg_release_cycle + RELEASE_EDGES) begin
      cfg_tick();
      waited++;
      if (waited > 20) begin
        fail("configuration reset release not seen");
        return;
      end
    end
    if (cfg_cycle != cfg_release_cycle + RELEASE_EDGES)
      fail("bench missed the first cycle out of configuration reset");
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    s_axil_rready = 1'b1;
    waited = 0;
    forever begin
      cfg_tick();
      if (ar_fired) begin
        s_axil_arvalid = 1'b0;
      end
      if (r_fired) begin
        s_axil_rready = 1'b0;
        data = r_seen_data;
        read_edge = ar_edge;
        if (address[7:2] == ADDR_STATUS[7:2])
          check_saturation_read(read_edge, data);
        break;
      end
      waited++;
      if (waited > 32) begin
        fail("read in the first cycle out of configuration reset not answered");
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        break;
      end
    end
    if (first_cycle_cfg_accesses == accesses)
      fail("no access was offered in the first cycle out of configuration reset");
  endtask

  task automatic measure_latency(input int count, output int worst);
    int latency;
    worst = 0;
    for (int k = 0; k < count; k++) begin
      tick(64);
      send_particle((k * 37) % case_particles);
      wait_drained();
      latency = last_offer_edge - last_accept_edge;
      if (latency > worst)
        worst = latency;
    end
  endtask

  // record spacing while the particle source still had particles waiting
  function automatic real record_spacing(input int skip, output int intervals);
    int first;
    int last;
    first = skip;
    last = -1;
    for (int i = skip; i < record_edges.size(); i++)
      if (record_source_busy[i])
        last = i;
    intervals = last - first;
    if (intervals <= 0)
      return 0.0;
    return real'(record_edges[last] - record_edges[first]) / real'(intervals);
  endfunction

  task automatic clear_record_edges();
    record_edges.delete();
    record_source_busy.delete();
  endtask

  // a whole case at one order, each grid offered as soon as the last one retires
  task automatic run_case_pass(input bit order6);
    logic [31:0] status;
    axi_read(ADDR_STATUS, status);
    if (status[1:0] == 2'd2) begin
      issue_command(COMMAND_GRID_RETIRE);
      check_status(0, 0, 0, 1, 1, "after grid_retire");
    end
    set_control(1'b1, order6);
    for (int g = 0; g < case_steps; g++)
      send_grid(g);
    for (int i = 0; i < case_particles; i++)
      send_particle(i);
    wait_drained(case_particles * 256 + case_steps * 4096);
    wait_grid_sent();
    check_counters($sformatf("case %s at order %0d", case_name, order6 ? 6 : 4));
  endtask

  // workload: sustained streams at both orders, the figures
  task automatic run_workload();
    real spacing4;
    real spacing6;
    int intervals4;
    int intervals6;
    int latency4;
    int latency6;
    int stream_length;

    power_on_reset();
    read_lanes();
    load_case("stream");
    stream_length = case_particles + 320;

    set_control(1'b1, 1'b0);
    send_grid(0);
    clear_record_edges();
    send_particles(0, stream_length);
    wait_drained();
    spacing4 = record_spacing(16, intervals4);
    check_counters("order 4 stream");
    measure_latency(8, latency4);

    set_control(1'b1, 1'b1);
    clear_record_edges();
    send_particles(0, stream_length);
    wait_drained();
    spacing6 = record_spacing(16, intervals6);
    measure_latency(8, latency6);
    check_counters("order 6 stream");
    check_status(2, BEATS, 0, 1, 1, "after the streams");

    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE cycles_per_particle_order4 %0.3f", spacing4);
    $display("FIGURE cycles_per_particle_order6 %0.3f", spacing6);
    $display("FIGURE latency_order4 %0d", latency4);
    $display("FIGURE latency_order6 %0d", latency6);
    $display("spacing measured over %0d and %0d records", intervals4, intervals6);

    if (intervals4 < 100 || intervals6 < 100)
      fail($sformatf("stream too short for a steady state: %0d and %0d intervals", intervals4, intervals6));
    if (spacing4 * lanes > 64.0)
      fail($sformatf("order 4: %0.3f cycles per particle, target %0d", spacing4, 64 / lanes));
    if (spacing6 * lanes > 216.0)
      fail($sformatf("order 6: %0.3f cycles per particle, target %0d", spacing6, 216 / lanes));
    if (latency_check) begin
      if (latency4 > 50)
        fail($sformatf("order 4 latency %0d cycles, limit 50", latency4));
      if (latency6 > 88)
        fail($sformatf("order 6 latency %0d cycles, limit 88", latency6));
    end else begin
      $display("latency limits not applied");
    end
  endtask

  // backpressure: random gaps and ready, then both queues filled
  task automatic run_backpressure();
    int accepted_before;
    int queue_fill;
    int total_fill;
    int next_index;
    int records_before;

    power_on_reset();
    load_case("stream");
    set_control(1'b1, 1'b0);
    part_gap_pct = 30;
    grid_gap_pct = 30;
    force_ready_pct = 50;
    send_grid(0);
    send_particles(0, case_particles);
    wait_drained();
    wait_grid_sent();
    check_counters("random gaps");
    part_gap_pct = 0;
    grid_gap_pct = 0;
    force_ready_pct = 100;

    // particle queue with the engine disabled
    set_control(1'b0, 1'b0);
    accepted_before = particles_accepted;
    next_index = 0;
    send_particles(next_index, 320);
    next_index += 320;
    while (part_ready_low_run < 64) begin
      tick();
      if (part_source.size() == 0)
        break;
    end
    queue_fill = particles_accepted - accepted_before;
    $display("particle queue took %0d records with the engine disabled", queue_fill);
    if (queue_fill != PARTICLE_QUEUE_RECORDS)
      fail($sformatf("particle queue took %0d records with enable clear, expected %0d", queue_fill, PARTICLE_QUEUE_RECORDS));
    if (part_ready_low_run < 64)
      fail("part_in_ready did not stay low with the particle queue full");
    if (records_received != count_expected)
      fail("records counted twice");
    check_status(2, BEATS, 0, 0, 1, "particle queue full, engine disabled");

    // result queue held by force_out_ready
    force_ready_pct = 0;
    records_before = records_received;
    set_control(1'b1, 1'b0);
    while (part_ready_low_run < 400) begin
      tick();
      if (part_source.size() < 16) begin
        send_particles(next_index, 16);
        next_index += 16;
      end
      if (particles_accepted - accepted_before > 1200) begin
        fail("particle link never stopped with force_out_ready low");
        break;
      end
    end
    total_fill = particles_accepted - accepted_before;
    $display("particle link stopped after %0d records with force_out_ready low", total_fill);
    if (total_fill != PARTICLE_QUEUE_RECORDS + RESULT_QUEUE_RECORDS)
      fail($sformatf("particle link stopped after %0d records with force_out_ready low, expected %0d", total_fill,
                     PARTICLE_QUEUE_RECORDS + RESULT_QUEUE_RECORDS));
    if (records_received != records_before)
      fail("record taken while force_out_ready was low");
    if (force_out_valid !== 1'b1)
      fail("no record offered with the result queue full");
    check_status(2, BEATS, ANY, 0, 0, "both queues full");

    // release
    force_ready_pct = 70;
    wait_drained();
    force_ready_pct = 100;
    check_counters("after the queues drained");
    check_status(2, BEATS, 0, 1, 1, "after the queues drained");
  endtask

  // offer edge of the first record of a step, or of its flagged record
  function automatic int step_offer_edge(input int step, input bit flagged_only);
    for (int r = 0; r < record_steps.size(); r++)
      if (record_steps[r] == step && (!flagged_only || record_flags[r]))
        return record_offers[r];
    return -1;
  endfunction

  // A flagged record taken at edge T retires its grid at T + 1, so a waiting load takes its first beat at
  // T + 2. After grid_retire the grid retires one edge later.
  task automatic check_next_load(input int taken, input int first_beat, input int delay, input string what);
    if (first_beat <= taken)
      fail($sformatf("%s: first beat of the next load taken at edge %0d, at or before the last record of the grid at edge %0d",
                     what, first_beat, taken));
    else if (first_beat != taken + delay)
      fail($sformatf("%s: first beat of the next load taken at edge %0d, expected %0d, %0d edges after the last record of the grid",
                     what, first_beat, taken + delay, delay));
  endtask

  // take edge of a step's flagged record
  function automatic int step_flag_edge(input int step);
    for (int r = 0; r < record_steps.size(); r++)
      if (record_steps[r] == step && record_flags[r])
        return record_edges[r];
    return -1;
  endfunction

  // particle queue drained and gather idle
  task automatic wait_gather_idle();
    logic [31:0] status;
    for (int k = 0; k < 400; k++) begin
      axi_read(ADDR_STATUS, status);
      if (part_source.size() == 0 && !part_in_valid && status[3] === 1'b1 && status[2] === 1'b0)
        return;
    end
    fail("particle queue and gather never idle");
  endtask

  // steps: particles ahead of their grid, a load offered into a loaded grid, retire and clear commands
  task automatic run_steps();
    int base;
    int step_offer;
    int records_before;
    logic [31:0] status;

    power_on_reset();
    load_case("steps");
    if (case_steps < 3)
      fail("case steps must hold three steps");

    // grid 0 with steps 0 and 1 queued, engine disabled, grid 1 offered behind it
    set_control(1'b0, 1'b0);
    send_grid(0);
    send_particles(step_first[0], step_last[1] - step_first[0] + 1);
    wait_beats(BEATS);
    send_grid(1);
    tick(200);
    if (grid_beats_accepted != BEATS)
      fail($sformatf("load accepted into a loaded grid: %0d beats", grid_beats_accepted));
    if (grid_in_ready !== 1'b0)
      fail("grid_in_ready high with a grid loaded");
    check_status(2, BEATS, 0, 0, 1, "grid 0 loaded, engine disabled");
    if (records_received != 0)
      fail("records with the engine disabled");

    // the flagged record retires grid 0 and grid 1 loads behind it
    set_control(1'b1, 1'b0);
    wait_drained();
    wait_grid_sent();
    check_next_load(step_flag_edge(0), grid_beat_edges[BEATS], 2, "grid 1 behind the flagged record of step 0");
    step_offer = step_offer_edge(1, 1'b0);
    if (step_offer <= grid_beat_edges[2 * BEATS - 1])
      fail($sformatf("step 1 record offered at edge %0d, before grid 1 completed at %0d",
                     step_offer, grid_beat_edges[2 * BEATS - 1]));
    check_status(0, 0, 0, 1, 1, "after step 1");

    // step 2 particles wait for their grid
    records_before = records_received;
    send_particles(step_first[2], step_last[2] - step_first[2] + 1);
    tick(400);
    if (records_received != records_before || force_out_valid !== 1'b0)
      fail("step 2 gathered with no grid loaded");
    check_status(0, 0, 0, 0, 1, "step 2 particles waiting");
    base = grid_beats_accepted;
    send_grid(2);
    wait_drained();
    wait_grid_sent();
    step_offer = step_offer_edge(2, 1'b0);
    if (step_offer <= grid_beat_edges[base + BEATS - 1])
      fail("step 2 record offered before grid 2 completed");
    check_counters("after three steps");
    check_status(case_particle[step_last[2]][112] === 1'b1 ? 0 : 2, ANY, 0, 1, 1, "after step 2");
    axi_read(ADDR_STATUS, status);
    if (status[1:0] == 2'd2)
      issue_command(COMMAND_GRID_RETIRE);

    // grid_retire after a lost flagged particle, with the step's records held on the force link
    send_grid(0);
    wait_grid_sent();
    force_ready_pct = 0;
    send_particles(step_first[0], step_last[0] - step_first[0]);
    wait_gather_idle();
    check_status(2, BEATS, 0, 1, 0, "step 0 without its flagged particle");
    base = grid_beats_accepted;
    send_grid(1);
    tick(100);
    if (grid_beats_accepted != base)
      fail("load accepted before grid_retire");
    issue_command(COMMAND_GRID_RETIRE);
    tick(200);
    if (grid_beats_accepted != base)
      fail($sformatf("%0d beats of the next load taken after grid_retire with every record of the grid held on force_out",
                     grid_beats_accepted - base));
    check_status(2, BEATS, 0, 1, 0, "grid_retire with the records of the grid held");
    force_ready_pct = 100;
    wait_drained();
    wait_grid_sent();
    check_next_load(record_edges[records_received - 1], grid_beat_edges[base], 3, "grid 1 after grid_retire");
    tick(4);
    check_status(2, BEATS, 0, 1, 1, "grid 1 loaded after grid_retire");
    send_particles(step_first[1], step_last[1] - step_first[1] + 1);
    wait_drained();
    check_status(0, 0, 0, 1, 1, "after step 1 again");

    // grid_clear abandons a partial load
    for (int b = 0; b < 300; b++)
      grid_source.push_back({$urandom, $urandom, $urandom, $urandom});
    wait_grid_sent();
    tick(4);
    check_status(1, 300, 0, 1, 1, "partial load");
    issue_command(COMMAND_GRID_CLEAR);
    check_status(0, 0, 0, 1, 1, "after grid_clear");
    send_grid(2);
    wait_grid_sent();
    tick(4);
    check_status(2, BEATS, 0, 1, 1, "grid 2 loaded after grid_clear");
    send_particles(step_first[2], step_last[2] - step_first[2] + 1);
    wait_drained();
    check_counters("after the retire and clear commands");
  endtask

  // core reset alone: handshakes pending, a load at beat 600, a loaded grid kept
  task automatic run_core_reset();
    int base;
    int waited;
    bit armed;
    logic [31:0] data;

    power_on_reset();
    load_case("small");
    set_control(1'b1, 1'b0);
    send_grid(0);
    wait_grid_sent();

    // An empty_step record retires the grid once the records ahead of it are in the result queue, so
    // they can wait there through the next load. A flagged particle would hold the grid until its record
    // is taken.
    force_ready_pct = 0;
    send_particles(0, 7);
    send_marker(7);
    waited = 0;
    while (!(grid_in_ready === 1'b1 && force_out_valid === 1'b1 && scoreboard.size() == 8)) begin
      tick();
      waited++;
      if (waited > 2000) begin
        fail("empty_step record did not retire the grid");
        break;
      end
    end
    tick(60);

    // reload; at beat 600 a core reset with a transfer pending on every link
    base = grid_beats_accepted;
    grid_limit = base + 600;
    send_grid(0);
    wait_beats(base + 600);
    tick(2);
    send_particles(0, 24);
    tick(3);
    force_ready_pct = 100;
    armed = 1'b0;
    for (int k = 0; k < 40 && !armed; k++) begin
      if (part_in_valid === 1'b1 && part_in_ready === 1'b1 && force_out_valid === 1'b1 && force_out_ready === 1'b1
          && grid_in_ready === 1'b1 && grid_beats_accepted == base + 600) begin
        grid_in_valid = 1'b1;
        grid_in_data = grid_source[0];
        grid_limit = 32'h7fffffff;
        #(period_ns * 0.1);
        rst_n = 1'b0;
        armed = 1'b1;
      end else begin
        tick();
      end
    end
    if (!armed) begin
      fail($sformatf("could not line up transfers on all three links at beat 600 (part %b/%b force %b/%b grid ready %b)",
                     part_in_valid, part_in_ready, force_out_valid, force_out_ready, grid_in_ready));
      grid_limit = 32'h7fffffff;
      rst_n = 1'b0;
    end
    tick(6);
    rst_n = 1'b1;
    part_first_edge_after_release = -1;
    grid_first_edge_after_release = -1;
    wait_out_of_reset();
    tick(2);
    if (part_first_edge_after_release != core_release_edge + RELEASE_EDGES + 1)
      fail($sformatf("first particle after core reset at edge %0d, expected %0d",
                     part_first_edge_after_release, core_release_edge + RELEASE_EDGES + 1));
    if (grid_first_edge_after_release != core_release_edge + RELEASE_EDGES + 1)
      fail($sformatf("beat 600 after core reset at edge %0d, expected %0d",
                     grid_first_edge_after_release, core_release_edge + RELEASE_EDGES + 1));
    wait_grid_sent();
    if (grid_beats_accepted != base + BEATS)
      fail($sformatf("load took %0d beats around the core reset, expected %0d", grid_beats_accepted - base, BEATS));
    wait_drained();
    check_counters("after the core reset during a load");
    check_status(2, BEATS, 0, 1, 1, "after the core reset during a load");
    expect_register(ADDR_CONTROL, 32'h1, "CONTROL kept through a core reset");

    // core reset during a gather, then the particles resent against the kept grid
    force_ready_pct = 0;
    send_particles(0, 16);
    tick(120);
    if (force_out_valid !== 1'b1)
      fail("no record waiting before the core reset");
    rst_n = 1'b0;
    tick(2);
    send_particles(0, case_particles);
    tick(3);
    rst_n = 1'b1;
    part_first_edge_after_release = -1;
    wait_out_of_reset();
    tick(2);
    if (part_first_edge_after_release != core_release_edge + RELEASE_EDGES + 1)
      fail($sformatf("first particle after core reset at edge %0d, expected %0d",
                     part_first_edge_after_release, core_release_edge + RELEASE_EDGES + 1));
    force_ready_pct = 100;
    wait_drained();
    check_counters("particles resent after a core reset");
    check_status(2, BEATS, 0, 1, 1, "grid kept through a core reset");
    axi_read(ADDR_CONTROL, data);
    if (data[1:0] !== 2'b01)
      fail($sformatf("CONTROL %h after core reset, expected enable kept", data));
    if (first_cycle_core_accesses < 2)
      fail("access in the first cycle out of core reset not exercised");

    run_reset_sweep();
  endtask

  // configuration reset alone during traffic
  task automatic run_cfg_reset();
    logic [31:0] data;
    logic [31:0] latched;
    int records_at_reset;
    int accesses;
    int waited;
    bit write_done;
    bit read_done;

    power_on_reset();
    load_case("stream");
    set_control(1'b1, 1'b1);
    order_switch_allowed = 1'b1;
    send_grid(0);
    send_particles(0, case_particles);
    wait_records(12);

    // a nonzero high word latched by ENERGY_LO
    latched = 0;
    for (int k = 0; k < 8 && latched == 0; k++) begin
      axi_read(ADDR_ENERGY_LO, data);
      axi_read(ADDR_ENERGY_HI, latched);
      if (latched == 0)
        wait_records(records_received + 2);
    end
    if (latched == 0)
      fail("no nonzero energy high word to clear");

    // a write and a read offered once the reset is asserted wait for the release
    cfg_tick();
    if (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1 || s_axil_arready !== 1'b1)
      fail($sformatf("slave not ready while idle: awready %b wready %b arready %b",
                     s_axil_awready, s_axil_wready, s_axil_arready));
    #(period_ns * 0.1);
    cfg_rst_n = 1'b0;
    records_at_reset = records_received;
    repeat (2)
      cfg_tick();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = 8'h40;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = 32'hFFFF_FFFF;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = ADDR_ENERGY_HI;
    s_axil_rready = 1'b1;
    repeat (40)
      cfg_tick();
    accesses = first_cycle_cfg_accesses;
    cfg_rst_n = 1'b1;
    write_done = 1'b0;
    read_done = 1'b0;
    waited = 0;
    while (!(write_done && read_done)) begin
      cfg_tick();
      if (aw_fired)
        s_axil_awvalid = 1'b0;
      if (w_fired)
        s_axil_wvalid = 1'b0;
      if (ar_fired)
        s_axil_arvalid = 1'b0;
      if (b_fired) begin
        s_axil_bready = 1'b0;
        write_done = 1'b1;
        if (b_seen_resp !== 2'b00)
          fail("bresp not OKAY after configuration reset");
      end
      if (r_fired) begin
        s_axil_rready = 1'b0;
        read_done = 1'b1;
        if (r_seen_data !== 32'h0)
          fail($sformatf("ENERGY_HI reads %h after configuration reset, expected the latched word cleared", r_seen_data));
      end
      waited++;
      if (waited > 40) begin
        fail("pending accesses not completed after configuration reset");
        break;
      end
    end
    if (first_cycle_cfg_accesses == accesses)
      fail("pending accesses were not offered in the first cycle out of configuration reset");
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after configuration reset");

    // particles past the queue head finish, then the flow stops
    tick(600);
    records_at_reset = records_received - records_at_reset;
    $display("%0d records finished after the configuration reset", records_at_reset);
    if (records_at_reset > PAST_HEAD_LIMIT)
      fail($sformatf("%0d records after enable was cleared by configuration reset", records_at_reset));
    waited = records_received;
    tick(300);
    if (records_received != waited)
      fail("particles still leave the queue with enable cleared");
    check_status(2, BEATS, 0, 0, 1, "engine stopped by configuration reset");
    check_counters("core counters through a configuration reset");

    // reset with both responses waiting
    set_control(1'b1, 1'b0);
    wait_records(records_received + 10);
    cfg_tick();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = 8'h44;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = 32'h0;
    s_axil_wstrb = 4'hF;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = ADDR_LANES;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    waited = 0;
    while (!(s_axil_bvalid === 1'b1 && s_axil_rvalid === 1'b1)) begin
      cfg_tick();
      if (aw_fired)
        s_axil_awvalid = 1'b0;
      if (w_fired)
        s_axil_wvalid = 1'b0;
      if (ar_fired)
        s_axil_arvalid = 1'b0;
      waited++;
      if (waited > 20) begin
        fail("responses never offered");
        break;
      end
    end
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    #(period_ns * 0.1);
    cfg_rst_n = 1'b0;
    records_at_reset = records_received;
    repeat (6)
      cfg_tick();
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    cfg_rst_n = 1'b1;
    read_in_first_cfg_cycle(ADDR_CONTROL, data);
    if (data !== 32'h0)
      fail($sformatf("CONTROL %h in the first cycle after configuration reset, expected 0", data));
    tick(400);
    records_at_reset = records_received - records_at_reset;
    if (records_at_reset > PAST_HEAD_LIMIT)
      fail($sformatf("%0d records after the second configuration reset", records_at_reset));

    set_control(1'b1, 1'b0);
    wait_drained();
    check_counters("after both configuration resets");
    if (!order_switched)
      fail("records never changed from order 6 to order 4 after configuration reset");
  endtask

  // both resets together, in a load and in a gather
  task automatic run_both_reset();
    logic [31:0] data;
    power_on_reset();
    load_case("stream");
    set_control(1'b1, 1'b0);
    send_grid(0);
    wait_beats(500);
    cfg_tick();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    // beats are still taken at the next two edges
    tick(2);
    grid_source.delete();
    tick(8);
    cfg_tick();
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_out_of_reset();
    tick(4);
    check_status(0, 0, 0, 1, 1, "both resets during a load");
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after both resets");
    check_counters("both resets during a load");

    set_control(1'b1, 1'b0);
    send_grid(0);
    send_particles(0, 40);
    wait_drained();
    wait_grid_sent();
    check_counters("fresh load after both resets");
    check_status(2, BEATS, 0, 1, 1, "fresh load after both resets");

    // both resets while particles are gathered and records wait
    force_ready_pct = 50;
    send_particles(40, 200);
    wait_records(records_received + 20);
    cfg_tick();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    // the source is flushed with the tile once the reset has asserted, so the driver sees it empty before
    // new particles
    tick(2);
    part_source.delete();
    tick(8);
    send_particles(0, 8);
    cfg_tick();
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    read_in_first_cfg_cycle(ADDR_STATUS, data);
    if (data[1:0] !== 2'd0 || data[26:16] !== 11'd0)
      fail($sformatf("STATUS %h in the first cycle after both resets, expected grid empty with no beats", data));
    wait_out_of_reset();
    tick(20);
    force_ready_pct = 100;
    check_status(0, 0, 0, 0, 1, "both resets during a gather");
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after both resets");
    expect_register(ADDR_PARTICLE_COUNT, 32'h0, "PARTICLE_COUNT after both resets");

    set_control(1'b1, 1'b1);
    send_grid(0);
    wait_drained();
    wait_grid_sent();
    check_counters("gather after both resets");
    check_status(2, BEATS, 0, 1, 1, "gather after both resets");
  endtask

  // order change with particles in flight
  task automatic run_order_change();
    int late;
    power_on_reset();
    load_case("stream");
    set_control(1'b1, 1'b0);
    send_grid(0);
    send_particles(0, case_particles);
    wait_records(100);
    order_switch_allowed = 1'b1;
    late = records_received;
    set_control(1'b1, 1'b1);
    late = records_received;
    wait_drained();
    if (!order_switched)
      fail("order never changed");
    else begin
      $display("order changed at record %0d, %0d records after the write completed", order_switch_record,
               order_switch_record - late);
      if (order_switch_record - late > PAST_HEAD_LIMIT)
        fail($sformatf("order change took %0d particles after the write", order_switch_record - late));
    end
    check_counters("after the order change");
  endtask

  task automatic run_case_both_orders(input string name);
    load_case(name);
    run_case_pass(1'b0);
    run_case_pass(1'b1);
    check_status(ANY, ANY, 0, 1, 1, {"case ", name});
  endtask

  // Offer edge of a record minus the edge at which it entered the result queue, found from reads of
  // PARTICLE_COUNT at every phase. A read counts the records that entered up to the edge that takes its
  // address, because cfg_clk is generated from clk and rises after it.
  int entry_delay = 0;

  task automatic calibrate_entry_delay();
    int edges [$];
    int counts [$];
    int first;
    int next;
    int low;
    int high;
    logic [31:0] data;

    low = -1000;
    high = 1000;
    for (int round = 0; round < 4 && low != high; round++) begin
      wait_drained();
      issue_command(COMMAND_ENERGY_CLEAR);
      clear_expected();
      first = records_received;
      edges.delete();
      counts.delete();

      // sparse arrivals, so that records enter at both clk phases of cfg_clk
      part_gap_pct = 94;
      send_particles(round * 40, 40);
      while (part_source.size() != 0 || part_in_valid || scoreboard.size() != 0) begin
        axi_read(ADDR_PARTICLE_COUNT, data);
        edges.push_back(read_edge);
        counts.push_back(int'(data));
      end
      part_gap_pct = 0;

      for (int k = 0; k < edges.size(); k++) begin
        next = first + counts[k];
        if (counts[k] < 0 || next > records_received) begin
          fail($sformatf("PARTICLE_COUNT read %0d at edge %0d, but only %0d records were offered", counts[k], edges[k],
                         records_received - first));
          continue;
        end
        if (next > first)
          low = maximum(low, record_offers[next - 1] - edges[k]);
        if (next < records_received)
          high = minimum(high, record_offers[next] - edges[k] - 1);
      end
    end
    if (low > high)
      fail($sformatf("PARTICLE_COUNT reads fit no fixed delay from the result queue to force_out (%0d > %0d)", low, high));
    else if (low < high)
      fail($sformatf("PARTICLE_COUNT reads leave the entry delay between %0d and %0d cycles", low, high));
    entry_delay = low;
    $display("records are offered %0d cycles after they enter the result queue", entry_delay);
  endtask

  // energy_clear acts at the clk edge before the one at which bvalid rises. A record that enters the result
  // queue at that edge is cleared with the sum, and one that enters at the bvalid edge or after is counted.
  task automatic run_clear_timing();
    int spacing;
    int first;
    int threshold;
    int offset;
    bit reached [0:4];
    logic [63:0] energy;
    logic [31:0] count;

    read_lanes();
    spacing = 64 / lanes;
    set_control(1'b1, 1'b0);
    calibrate_entry_delay();
    reached = '{default: 1'b0};
    for (int trial = 0; trial < 2 * spacing; trial++) begin
      wait_drained();
      tick(1 + trial % 2);
      first = records_received;
      send_particles((trial * 5) % case_particles, 6);
      wait_records(first + 2);
      tick(trial / 2);
      axi_write(ADDR_COMMAND, COMMAND_ENERGY_CLEAR);
      threshold = response_edge;
      wait_drained();

      energy = '0;
      count = '0;
      for (int r = first; r < records_received; r++) begin
        offset = record_offers[r] - entry_delay - threshold;
        if (offset >= -2 && offset <= 2)
          reached[offset + 2] = 1'b1;
        if (offset >= 0) begin
          energy += record_energies[r];
          count++;
        end
      end
      clear_expected();
      energy_expected = energy;
      count_expected = count;
      check_counters($sformatf("energy_clear acting at edge %0d with %0d records entering from edge %0d on",
                               response_edge - 1, count, threshold));
    end
    for (int k = 0; k < 5; k++)
      if (!reached[k])
        fail($sformatf("no record entered the result queue %0d cycles from the energy_clear edge", k - 2));
  endtask

  // short core resets at every phase of the record period, with particles in flight
  task automatic run_reset_sweep();
    int spacing;
    int first;

    read_lanes();
    spacing = 64 / lanes;
    for (int trial = 0; trial < 2 * spacing; trial++) begin
      wait_drained();
      tick(4);
      first = records_received;
      send_particles((trial * 3) % case_particles, 5);
      wait_records(first + 1);
      tick(trial / 2);
      rst_n = 1'b0;
      tick(1 + trial % 2);
      rst_n = 1'b1;
      wait_out_of_reset();
      tick(100);
    end
    wait_drained();
    tick(100);
    check_counters("after the short core resets");
  endtask

  // order6 written again and again during a stream, so that consecutive particles differ in order at
  // every spacing. Each record is checked at the order that it reports.
  task automatic run_order_toggle();
    int first;
    first = order_changes;
    order_free = 1'b1;
    for (int pass = 0; pass < 2; pass++) begin
      part_gap_pct = pass ? 85 : 0;
      send_particles(pass * 100, 100);
      for (int k = 0; part_source.size() != 0 || part_in_valid || scoreboard.size() > 2; k++) begin
        axi_write(ADDR_CONTROL, {30'b0, 1'(k % 2), 1'b1});
        tick($urandom % 24);
      end
      wait_drained();
    end
    part_gap_pct = 0;
    order_free = 1'b0;
    set_control(1'b1, 1'b0);
    $display("order changed %0d times between consecutive records", order_changes - first);
    if (order_changes - first < 40)
      fail($sformatf("order changed only %0d times between consecutive records", order_changes - first));
    check_counters("order toggled in a stream");
  endtask

  // arrivals spaced from back to back up to beyond the gather time, so that a particle can come while the
  // weights of the one before are still in use
  task automatic run_arrival_sweep(input bit order6);
    int accepted;
    int waited;
    int span;

    read_lanes();
    span = (order6 ? 216 : 64) / lanes + 24;
    set_control(1'b1, order6);
    for (int gap = 0; gap < span; gap++) begin
      accepted = particles_accepted;
      send_particle((gap * 7) % case_particles);
      waited = 0;
      while (particles_accepted == accepted) begin
        tick();
        waited++;
        if (waited > 1000) begin
          fail("particle of the arrival sweep not accepted");
          stop_part();
        end
      end
      tick(gap);
    end
    wait_drained();
    check_counters($sformatf("arrival sweep at order %0d", order6 ? 6 : 4));
  endtask

  // registers: map, access, defaults, strobes, the energy pair
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] latched;
    logic [63:0] next_sum;
    int crossings;
    int i;
    bit order6;

    power_on_reset();
    read_lanes();

    // defaults
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL default");
    expect_register(ADDR_COMMAND, 32'h0, "COMMAND reads zero");
    expect_register(ADDR_ENERGY_LO, 32'h0, "ENERGY_LO default");
    expect_register(ADDR_ENERGY_HI, 32'h0, "ENERGY_HI default");
    expect_register(ADDR_PARTICLE_COUNT, 32'h0, "PARTICLE_COUNT default");
    expect_register(ADDR_STATUS, 32'h18, "STATUS default");
    expect_register(ADDR_STEP_COUNT, 32'h0, "STEP_COUNT default");
    expect_register(ADDR_STEP_ENERGY_LO, 32'h0, "STEP_ENERGY_LO default");
    expect_register(ADDR_STEP_ENERGY_HI, 32'h0, "STEP_ENERGY_HI default");

    // address bits 1:0 ignored
    for (int b = 1; b < 4; b++) begin
      expect_register(ADDR_LANES | b[7:0], lanes, "LANES with address bits 1:0 set");
      expect_register(ADDR_STATUS | b[7:0], 32'h18, "STATUS with address bits 1:0 set");
      expect_register(ADDR_STEP_COUNT | b[7:0], 32'h0, "STEP_COUNT with address bits 1:0 set");
    end
    axi_write(ADDR_CONTROL | 8'h3, 32'h2);
    expect_register(ADDR_CONTROL, 32'h2, "CONTROL written with address bits 1:0 set");
    axi_write(ADDR_CONTROL | 8'h1, 32'h0);
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL cleared with address bits 1:0 set");

    // unused addresses read zero and ignore writes
    for (int a = FIRST_UNUSED; a < 256; a += 4)
      axi_write(a[7:0], 32'hFFFF_FFFF);
    for (int a = FIRST_UNUSED; a < 256; a += 4)
      expect_register(a[7:0], 32'h0, "unused address");
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after writes to unused addresses");
    expect_register(ADDR_STATUS, 32'h18, "STATUS after writes to unused addresses");

    // CONTROL fields and write strobes
    axi_write(ADDR_CONTROL, 32'h1);
    expect_register(ADDR_CONTROL, 32'h1, "CONTROL enable");
    axi_write(ADDR_CONTROL, 32'h2);
    expect_register(ADDR_CONTROL, 32'h2, "CONTROL order6");
    axi_write(ADDR_CONTROL, 32'h3, 4'b1110);
    expect_register(ADDR_CONTROL, 32'h2, "CONTROL written with wstrb[0] clear");
    axi_write(ADDR_CONTROL, 32'hFFFF_FF01, 4'b0001);
    expect_register(ADDR_CONTROL, 32'h1, "CONTROL written with wstrb[0] alone");
    axi_write(ADDR_CONTROL, 32'h0);
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL cleared");

    // read-only registers ignore writes
    axi_write(ADDR_LANES, 32'hFFFF_FFFF);
    expect_register(ADDR_LANES, lanes, "LANES after a write");
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    axi_write(ADDR_ENERGY_LO, 32'hFFFF_FFFF);
    axi_write(ADDR_ENERGY_HI, 32'hFFFF_FFFF);
    axi_write(ADDR_PARTICLE_COUNT, 32'hFFFF_FFFF);
    axi_write(ADDR_STEP_COUNT, 32'hFFFF_FFFF);
    axi_write(ADDR_STEP_ENERGY_LO, 32'hFFFF_FFFF);
    axi_write(ADDR_STEP_ENERGY_HI, 32'hFFFF_FFFF);
    expect_register(ADDR_STATUS, 32'h18, "STATUS after a write");
    check_counters("read-only counters after writes");

    // write address and data apart, in both orders
    cfg_tick();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = ADDR_CONTROL;
    s_axil_bready = 1'b1;
    repeat (3) begin
      cfg_tick();
      if (aw_fired)
        s_axil_awvalid = 1'b0;
      if (b_fired)
        fail("write answered before its data");
    end
    s_axil_wvalid = 1'b1;
    s_axil_wdata = 32'h1;
    s_axil_wstrb = 4'hF;
    wait_write_response();
    expect_register(ADDR_CONTROL, 32'h1, "CONTROL written with address first");
    cfg_tick();
    s_axil_wvalid = 1'b1;
    s_axil_wdata = 32'h3;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b1;
    repeat (3) begin
      cfg_tick();
      if (w_fired)
        s_axil_wvalid = 1'b0;
      if (b_fired)
        fail("write answered before its address");
    end
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = ADDR_CONTROL;
    wait_write_response();
    expect_register(ADDR_CONTROL, 32'h3, "CONTROL written with data first");

    // a second write waits until the first response is taken
    cfg_tick();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = ADDR_CONTROL;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = 32'h2;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b0;
    repeat (4) begin
      cfg_tick();
      if (aw_fired)
        s_axil_awvalid = 1'b0;
      if (w_fired)
        s_axil_wvalid = 1'b0;
    end
    if (s_axil_bvalid !== 1'b1 || s_axil_awvalid || s_axil_wvalid)
      fail("first write not answered");
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = 32'h0;
    repeat (4) begin
      cfg_tick();
      if (aw_fired || w_fired)
        fail("second write taken while the first response waited");
    end
    s_axil_bready = 1'b1;
    cfg_tick();
    if (!b_fired)
      fail("first write response not taken");
    if (aw_fired)
      s_axil_awvalid = 1'b0;
    if (w_fired)
      s_axil_wvalid = 1'b0;
    wait_write_response();
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after two writes");

    // a second read waits likewise
    cfg_tick();
    s_axil_arvalid = 1'b1;
    s_axil_araddr = ADDR_LANES;
    s_axil_rready = 1'b0;
    for (int k = 0; k < 8 && s_axil_araddr == ADDR_LANES; k++) begin
      cfg_tick();
      if (ar_fired)
        s_axil_araddr = ADDR_STATUS;
    end
    repeat (4) begin
      cfg_tick();
      if (ar_fired)
        fail("second read taken while the first response waited");
    end
    if (s_axil_rvalid !== 1'b1 || s_axil_rdata !== lanes)
      fail($sformatf("first read response: rvalid %b rdata %h, expected LANES", s_axil_rvalid, s_axil_rdata));
    s_axil_rready = 1'b1;
    cfg_tick();
    if (!r_fired)
      fail("first read response not taken");
    if (ar_fired)
      s_axil_arvalid = 1'b0;
    for (int k = 0; k < 16; k++) begin
      cfg_tick();
      if (ar_fired)
        s_axil_arvalid = 1'b0;
      if (r_fired) begin
        s_axil_rready = 1'b0;
        if (r_seen_data !== 32'h18)
          fail($sformatf("second read returned %h, expected STATUS 18", r_seen_data));
        break;
      end
      if (k == 15)
        fail("second read not answered");
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;

    // CONTROL returns to its default in a configuration reset
    axi_write(ADDR_CONTROL, 32'h3);
    cfg_tick();
    cfg_rst_n = 1'b0;
    repeat (4)
      cfg_tick();
    cfg_rst_n = 1'b1;
    read_in_first_cfg_cycle(ADDR_CONTROL, data);
    if (data !== 32'h0)
      fail($sformatf("CONTROL %h after configuration reset", data));

    // energy pair across a carry into the high word
    load_case("energy");
    if (case_steps != 1)
      fail("case energy must be a single step");
    set_control(1'b1, 1'b0);
    send_grid(0);
    wait_grid_sent();
    crossings = 0;
    i = 0;
    while (i < case_particles) begin
      send_particle(i);
      i++;
      wait_drained();
      axi_read(ADDR_ENERGY_LO, data);
      latched = energy_expected[63:32];
      if (data !== energy_expected[31:0])
        fail($sformatf("ENERGY_LO %h, expected %h", data, energy_expected[31:0]));
      next_sum = energy_expected + case_energy4[i % case_particles];
      if (i < case_particles && next_sum[63:32] !== latched) begin
        send_particle(i);
        i++;
        wait_drained();
        crossings++;
        $display("particle %0d moves the energy sum from %h to %h between the two reads", i - 1,
                 {latched, data}, energy_expected);
      end
      axi_read(ADDR_ENERGY_HI, data);
      if (data !== latched)
        fail($sformatf("ENERGY_HI %h, expected the word latched with ENERGY_LO, %h (sum now %h)",
                       data, latched, energy_expected));
    end
    if (crossings == 0)
      fail("energy case never carries into the high word");
    check_counters("energy case");

    // Unused addresses again, now that every register holds a nonzero value. The high word latched first
    // is then changed in the sum, so that a read that latches it again shows.
    set_control(1'b1, 1'b1);
    axi_read(ADDR_ENERGY_LO, data);
    latched = energy_expected[63:32];
    for (int k = 0; k < case_particles; k++) begin
      next_sum = energy_expected + case_energy6[k];
      if (next_sum[63:32] !== latched) begin
        send_particle(k);
        break;
      end
    end
    wait_drained();
    if (energy_expected[63:32] === latched)
      fail("no particle of the energy case changes the high word of the sum");
    for (int a = FIRST_UNUSED; a < 256; a += 4)
      expect_register(a[7:0], 32'h0, "unused address with the registers set");
    expect_register(ADDR_ENERGY_HI, latched, "ENERGY_HI after reads of unused addresses");
    set_control(1'b0, 1'b0);
    for (int a = FIRST_UNUSED; a < 256; a += 4)
      axi_write(a[7:0], 32'hFFFF_FFFF);
    tick(8);
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after writes to unused addresses with a grid loaded");
    check_status(2, BEATS, 0, 1, 1, "after writes to unused addresses with a grid loaded");
    check_counters("after writes to unused addresses with the counters set");
    set_control(1'b1, 1'b0);

    // energy_clear, and a command with wstrb[0] clear
    axi_write(ADDR_COMMAND, COMMAND_ENERGY_CLEAR, 4'b1110);
    tick(8);
    check_counters("energy_clear with wstrb[0] clear");
    issue_command(COMMAND_ENERGY_CLEAR);
    clear_expected();
    check_counters("after energy_clear");
    expect_register(ADDR_COMMAND, 32'h0, "COMMAND reads zero");
    send_particles(0, minimum(case_particles, 4));
    wait_drained();
    check_counters("energy after energy_clear");

    // status during loading and with records held
    issue_command(COMMAND_GRID_RETIRE);
    check_status(0, 0, 0, 1, 1, "after grid_retire");
    grid_limit = grid_beats_accepted + 100;
    send_grid(0);
    wait_beats(grid_limit);
    tick(4);
    check_status(1, 100, 0, 1, 1, "load paused at beat 100");
    grid_limit = 32'h7fffffff;
    wait_grid_sent();
    tick(4);
    check_status(2, BEATS, 0, 1, 1, "load complete");
    force_ready_pct = 0;
    set_control(1'b1, 1'b1);
    send_particles(0, 40);
    tick(200);
    check_status(2, BEATS, 1, 0, 0, "gather with records held");
    force_ready_pct = 100;
    wait_drained();
    check_counters("end of register run");
  endtask

  task automatic wait_write_response();
    s_axil_bready = 1'b1;
    for (int k = 0; k < 16; k++) begin
      cfg_tick();
      if (aw_fired)
        s_axil_awvalid = 1'b0;
      if (w_fired)
        s_axil_wvalid = 1'b0;
      if (b_fired) begin
        s_axil_bready = 1'b0;
        return;
      end
    end
    fail("write not answered");
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
  endtask

  // mixed: junk in the ignored particle bits, enable toggled in a stream, energy_clear between orders
  task automatic run_mixed();
    int records_at_stop;
    int waited;
    power_on_reset();
    load_case("stream");
    set_control(1'b1, 1'b0);
    part_gap_pct = 20;
    force_ready_pct = 60;
    send_grid(0);
    for (int i = 0; i < 160; i++)
      send_particle(i % case_particles, ANY, 1'b1);
    wait_records(40);
    set_control(1'b0, 1'b0);
    records_at_stop = records_received;
    tick(300);
    waited = records_received;
    tick(300);
    if (records_received != waited)
      fail("records still leave with enable cleared");
    if (records_received - records_at_stop > PAST_HEAD_LIMIT)
      fail($sformatf("%0d records after enable was cleared", records_received - records_at_stop));
    check_status(2, BEATS, 0, 0, 1, "enable cleared in a stream");
    set_control(1'b1, 1'b0);
    wait_drained();
    check_counters("stream with enable toggled");

    issue_command(COMMAND_ENERGY_CLEAR);
    clear_expected();
    check_counters("after energy_clear");
    set_control(1'b1, 1'b1);
    force_ready_pct = 30;
    part_gap_pct = 50;
    for (int i = 160; i < 220; i++)
      send_particle(i % case_particles, ANY, 1'b1);
    wait_drained();
    check_counters("order 6 with random gaps");
    force_ready_pct = 100;
    part_gap_pct = 0;
    check_status(2, BEATS, 0, 1, 1, "order 6 stream done");

    // grid_retire during a gather; the same grid is loaded again for the particles left waiting
    send_particles(0, 40);
    wait_records(records_received + 3);
    records_at_stop = records_received;
    issue_command(COMMAND_GRID_RETIRE);
    tick(400);
    if (records_received - records_at_stop > PAST_HEAD_LIMIT)
      fail($sformatf("%0d records after grid_retire", records_received - records_at_stop));
    waited = records_received;
    tick(300);
    if (records_received != waited)
      fail("particles gathered after grid_retire with no grid loaded");
    check_status(0, 0, 0, 0, 1, "grid_retire during a gather");
    send_grid(0);
    wait_drained();
    wait_grid_sent();
    check_counters("after grid_retire during a gather");
    check_status(2, BEATS, 0, 1, 1, "end of mixed run");

    run_arrival_sweep(1'b0);
    run_arrival_sweep(1'b1);
    run_order_toggle();
    run_clear_timing();
  endtask

  // Marks taken as a case starts: the step count, the records received and the step ends accepted.
  int case_base_count = 0;
  int case_first_record = 0;
  int case_first_end = 0;

  task automatic mark_case_start();
    case_base_count = step_count_expected;
    case_first_record = records_received;
    case_first_end = step_ends_accepted;
  endtask

  // empty_steps: steps without particles closed by empty_step records, next-step particles queued early
  task automatic run_empty_steps();
    int base;
    int first;
    int offer;
    int load_end;
    int entry_edge;
    int markers_before;

    power_on_reset();
    load_case("empty_steps");
    set_control(1'b1, 1'b0);
    base = grid_beats_accepted;
    first = records_received;
    markers_before = markers_retired;
    for (int g = 0; g < case_grids; g++)
      send_grid(g);
    for (int i = 0; i < case_particles; i++)
      send_particle(i);
    wait_drained(case_particles * 256 + case_grids * 4096);
    wait_grid_sent();
    if (grid_beats_accepted - base != case_grids * BEATS)
      fail($sformatf("%0d grid beats taken for %0d loads", grid_beats_accepted - base, case_grids));
    if (markers_retired - markers_before != 3)
      fail($sformatf("%0d empty_step records ended their steps, expected 3", markers_retired - markers_before));
    for (int s = 0; s < case_steps; s++) begin
      if (case_particle[step_first[s]][113] === 1'b1)
        continue;
      load_end = grid_beat_edges[base + (s + 1) * BEATS - 1];
      offer = -1;
      for (int r = first; r < records_received; r++)
        if (record_steps[r] == s) begin
          offer = record_offers[r];
          break;
        end
      if (offer <= load_end)
        fail($sformatf("first record of step %0d offered at edge %0d, grid %0d complete at edge %0d", s, offer, s, load_end));
    end
    check_counters("empty_steps case at order 4");
    check_status(0, 0, 0, 1, 1, "after the empty_steps case");

    // again at order 6 with gaps on every link
    part_gap_pct = 40;
    grid_gap_pct = 20;
    force_ready_pct = 60;
    run_case_pass(1'b1);
    part_gap_pct = 0;
    grid_gap_pct = 0;
    force_ready_pct = 100;
    check_status(0, 0, 0, 1, 1, "after the empty_steps case at order 6");

    // An empty_step record right behind particles of a loaded grid may retire it only once their records are
    // in the result queue. The entry edge is the offer edge less the measured delay, since the result queue is
    // otherwise empty.
    load_case("stream");
    set_control(1'b1, 1'b0);
    send_grid(0);
    wait_grid_sent();
    calibrate_entry_delay();
    for (int trial = 0; trial < 2; trial++) begin
      set_control(1'b1, trial[0]);
      base = grid_beats_accepted;
      send_particles(trial * 10, 6);
      send_marker(trial * 10 + 6);
      send_grid(0);
      send_particles(trial * 10 + 7, 3);
      wait_drained();
      wait_grid_sent();
      entry_edge = record_offers[records_received - 4] - entry_delay;
      $display("order %0d: record ahead of the empty_step record entered at edge %0d, reload began at edge %0d",
               trial ? 6 : 4, entry_edge, grid_beat_edges[base]);
      if (grid_beat_edges[base] <= entry_edge)
        fail($sformatf("grid reloaded from edge %0d, before the record ahead of the empty_step record entered the result queue at edge %0d",
                       grid_beat_edges[base], entry_edge));
      check_counters($sformatf("empty_step record behind particles at order %0d", trial ? 6 : 4));
    end
  endtask

  // reset inputs that fall at points within the cycle, with transfers pending
  task automatic run_reset_edges();
    real core_offsets [0:5];
    real cfg_offsets [0:5];
    core_offsets = '{0.3, 0.55, 0.8, 0.97, 0.995, 0.05};
    cfg_offsets = '{0.3, 0.9, 1.2, 1.5, 1.97, 1.995};

    power_on_reset();
    read_lanes();
    load_case("steps");
    set_control(1'b1, 1'b0);
    send_grid(0);
    wait_grid_sent();
    for (int trial = 0; trial < 6; trial++)
      core_reset_within_cycle(trial, core_offsets[trial]);
    for (int trial = 0; trial < 12; trial++)
      cfg_reset_within_cycle(trial, cfg_offsets[trial % 6], trial >= 6);

    // the core kept its grid through the configuration resets
    set_control(1'b1, 1'b0);
    check_status(2, BEATS, 0, 1, 1, "grid kept through the configuration resets");
    send_particles(step_first[0], 8);
    wait_drained();
    check_counters("after the configuration resets");
  endtask

  // Records of one step wait in the result queue, the next grid is part loaded and particles queue behind
  // it, and rst_n falls offset periods after an edge while all three links move. The step is closed by an
  // empty_step record, which lets the next load in while its records wait. Draining its memory, the
  // result queue offers a record only every third cycle, so no two records can be taken at the two edges
  // before the reset asserts. Odd trials hold force_out_ready low for the first of them.
  task automatic core_reset_within_cycle(input int trial, input real offset);
    int step;
    int next;
    int base;
    int stop_beat;
    int beats_seen;
    int waited;
    int held_edges;
    bit late;
    bit armed;
    bit force_fired;
    real fall_ns;
    logic [31:0] status;

    step = trial % case_grids;
    next = (trial + 1) % case_grids;
    stop_beat = 100 + (trial * 173) % 800;

    force_ready_pct = 0;
    for (int i = step_first[step]; i < step_last[step]; i++)
      send_particle(i, 0);
    send_marker(step_last[step]);
    waited = 0;
    while (!(grid_in_ready === 1'b1 && scoreboard.size() == step_last[step] - step_first[step] + 1
             && part_source.size() == 0)) begin
      tick();
      waited++;
      if (waited > 5000) begin
        fail("empty_step record did not retire the grid");
        break;
      end
    end
    tick(60);

    base = grid_beats_accepted;
    grid_limit = base + stop_beat;
    send_grid(next);
    wait_beats(base + stop_beat);
    for (int k = 0; k < 3; k++)
      send_particles(step_first[next], step_last[next] - step_first[next]);
    tick(2);
    grid_limit = 32'h7fffffff;
    force_ready_pct = 100;
    tick(2);

    late = trial[0];
    held_edges = (offset >= 0.2 ? 0 : 1) + late;
    armed = 1'b0;
    for (int k = 0; k < 40 && !armed; k++) begin
      if (part_in_valid === 1'b1 && part_in_ready === 1'b1 && grid_in_valid === 1'b1 && grid_in_ready === 1'b1
          && force_out_valid === 1'b1 && force_out_ready === 1'b1) begin
        armed = 1'b1;
        if (held_edges > 0) begin
          force_out_ready = 1'b0;
          force_ready_pct = (held_edges == 1) ? 100 : 0;
        end
        if (offset >= 0.2)
          #((offset - 0.2) * period_ns);
        else
          #((0.8 + offset) * period_ns);
        fall_ns = $realtime - clk_rise_time;
        rst_n = 1'b0;

        // the driver has held force_out_ready low for the first edge after the fall and raises it next
        if (held_edges == 2) begin
          #(period_ns * 0.1);
          force_ready_pct = 100;
        end
      end else begin
        tick();
      end
    end
    if (!armed) begin
      fail($sformatf("trial %0d: transfers never pending on all three links", trial));
      rst_n = 1'b0;
    end

    // the first two edges after the fall are the last ones at which transfers complete
    tick(2);
    grid_limit = grid_beats_accepted + 1;
    if (core_assert_edge != cycle)
      fail($sformatf("trial %0d: bench saw the core reset assert at edge %0d, expected %0d", trial, core_assert_edge, cycle));
    force_fired = late ? core_assert_fires[0] : core_fires_before[0];
    if (core_fires_before[2:1] !== 2'b11 || core_assert_fires[2:1] !== 2'b11 || !force_fired)
      fail($sformatf("rst_n fell %0.3f ns after edge %0d with transfers offered on all three links, and at edges %0d and %0d part_in %b%b grid_in %b%b force_out %b%b completed, expected part_in and grid_in at both and force_out at edge %0d",
                     fall_ns, cycle - 2, cycle - 1, cycle, core_fires_before[2], core_assert_fires[2], core_fires_before[1],
                     core_assert_fires[1], core_fires_before[0], core_assert_fires[0], late ? cycle : cycle - 1));
    $display("trial %0d: rst_n fell %0.3f ns after edge %0d, transfers at edges %0d and %0d: part_in %b%b grid_in %b%b force_out %b%b, beat %0d",
             trial, fall_ns, cycle - 2, cycle - 1, cycle, core_fires_before[2], core_assert_fires[2], core_fires_before[1],
             core_assert_fires[1], core_fires_before[0], core_assert_fires[0], grid_beats_accepted - base);

    tick(2 + trial % 3);
    rst_n = 1'b1;
    grid_first_edge_after_release = -1;
    wait_out_of_reset();
    tick(4);
    if (grid_first_edge_after_release != core_release_edge + RELEASE_EDGES + 1)
      fail($sformatf("trial %0d: next beat after the core reset at edge %0d, expected %0d", trial,
                     grid_first_edge_after_release, core_release_edge + RELEASE_EDGES + 1));

    // the load goes on from the beat after the last one taken
    beats_seen = grid_beats_accepted - base;
    axi_read(ADDR_STATUS, status);
    if (status[1:0] !== 2'd1 || status[26:16] !== beats_seen[10:0])
      fail($sformatf("trial %0d: STATUS %h after the core reset, expected loading with %0d beats", trial, status, beats_seen));
    grid_limit = 32'h7fffffff;
    wait_grid_sent();
    if (grid_beats_accepted - base != BEATS)
      fail($sformatf("trial %0d: load took %0d beats around the core reset", trial, grid_beats_accepted - base));
    wait_drained();
    check_status(2, BEATS, 0, 1, 1, $sformatf("trial %0d after the core reset", trial));
    check_counters($sformatf("trial %0d: gather after a core reset in mid load", trial));
  endtask

  task automatic offer_idle_requests();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = 8'h40;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = 32'hFFFF_FFFF;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = ADDR_LANES;
    s_axil_rready = 1'b1;
    if (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1 || s_axil_arready !== 1'b1)
      fail($sformatf("slave not ready while idle: awready %b wready %b arready %b", s_axil_awready, s_axil_wready,
                     s_axil_arready));
  endtask

  // cfg_rst_n falls offset periods after a cfg_clk edge, with a write and a read offered to the idle slave
  // before the fall, or late, after the first cfg_clk edge that follows it
  task automatic cfg_reset_within_cycle(input int trial, input real offset, input bit late);
    real fall_ns;
    string offered;

    if (late)
      offered = "after the first cfg_clk edge";
    else
      offered = "before the fall";
    set_control(1'b1, trial[0]);
    cfg_tick();
    if (!late)
      offer_idle_requests();
    #((offset - 0.2) * period_ns);
    fall_ns = $realtime - cfg_rise_time;
    cfg_rst_n = 1'b0;

    // requests are taken at the first two configuration clock edges after the fall
    cfg_tick();
    if (late) begin
      if (aw_fired || w_fired || ar_fired)
        fail($sformatf("trial %0d: request taken with none offered", trial));
      offer_idle_requests();
      cfg_tick();
    end
    if (!(aw_fired && w_fired && ar_fired))
      fail($sformatf("cfg_rst_n fell %0.3f ns after a cfg_clk edge, requests were offered %s, and at cfg_clk edge %0d after the fall aw %b w %b ar %b completed, expected all three",
                     fall_ns, offered, late ? 2 : 1, aw_fired, w_fired, ar_fired));
    $display("trial %0d: cfg_rst_n fell %0.3f ns after a cfg_clk edge, requests offered %s, at cfg_clk edge %0d after the fall: aw %b w %b ar %b",
             trial, fall_ns, offered, late ? 2 : 1, aw_fired, w_fired, ar_fired);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    if (!late)
      cfg_tick();
    if (cfg_assert_cycle != cfg_cycle)
      fail($sformatf("trial %0d: bench saw the configuration reset assert at cfg edge %0d, expected %0d", trial,
                     cfg_assert_cycle, cfg_cycle));
    repeat (2 + trial % 3)
      cfg_tick();
    cfg_rst_n = 1'b1;
    wait_out_of_reset();
    repeat (4)
      cfg_tick();
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    expect_register(ADDR_CONTROL, 32'h0, $sformatf("trial %0d: CONTROL after a configuration reset", trial));
    expect_register(ADDR_LANES, lanes, $sformatf("trial %0d: LANES after a configuration reset", trial));
  endtask

  // step_energy: the step registers read while the next step is gathered, empty steps, and what clears them
  task automatic run_step_energy();
    logic [31:0] count;
    logic [31:0] low;
    logic [31:0] high;

    power_on_reset();
    read_lanes();
    load_case("steps");
    set_control(1'b1, 1'b0);

    // the running sum within a step
    mark_case_start();
    send_grid(0);
    send_particles(0, 20);
    wait_drained();
    wait_grid_sent();
    check_counters("first half of step 0");
    for (int g = 1; g < case_grids; g++)
      send_grid(g);
    send_particles(20, case_particles - 20);
    poll_step_registers(1'b0);
    check_counters("steps case at order 4");

    // the count latches the energy of its step, which stays while the next step ends
    mark_case_start();
    set_control(1'b1, 1'b1);
    for (int g = 0; g < case_grids; g++)
      send_grid(g);
    send_particles(0, case_particles);
    wait_records(case_first_record + step_first[1] + 1);
    axi_read(ADDR_STEP_COUNT, count);
    if (count !== case_base_count + 1)
      fail($sformatf("STEP_COUNT %0d while step 1 is gathered, expected %0d", count, case_base_count + 1));
    wait_records(case_first_record + step_last[1] + 1);
    tick(8);
    axi_read(ADDR_STEP_ENERGY_LO, low);
    axi_read(ADDR_STEP_ENERGY_HI, high);
    if ({high, low} !== case_step_energy6[0])
      fail($sformatf("step energy %h_%h after step 1 ended, expected step 0 as latched by STEP_COUNT, %h", high, low,
                     case_step_energy6[0]));
    wait_drained();
    wait_grid_sent();
    check_counters("steps case at order 6");

    // empty steps read 0
    load_case("empty_steps");
    set_control(1'b1, 1'b0);
    mark_case_start();
    for (int g = 0; g < case_grids; g++)
      send_grid(g);
    for (int i = 0; i < case_particles; i++)
      send_particle(i);
    poll_step_registers(1'b0);
    wait_grid_sent();
    check_counters("empty_steps case");

    // an empty_step record alone ends a step of zero energy
    send_grid(0);
    send_marker(step_first[1]);
    wait_drained();
    wait_grid_sent();
    check_counters("an empty step alone");

    // configuration reset clears the latched step energy but not the core's
    send_grid(0);
    send_particles(step_first[0], step_last[0] - step_first[0] + 1);
    wait_drained();
    wait_grid_sent();
    axi_read(ADDR_STEP_COUNT, count);
    expect_register(ADDR_STEP_ENERGY_LO, step_energy_expected[31:0], "STEP_ENERGY_LO before a configuration reset");
    if (step_energy_expected == '0)
      fail("step 0 has no energy to clear");
    for (int a = FIRST_UNUSED; a < 256; a += 4)
      expect_register(a[7:0], 32'h0, "unused address with the step registers set");
    cfg_tick();
    cfg_rst_n = 1'b0;
    repeat (4)
      cfg_tick();
    cfg_rst_n = 1'b1;
    wait_out_of_reset();
    expect_register(ADDR_STEP_ENERGY_LO, 32'h0, "STEP_ENERGY_LO after a configuration reset");
    expect_register(ADDR_STEP_ENERGY_HI, 32'h0, "STEP_ENERGY_HI after a configuration reset");
    check_counters("step registers after a configuration reset");

    // energy_clear and the core reset clear the step count and energy
    set_control(1'b1, 1'b0);
    issue_command(COMMAND_ENERGY_CLEAR);
    clear_expected();
    check_counters("step registers after energy_clear");
    send_grid(0);
    send_particles(step_first[0], step_last[0] - step_first[0] + 1);
    wait_drained();
    wait_grid_sent();
    check_counters("one step after energy_clear");
    cfg_tick();
    rst_n = 1'b0;
    tick(4);
    rst_n = 1'b1;
    wait_out_of_reset();
    tick(4);
    check_counters("step registers after a core reset");
  endtask

  // Reads STEP_COUNT and the latched step energy until the case drains. Each count must lie between the steps
  // whose end the bench has seen and the steps whose last record was accepted, and its energy must be the
  // sum of the step it names.
  task automatic poll_step_registers(input bit order6);
    logic [31:0] count;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] wanted;
    int base;
    int sampled;
    int lower;
    int upper;
    int step;
    int reads [0:MAX_GRIDS-1];
    int total;

    base = case_base_count;
    reads = '{default: 0};
    total = 0;
    while (part_source.size() != 0 || part_in_valid || !markers_only()) begin
      axi_read(ADDR_STEP_COUNT, count);
      sampled = read_edge;
      axi_read(ADDR_STEP_ENERGY_LO, low);
      axi_read(ADDR_STEP_ENERGY_HI, high);
      total++;

      lower = 0;
      for (int r = case_first_record; r < records_received; r++)
        if (record_edges[r] <= sampled && record_flags[r])
          lower = maximum(lower, record_steps[r] + 1);
      upper = 0;
      for (int k = case_first_end; k < step_ends_accepted; k++)
        if (step_end_accept_edges[k] < sampled)
          upper++;
      if (int'(count) - base < lower || int'(count) - base > upper) begin
        fail($sformatf("STEP_COUNT %0d at edge %0d, expected %0d to %0d", count, sampled, base + lower, base + upper));
        continue;
      end
      step = int'(count) - base - 1;
      if (step < 0)
        continue;
      wanted = order6 ? case_step_energy6[step] : case_step_energy4[step];
      if ({high, low} !== wanted)
        fail($sformatf("step energy %h_%h for STEP_COUNT %0d, expected the sum of step %0d, %h", high, low, count, step,
                       wanted));

      // reads taken while the step after the one named is gathered
      for (int r = case_first_record; r < records_received; r++)
        if (record_edges[r] <= sampled && record_steps[r] == step + 1) begin
          reads[step]++;
          break;
        end
    end
    wait_drained();
    for (int s = 0; s + 1 < case_steps; s++)
      if (case_particle[step_first[s + 1]][113] !== 1'b1 && reads[s] == 0)
        fail($sformatf("step energy of step %0d never read while step %0d was gathered", s, s + 1));
    $display("%0d step register reads in case %s", total, case_name);
  endtask

  // result_full: force_out_ready low while particles keep arriving
  task automatic run_result_full();
    power_on_reset();
    read_lanes();
    load_case("stream");
    send_grid(0);
    wait_grid_sent();
    fill_result_queue(1'b0, 0);
    fill_result_queue(1'b1, 50);

    // A sparse ready keeps the result queue at the edge of full while particles of both orders are in the
    // pipeline at every phase. Each record is checked at the order it reports.
    order_free = 1'b1;
    force_ready_pct = 6;
    send_particles(0, 600);
    for (int k = 0; part_source.size() != 0; k++) begin
      axi_write(ADDR_CONTROL, {30'b0, 1'(k % 2), 1'b1});
      tick($urandom % 64);
    end
    force_ready_pct = 100;
    wait_drained();
    order_free = 1'b0;
    set_control(1'b1, 1'b0);
    check_counters("sparse force_out_ready at both orders");
    check_status(2, BEATS, 0, 1, 1, "after the result queue drained");
  endtask

  task automatic fill_result_queue(input bit order6, input int gap_pct);
    int accepted_before;
    int records_before;
    int held;
    int next_index;
    int waited;

    set_control(1'b1, order6);
    force_ready_pct = 0;
    part_gap_pct = gap_pct;
    accepted_before = particles_accepted;
    records_before = records_received;
    next_index = 0;
    waited = 0;
    while (part_ready_low_run < 600) begin
      tick();
      if (part_source.size() < 8) begin
        send_particles(next_index, 8);
        next_index += 8;
      end
      waited++;
      if (waited > 120000 || particles_accepted - accepted_before > 1200) begin
        fail("particle link never stopped with force_out_ready low");
        break;
      end
    end
    held = particles_accepted - accepted_before;
    $display("order %0d: particle link stopped after %0d records with force_out_ready low", order6 ? 6 : 4, held);
    if (held != PARTICLE_QUEUE_RECORDS + RESULT_QUEUE_RECORDS)
      fail($sformatf("order %0d: particle link stopped after %0d records with force_out_ready low, expected %0d",
                     order6 ? 6 : 4, held, PARTICLE_QUEUE_RECORDS + RESULT_QUEUE_RECORDS));
    if (records_received != records_before)
      fail("record taken while force_out_ready was low");
    check_status(2, BEATS, ANY, 0, 0, "result queue full");

    // each record taken makes room for exactly one more particle
    for (int k = 1; k <= 4; k++) begin
      force_ready_pulses = 1;
      tick(2 * 216 / lanes + 120);
      if (records_received != records_before + k)
        fail($sformatf("%0d records taken after %0d single-cycle ready pulses", records_received - records_before, k));
      if (particles_accepted - accepted_before != held + k)
        fail($sformatf("order %0d: %0d particles accepted after %0d records were taken from a full result queue, expected %0d",
                       order6 ? 6 : 4, particles_accepted - accepted_before - held, k, k));
    end

    part_gap_pct = 0;
    force_ready_pct = 100;
    wait_drained();
    check_counters($sformatf("result queue drained at order %0d", order6 ? 6 : 4));
  endtask

  // command_reset: COMMAND response timing, and commands written while the core reset is asserted
  task automatic run_command_reset();
    int control_delay;
    int action_edge;
    int ready_edges;

    power_on_reset();
    load_case("steps");

    // a COMMAND response comes one cfg_clk cycle after that of any other register
    set_control(1'b1, 1'b0);
    control_delay = response_delay;
    axi_write(ADDR_COMMAND, COMMAND_ENERGY_CLEAR);
    clear_expected();
    if (response_delay != control_delay + 2)
      fail($sformatf("COMMAND answered %0d cycles after its request, CONTROL after %0d, expected %0d", response_delay,
                     control_delay, control_delay + 2));
    axi_write(ADDR_CONTROL, 32'h1);
    if (response_delay != control_delay)
      fail($sformatf("CONTROL answered %0d cycles after its request, earlier %0d", response_delay, control_delay));

    // grid_retire on an idle loaded grid acts at the edge before its response
    send_grid(0);
    wait_grid_sent();
    tick(8);
    if (grid_in_ready !== 1'b0)
      fail("grid_in_ready high with a grid loaded");
    axi_write(ADDR_COMMAND, COMMAND_GRID_RETIRE);
    tick(8);
    action_edge = response_edge - 1;
    if (grid_ready_rise_edge <= action_edge || grid_ready_rise_edge > action_edge + 5)
      fail($sformatf("grid_in_ready rose at edge %0d after grid_retire acting at edge %0d, expected within four cycles after it",
                     grid_ready_rise_edge, action_edge));
    check_status(0, 0, 0, 1, 1, "after grid_retire");

    // grid_retire during a core reset, with a grid loaded and step 0 left open. The reset drops it, so the
    // grid stays loaded until the tile writes the command again.
    send_grid(0);
    send_particles(step_first[0], step_last[0] - step_first[0]);
    wait_drained();
    wait_grid_sent();
    check_status(2, BEATS, 0, 1, 1, "step 0 without its flagged particle");
    ready_edges = grid_ready_edges;
    command_in_core_reset(COMMAND_GRID_RETIRE, "grid_retire", 0);
    check_status(2, BEATS, 0, 1, 1, "grid_retire written during a core reset");
    if (grid_ready_edges != ready_edges)
      fail($sformatf("grid_in_ready high at %0d edges after grid_retire written during a core reset, expected the grid kept",
                     grid_ready_edges - ready_edges));
    issue_command(COMMAND_GRID_RETIRE);
    check_status(0, 0, 0, 1, 1, "grid_retire written again after the core reset");
    send_grid(1);
    send_particles(step_first[1], step_last[1] - step_first[1] + 1);
    wait_drained();
    wait_grid_sent();
    check_counters("step 1 after grid_retire written during a core reset");

    // grid_clear during a core reset abandons a partial load
    for (int b = 0; b < 300; b++)
      grid_source.push_back({$urandom, $urandom, $urandom, $urandom});
    wait_grid_sent();
    tick(4);
    check_status(1, 300, 0, 1, 1, "partial load");
    command_in_core_reset(COMMAND_GRID_CLEAR, "grid_clear", 1);
    check_status(0, 0, 0, 1, 1, "grid_clear written during a core reset");
    send_grid(2);
    send_particles(step_first[2], step_last[2] - step_first[2] + 1);
    wait_drained();
    wait_grid_sent();
    check_counters("step 2 after grid_clear written during a core reset");

    // energy_clear during a core reset is answered after it and clears nothing later
    send_grid(0);
    send_particles(step_first[0], 10);
    wait_drained();
    wait_grid_sent();
    command_in_core_reset(COMMAND_ENERGY_CLEAR, "energy_clear", 0);
    check_counters("energy_clear written during a core reset");
    send_particles(step_first[0] + 10, 10);
    wait_drained();
    tick(100);
    check_counters("gather after energy_clear written during a core reset");

    // A retire taken while a particle is gathered waits for its record, and a core reset before then drops
    // the command. The grid stays loaded, and the tile sends the lost particles and the command again.
    set_control(1'b1, 1'b1);
    send_particles(step_first[0], 30);
    wait_records(records_received + 3);
    start_write(ADDR_COMMAND, COMMAND_GRID_RETIRE);
    while (s_axil_bvalid !== 1'b1)
      tick();
    if (part_source.size() != 0)
      fail($sformatf("%0d particles not yet accepted as the core reset falls", part_source.size()));
    lost_particles.delete();
    rst_n = 1'b0;
    tick(4);
    rst_n = 1'b1;
    wait (request_done == request_ticket);
    wait_out_of_reset();
    tick(8);
    check_status(2, BEATS, 0, 1, 1, "grid_retire dropped by a core reset before its particle's record");
    if (lost_particles.size() == 0)
      fail("no particle outstanding at the core reset");
    resend_lost();
    wait_drained();
    check_counters("particles sent again after grid_retire was dropped");
    check_status(2, BEATS, 0, 1, 1, "particles sent again after grid_retire was dropped");
    issue_command(COMMAND_GRID_RETIRE);
    check_status(0, 0, 0, 1, 1, "grid_retire written again");
  endtask

  // The core reset is asserted, COMMAND is written, and the core reset released about 20 cfg_clk cycles later,
  // with rst_n first sampled high at a cfg_clk edge if phase is 0 and between two if it is 1. The core takes
  // the command in the first cycle out of reset. Its response may rise at the end of that cycle if it is a
  // cfg_clk edge, and no later than the next cfg_clk edge after it.
  task automatic command_in_core_reset(input logic [31:0] command, input string what, input int phase);
    int release_edge;
    int taken_edge;
    int latest;

    rst_n = 1'b0;
    tick(4);
    start_write(ADDR_COMMAND, command);
    tick(40);
    if (!request_pending())
      fail($sformatf("%s written during a core reset was answered before the release", what));
    while ((cycle + 1 - last_cfg_edge) % 2 != phase)
      tick();
    rst_n = 1'b1;
    wait (request_done == request_ticket);
    wait_out_of_reset();
    release_edge = core_release_edge + RELEASE_EDGES;
    taken_edge = release_edge + 1;
    latest = taken_edge + ((taken_edge + 1 - last_cfg_edge) % 2 == 0 ? 1 : 2);
    $display("%s written during a core reset: released at edge %0d, taken in the cycle up to edge %0d, answered at edge %0d",
             what, release_edge, taken_edge, response_edge);
    if (response_edge <= release_edge)
      fail($sformatf("%s written during a core reset answered at edge %0d, the reset released at edge %0d", what,
                     response_edge, release_edge));
    else if (response_edge < taken_edge || response_edge > latest)
      fail($sformatf("%s written during a core reset answered at edge %0d, expected %0d to %0d (reset released at edge %0d)",
                     what, response_edge, taken_edge, latest, release_edge));
    tick(8);
  endtask

  // retire_reset: a core reset around a grid_retire write, with records of the grid waiting
  task automatic run_retire_reset();
    int offsets [0:5];
    bit pulses [0:5];
    int grid;

    power_on_reset();
    read_lanes();
    load_case("steps");
    if (case_steps < 3)
      fail("case steps must hold three steps");
    offsets = '{1, 2, 3, 4, -10, 1};
    pulses = '{0, 0, 0, 0, 0, 1};
    grid = 0;
    send_grid(grid);
    wait_grid_sent();
    for (int order = 0; order < 2; order++) begin
      set_control(1'b1, order[0]);
      foreach (offsets[k]) begin
        retire_write_reset(order[0], offsets[k], pulses[k], grid);
        grid = (grid + 1) % 3;
      end
    end
  endtask

  // Grid G is loaded, and the records of particles A and B wait with force_out_ready low, A's offered.
  // COMMAND = 1 is taken at cfg_clk edge a and performed at a + 2, and without a reset it would act at a + 3.
  // The core reset asserts at edge a + offset, for one cycle if pulse is set and else until after a + 10.
  // The reset drops the command, so G stays loaded for A and B sent again, and the tile then writes the
  // command again and loads the next grid.
  task automatic retire_write_reset(input bit order6, input int offset, input bit pulse, input int grid);
    int next;
    int first;
    int written;
    int fall_edge;
    int rise_edge;
    int response;
    int release_edge;
    int taken_edge;
    int latest;
    int action_edge;
    int ready_edges;
    int waited;
    bit resent;
    string what;

    next = (grid + 1) % 3;
    what = $sformatf("order %0d, core reset at a %0s %0d", order6 ? 6 : 4, offset < 0 ? "-" : "+",
                     offset < 0 ? -offset : offset);
    if (pulse)
      what = {what, " for one cycle"};
    check_status(2, BEATS, 0, 1, 1, {what, ": grid loaded"});

    // A and B gathered, A's record held on force_out and B's behind it
    first = records_received;
    force_ready_pct = 0;
    send_particle(step_first[grid], 0);
    send_particle(step_first[grid] + 1, 0);
    wait_gather_idle();
    tick(40);
    check_status(2, BEATS, 0, 1, 0, {what, ": records of A and B waiting"});
    if (force_out_valid !== 1'b1 || scoreboard.size() != 2 || records_received != first)
      fail($sformatf("%s: force_out_valid %b with %0d records outstanding and %0d taken, expected A's record offered and B's waiting",
                     what, force_out_valid, scoreboard.size(), records_received - first));

    // the write and the reset, edge by edge
    lost_particles.delete();
    ready_edges = grid_ready_edges;
    cfg_tick();
    written = cycle + 16;
    fall_edge = written + offset - 2;
    rise_edge = pulse ? fall_edge : written + 10 + order6;
    response = -1;
    resent = 1'b0;
    waited = 0;
    while (response < 0 || cycle <= rise_edge + 4) begin
      if (cycle == fall_edge) begin
        rst_n = 1'b0;
        if (pulse) begin
          #(period_ns * 0.4);
          rst_n = 1'b1;
        end
      end else if (cycle == rise_edge) begin
        rst_n = 1'b1;
      end
      if (cycle == written - 2) begin
        s_axil_awvalid = 1'b1;
        s_axil_awaddr = ADDR_COMMAND;
        s_axil_wvalid = 1'b1;
        s_axil_wdata = COMMAND_GRID_RETIRE;
        s_axil_wstrb = 4'hF;
        s_axil_bready = 1'b1;
      end
      if (cycle == last_cfg_edge && cycle >= written) begin
        if (aw_fired) begin
          s_axil_awvalid = 1'b0;
          s_axil_awaddr = $urandom;
        end
        if (w_fired) begin
          s_axil_wvalid = 1'b0;
          s_axil_wdata = $urandom;
        end
        if (b_fired) begin
          s_axil_bready = 1'b0;
          response = b_rise_edge - 2;
          if (b_seen_resp !== 2'b00)
            fail($sformatf("%s: COMMAND answered bresp %b", what, b_seen_resp));
        end
      end

      // A and B are sent again through the reset, to be taken in the first cycle out of it
      if (!resent && cycle == written + offset) begin
        resent = 1'b1;
        if (core_assert_edge != cycle)
          fail($sformatf("%s: bench saw the core reset assert at edge %0d, expected %0d", what, core_assert_edge, cycle));
        if (lost_particles.size() != 2 || lost_particles[0].index != step_first[grid]
            || lost_particles[1].index != step_first[grid] + 1)
          fail($sformatf("%s: %0d particles lost in the core reset, expected A and B", what, lost_particles.size()));
        part_first_edge_after_release = -1;
        force_ready_pct = 100;
        resend_lost();
      end
      tick();
      waited++;
      if (waited > 200) begin
        fail($sformatf("%s: COMMAND written at edge %0d not answered", what, written));
        break;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;

    // the response waits for the release only if the reset asserted before the command acted
    release_edge = core_release_edge + RELEASE_EDGES;
    $display("%s: COMMAND taken at edge a = %0d, reset asserted at edge %0d and released at %0d, answered at a + %0d",
             what, written, core_assert_edge, release_edge, response - written);
    if (aw_edge != written || w_edge != written)
      fail($sformatf("%s: COMMAND address taken at edge %0d and data at %0d, expected %0d", what, aw_edge, w_edge, written));
    if (part_first_edge_after_release != release_edge + 1)
      fail($sformatf("%s: A sent again taken at edge %0d, expected %0d in the first cycle out of reset", what,
                     part_first_edge_after_release, release_edge + 1));
    if (offset >= 3) begin
      if (response != written + 4)
        fail($sformatf("%s: COMMAND answered at edge a + %0d, expected a + 4", what, response - written));
    end else begin
      taken_edge = release_edge + 1;
      latest = taken_edge + ((taken_edge - written) % 2 == 0 ? 2 : 1);
      if (response <= release_edge)
        fail($sformatf("%s: COMMAND answered at edge %0d, before the release at edge %0d", what, response, release_edge));
      else if (response < taken_edge || response > latest)
        fail($sformatf("%s: COMMAND answered at edge %0d, expected %0d to %0d (reset released at edge %0d)", what,
                       response, taken_edge, latest, release_edge));
    end

    // G stays loaded, and A and B are gathered against it
    check_status(2, BEATS, ANY, ANY, ANY, {what, ": grid after the core reset"});
    wait_gather_idle();
    waited = 0;
    while (records_received < first + 2 && waited < 200) begin
      tick();
      waited++;
    end
    if (records_received != first + 2)
      fail($sformatf("%s: %0d records of A and B sent again, expected 2", what, records_received - first));
    check_status(2, BEATS, 0, 1, 1, {what, ": grid after A and B sent again"});
    check_counters({what, ": A and B sent again"});

    // written again, as grid_in_ready has not been high since the first write
    if (grid_ready_edges != ready_edges) begin
      fail($sformatf("%s: grid_in_ready high at %0d edges since COMMAND was written, expected the grid kept", what,
                     grid_ready_edges - ready_edges));
    end else begin
      axi_write(ADDR_COMMAND, COMMAND_GRID_RETIRE);
      action_edge = response_edge - 1;
      tick(8);
      if (grid_ready_rise_edge <= action_edge || grid_ready_rise_edge > action_edge + 5)
        fail($sformatf("%s: grid_in_ready rose at edge %0d after grid_retire written again acting at edge %0d, expected within four cycles after it",
                       what, grid_ready_rise_edge, action_edge));
    end
    check_status(0, 0, 0, 1, 1, {what, ": after grid_retire written again"});

    // the next grid and particles of its own step
    send_grid(next);
    for (int k = 2; k < 10; k++)
      send_particle(step_first[next] + k, 0);
    wait_grid_sent();
    wait_drained();
    check_status(2, BEATS, 0, 1, 1, {what, ": next grid loaded"});
    check_counters({what, ": next grid"});
  endtask

  // flagged_reset, flagged_held: a core reset before the flagged record of a step is taken
  task automatic run_flagged_reset(input bit held);
    power_on_reset();
    read_lanes();
    load_case("steps");
    flagged_record_lost(1'b0, held);
    flagged_record_lost(1'b1, held);
  endtask

  // Steps 0 and 1 are cut to three particles each, the third flagged, and grid 1 waits behind grid 0.
  // Once two records are taken, rst_n falls 8 cycles before the flagged record is due, or while it is
  // held with force_out_ready low.
  task automatic flagged_record_lost(input bit order6, input bit held);
    int first;
    int base;
    int flagged;
    int due;
    int waited;
    int fall_edge;
    int assert_edge;
    string what;

    if (held)
      what = $sformatf("flagged record held at order %0d", order6 ? 6 : 4);
    else
      what = $sformatf("flagged record due at order %0d", order6 ? 6 : 4);
    set_control(1'b1, order6);
    send_grid(0);
    wait_grid_sent();
    tick(4);
    check_status(2, BEATS, 0, 1, 1, {what, ": grid 0 loaded"});

    first = records_received;
    base = grid_beats_accepted;
    flagged = step_first[0] + 2;
    for (int k = 0; k < 3; k++)
      send_particle(step_first[0] + k, k == 2);
    for (int k = 0; k < 3; k++)
      send_particle(step_first[1] + k, k == 2);
    send_grid(1);
    wait_records(first + 2);
    due = record_offers[first + 1] + (order6 ? 216 : 64) / lanes;

    if (held) begin
      force_ready_pct = 0;
      waited = 0;
      while (force_out_valid !== 1'b1) begin
        tick();
        waited++;
        if (waited > 400) begin
          fail($sformatf("%s: record of particle %0d never offered", what, flagged));
          break;
        end
      end
      due = cycle + 1;
      tick(10);
    end else begin
      while (cycle < due - 8)
        tick();
    end
    if (part_source.size() != 0)
      fail($sformatf("%s: %0d particles not yet accepted as the core reset falls", what, part_source.size()));

    // core reset alone
    lost_particles.delete();
    fall_edge = cycle;
    rst_n = 1'b0;
    tick(2);
    assert_edge = core_assert_edge;
    if (records_received != first + 2)
      fail($sformatf("%s: record of particle %0d taken at edge %0d, before the core reset asserted at edge %0d", what,
                     flagged, record_edges[first + 2], assert_edge));
    force_ready_pct = 100;
    tick(3);
    rst_n = 1'b1;
    wait_out_of_reset();
    tick(4);
    if (grid_beats_accepted != base)
      fail($sformatf("%s: %0d beats of grid 1 taken before the flagged record of step 0", what, grid_beats_accepted - base));
    check_status(2, BEATS, 0, 1, 1, {what, ": grid 0 kept through the core reset"});

    // the flagged particle and step 1 sent again, and the load of grid 1 goes on
    if (lost_particles.size() != 4 || lost_particles[0].index != flagged)
      fail($sformatf("%s: %0d particles lost in the core reset, expected particle %0d and the three of step 1", what,
                     lost_particles.size(), flagged));
    resend_lost();
    wait_drained();
    wait_grid_sent();
    if (records_received == first + 6 && record_flags[first + 2] && record_steps[first + 2] == 0) begin
      check_next_load(record_edges[first + 2], grid_beat_edges[base], 2, {what, ": grid 1 behind the flagged record"});
      $display("%s: flagged record %0s at edge %0d, rst_n fell after edge %0d and the reset asserted at edge %0d; sent again, the record was taken at edge %0d and grid 1 began at edge %0d",
               what, held ? "offered" : "due", due, fall_edge, assert_edge, record_edges[first + 2], grid_beat_edges[base]);
    end else begin
      fail($sformatf("%s: %0d records after the core reset, expected 4", what, records_received - first - 2));
    end
    check_status(0, 0, 0, 1, 1, {what, ": after step 1"});
    check_counters(what);
  endtask

  // saturation: force_saturated from each axis, held through later records, cleared by energy_clear, its edges
  task automatic expect_saturation(input bit wanted, input string what);
    logic [31:0] status;
    axi_read(ADDR_STATUS, status);
    if (status[5] !== wanted)
      fail($sformatf("%s: force_saturated %b, expected %b (STATUS %h, read at edge %0d)", what, status[5], wanted, status,
                     read_edge));
  endtask

  function automatic bit never_saturates(input int i);
    return case_particle[i][113] !== 1'b1 && case_expect4[i][114] === 1'b0 && case_expect6[i][114] === 1'b0;
  endfunction

  // A saturated force is one of the two limits, so a saturated record with a single force at a limit saturated
  // in that axis alone.
  function automatic int single_axis_particle(input int axis, input bit order6);
    logic [127:0] record;
    logic [31:0] force_value;
    int limits;
    int limit_axis;
    for (int i = 0; i < case_particles; i++) begin
      record = order6 ? case_expect6[i] : case_expect4[i];
      if (case_particle[i][113] === 1'b1 || record[114] !== 1'b1)
        continue;
      limits = 0;
      limit_axis = -1;
      for (int a = 0; a < 3; a++) begin
        force_value = record[32 * a +: 32];
        if (force_value == 32'h7fff_ffff || force_value == 32'h8000_0000) begin
          limits++;
          limit_axis = a;
        end
      end
      if (limits == 1 && limit_axis == axis)
        return i;
    end
    return -1;
  endfunction

  function automatic int first_saturating(input bit order6);
    for (int i = 0; i < case_particles; i++)
      if (case_particle[i][113] !== 1'b1 && (order6 ? case_expect6[i][114] : case_expect4[i][114]) === 1'b1)
        return i;
    return -1;
  endfunction

  task automatic send_unsaturated(input int count);
    int sent;
    sent = 0;
    for (int i = 0; i < case_particles && sent < count; i++)
      if (never_saturates(i)) begin
        send_particle(i, 0);
        sent++;
      end
    if (sent < count)
      fail($sformatf("case %s has only %0d particles that saturate at neither order", case_name, sent));
  endtask

  task automatic retire_loaded_grid();
    logic [31:0] status;
    axi_read(ADDR_STATUS, status);
    if (status[1:0] == 2'd2)
      issue_command(COMMAND_GRID_RETIRE);
  endtask

  task automatic run_saturation();
    logic [31:0] status;
    string axis_names [0:2];
    int index;
    int reads;

    axis_names = '{"x", "y", "z"};
    power_on_reset();
    read_lanes();
    expect_saturation(1'b0, "before any saturated record");

    // steps 1 to 3 of the random case saturate no force at order 6
    load_case("random");
    for (int i = step_first[1]; i < case_particles; i++)
      if (case_expect6[i][114] !== 1'b0)
        fail($sformatf("case random: particle %0d of step %0d saturates at order 6", i, case_step[i]));
    set_control(1'b1, 1'b1);
    for (int g = 1; g < case_grids; g++)
      send_grid(g);
    send_particles(step_first[1], case_particles - step_first[1]);
    reads = 0;
    while (part_source.size() != 0 || part_in_valid || scoreboard.size() != 0) begin
      axi_read(ADDR_STATUS, status);
      reads++;
      if (status[5] !== 1'b0) begin
        fail($sformatf("force_saturated %b at edge %0d in a stream with no saturated record, %0d records in", status[5],
                       read_edge, records_received));
        break;
      end
    end
    wait_drained();
    wait_grid_sent();
    $display("%0d STATUS reads during %0d records without saturation", reads, records_received);
    check_counters("random case steps 1 to 3 at order 6");
    expect_saturation(1'b0, "after a stream with no saturated record");
    retire_loaded_grid();

    // each axis alone sets the flag, later records keep it, energy_clear clears it
    load_case("stream");
    send_grid(0);
    wait_grid_sent();
    for (int order = 0; order < 2; order++) begin
      set_control(1'b1, order[0]);
      for (int axis = 0; axis < 3; axis++) begin
        index = single_axis_particle(axis, order[0]);
        if (index < 0) begin
          fail($sformatf("case stream has no record that saturates in %s alone at order %0d", axis_names[axis],
                         order ? 6 : 4));
          continue;
        end
        send_unsaturated(4);
        wait_drained();
        expect_saturation(1'b0, $sformatf("records without saturation before %s only at order %0d",
                                          axis_names[axis], order ? 6 : 4));
        send_particle(index, 0);
        wait_drained();
        expect_saturation(1'b1, $sformatf("after a record saturated in %s only (particle %0d, order %0d)",
                                          axis_names[axis], index, order ? 6 : 4));
        axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
        expect_saturation(1'b1, "after a write of ones to STATUS");
        send_unsaturated(12);
        while (part_source.size() != 0 || part_in_valid || scoreboard.size() != 0) begin
          axi_read(ADDR_STATUS, status);
          if (status[5] !== 1'b1) begin
            fail($sformatf("held across later records without saturation after %s only: force_saturated %b at edge %0d",
                           axis_names[axis], status[5], read_edge));
            break;
          end
        end
        wait_drained();
        expect_saturation(1'b1, $sformatf("held after 12 later records without saturation after %s only",
                                          axis_names[axis]));
        issue_command(COMMAND_ENERGY_CLEAR);
        clear_expected();
        expect_saturation(1'b0, $sformatf("after energy_clear, set by %s only", axis_names[axis]));
        axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
        expect_saturation(1'b0, "after a write of ones to STATUS with the flag clear");
        check_counters("after energy_clear");
      end
    end

    set_control(1'b1, 1'b0);
    calibrate_entry_delay();
    issue_command(COMMAND_ENERGY_CLEAR);
    clear_expected();
    saturation_set_edge(1'b0);
    saturation_clear_edge();
    saturation_clear_read(1'b0);
    saturation_clear_read(1'b1);
  endtask

  // energy_clear performed at cfg_clk edge W acts at the clk edge after it, so a read accepted at W returns the
  // flag set and one accepted at the next cfg_clk edge returns 0. The slave takes the address and data at one
  // edge and performs the write at the next, where its response would rise for any other register. The write
  // and the read are driven here directly.
  task automatic saturation_clear_read(input bit later);
    int taken_at;
    int read_at;
    bit write_done;
    bit read_done;
    int waited;
    logic [31:0] data;

    send_particle(first_saturating(1'b0), 0);
    wait_drained();
    expect_saturation(1'b1, "before energy_clear with a read beside it");
    cfg_tick();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = ADDR_COMMAND;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = COMMAND_ENERGY_CLEAR;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b1;
    s_axil_araddr = ADDR_STATUS;
    s_axil_rready = 1'b1;
    taken_at = -1;
    read_at = -1;
    write_done = 1'b0;
    read_done = 1'b0;
    waited = 0;
    while (!(write_done && read_done)) begin
      cfg_tick();
      if (aw_fired) begin
        s_axil_awvalid = 1'b0;
        taken_at = cycle;
      end
      if (w_fired)
        s_axil_wvalid = 1'b0;
      if (taken_at >= 0 && cycle == taken_at + (later ? 2 : 0))
        s_axil_arvalid = 1'b1;
      if (ar_fired) begin
        s_axil_arvalid = 1'b0;
        read_at = cycle;
      end
      if (b_fired) begin
        s_axil_bready = 1'b0;
        write_done = 1'b1;
        note_energy_clear(b_rise_edge - 2, b_rise_edge - 2 - taken_at);
      end
      if (r_fired) begin
        s_axil_rready = 1'b0;
        read_done = 1'b1;
        data = r_seen_data;
      end
      waited++;
      if (waited > 32) begin
        fail("energy_clear with a read beside it not answered");
        break;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;

    // the write is performed two edges before its response
    if (read_done && write_done) begin
      if (read_at != b_rise_edge - 4 + (later ? 2 : 0))
        fail($sformatf("STATUS read accepted at edge %0d, energy_clear performed at edge %0d", read_at, b_rise_edge - 4));
      else if (data[5] !== !later)
        fail($sformatf("STATUS read accepted %0d cycles after the edge that performed energy_clear: force_saturated %b, expected %b",
                       read_at - (b_rise_edge - 4), data[5], !later));
    end
    tick(8);
    clear_expected();
    expect_saturation(1'b0, "after energy_clear with a read beside it");
    check_counters("after energy_clear with a read beside it");
  endtask

  // saturation_edge: the read at the set edge itself, which simulation answers with 1 (see the testbench notes)
  task automatic run_saturation_edge();
    power_on_reset();
    read_lanes();
    load_case("stream");
    set_control(1'b1, 1'b0);
    send_grid(0);
    wait_grid_sent();
    calibrate_entry_delay();
    saturation_set_edge(1'b1);
  endtask

  // Reads before the set edge return 0 and reads after it 1. The particle is sent at every clk phase and offset
  // of the read cadence, and the entry edge is the offer edge less the measured delay. A read at the set edge
  // itself must return 0, and is judged only when exact is set.
  task automatic saturation_set_edge(input bit exact);
    int index;
    int first;
    int entry;
    int hits;
    int read_edges [$];
    logic read_values [$];
    logic [31:0] status;

    index = first_saturating(1'b0);
    hits = 0;
    for (int trial = 0; trial < 16; trial++) begin
      wait_drained();
      issue_command(COMMAND_ENERGY_CLEAR);
      clear_expected();
      tick(1 + trial % 2);
      first = records_received;
      send_particle(index, 0);
      tick(trial / 2);
      read_edges.delete();
      read_values.delete();
      while (records_received == first || read_values.size() < 2 || read_edges[$] <= record_offers[first] + 4) begin
        axi_read(ADDR_STATUS, status);
        read_edges.push_back(read_edge);
        read_values.push_back(status[5]);
        if (read_values.size() > 64)
          break;
      end
      wait_drained();
      entry = record_offers[first] - entry_delay;
      foreach (read_edges[k]) begin
        if (read_edges[k] == entry && k + 1 < read_edges.size())
          hits++;
        if (read_edges[k] == entry && !exact)
          continue;
        if (read_values[k] !== (read_edges[k] > entry))
          fail($sformatf("STATUS read %0d cycles after the edge at which a saturated record entered: force_saturated %b, expected %b",
                         read_edges[k] - entry, read_values[k], read_edges[k] > entry));
      end
    end
    $display("%0d reads accepted at the edge at which force_saturated set", hits);
    if (hits == 0)
      fail("no STATUS read was accepted at the edge at which force_saturated set");
  endtask

  // energy_clear swept across the entry edge of a saturated record. The clear wins at that edge, so the flag
  // must agree with PARTICLE_COUNT whichever edge the clear acts at.
  task automatic saturation_clear_edge();
    int index;
    int first;
    int entry;
    int latency;
    int action;
    int accept;
    int offset;
    int wait_cycles;
    bit reached [0:4];
    logic [31:0] count;
    logic [31:0] status;

    index = first_saturating(1'b0);
    first = records_received;
    send_particle(index, 0);
    wait_drained();
    latency = record_offers[first] - entry_delay - last_accept_edge;
    reached = '{default: 1'b0};
    for (int trial = 0; trial < 20; trial++) begin
      wait_drained();
      tick(1 + trial % 2);
      first = records_received;
      accept = particles_accepted;
      send_particle(index, 0);
      while (particles_accepted == accept)
        tick();
      accept = scoreboard[$].accept_edge;

      // the write is taken at the second cfg_clk edge after the call and acts one edge later, so about 4 or 5
      // edges after the call
      wait_cycles = accept + latency - cycle - 4 + trial / 2 - 5;
      if (wait_cycles > 0)
        tick(wait_cycles);
      axi_write(ADDR_COMMAND, COMMAND_ENERGY_CLEAR);
      action = response_edge - 1;
      wait_drained();
      entry = record_offers[first] - entry_delay;
      offset = entry - action;
      if (offset >= -2 && offset <= 2)
        reached[offset + 2] = 1'b1;
      $display("energy_clear at edge %0d, saturated record entering at edge %0d", action, entry);
      clear_expected();
      if (offset > 0) begin
        energy_expected = record_energies[first];
        count_expected = 1;
      end
      axi_read(ADDR_PARTICLE_COUNT, count);
      axi_read(ADDR_STATUS, status);
      if (count !== count_expected)
        fail($sformatf("energy_clear acting %0d cycles before the entry of a saturated record: PARTICLE_COUNT %0d, expected %0d",
                       offset, count, count_expected));
      if (status[5] !== (count != 0))
        fail($sformatf("energy_clear acting %0d cycles before the entry of a saturated record: force_saturated %b with PARTICLE_COUNT %0d",
                       offset, status[5], count));
      check_counters($sformatf("energy_clear acting %0d cycles before the entry of a saturated record", offset));
    end
    for (int k = 0; k < 5; k++)
      if (!reached[k])
        fail($sformatf("no saturated record entered the result queue %0d cycles from the energy_clear edge", k - 2));
  endtask

  // saturation_resets: the flag through each reset in a stream, and a read in the first cycle out of each
  task automatic saturate_in_stream(input string what);
    int first;
    first = records_received;
    send_particles(0, 200);
    wait_records(first + 30);
    expect_saturation(1'b1, what);
  endtask

  task automatic run_saturation_resets();
    logic [31:0] data;
    int index;
    int first;
    int accept;
    int assert_edge;
    int entry;

    power_on_reset();
    read_lanes();
    load_case("stream");
    set_control(1'b1, 1'b0);
    send_grid(0);
    wait_grid_sent();
    calibrate_entry_delay();

    // core reset alone, released so that the read offered next is taken in the first cycle out of it
    saturate_in_stream("stream before a core reset");
    cfg_tick();
    rst_n = 1'b0;
    tick(5);
    while (last_cfg_edge != cycle)
      tick();
    rst_n = 1'b1;
    axi_read(ADDR_STATUS, data);
    if (read_edge != core_release_edge + RELEASE_EDGES + 1)
      fail($sformatf("STATUS read at edge %0d, not in the first cycle out of the core reset (edge %0d)", read_edge,
                     core_release_edge + RELEASE_EDGES + 1));
    if (data[5] !== 1'b0)
      fail($sformatf("force_saturated %b in the first cycle out of a core reset, expected 0 (STATUS %h)", data[5], data));
    wait_drained();
    check_counters("stream after a core reset");

    // configuration reset alone keeps the flag
    saturate_in_stream("stream before a configuration reset");
    cfg_tick();
    cfg_rst_n = 1'b0;
    repeat (6)
      cfg_tick();
    cfg_rst_n = 1'b1;
    read_in_first_cfg_cycle(ADDR_STATUS, data);
    if (data[5] !== 1'b1)
      fail($sformatf("force_saturated %b in the first cycle out of a configuration reset, expected it kept at 1 (STATUS %h)",
                     data[5], data));
    wait_out_of_reset();
    expect_saturation(1'b1, "after a configuration reset");
    set_control(1'b1, 1'b0);
    wait_drained();

    // a saturated record that enters during a configuration reset sets the flag
    issue_command(COMMAND_ENERGY_CLEAR);
    clear_expected();
    expect_saturation(1'b0, "after energy_clear, before a configuration reset");
    index = first_saturating(1'b0);
    first = records_received;
    accept = particles_accepted;
    send_particle(index, 0);
    while (particles_accepted == accept)
      tick();
    tick(4);
    cfg_tick();
    cfg_rst_n = 1'b0;
    cfg_tick();
    assert_edge = cycle;
    repeat (40)
      cfg_tick();
    if (records_received == first)
      fail("saturated particle did not finish through the configuration reset");
    entry = record_offers[first] - entry_delay;
    if (records_received == first || entry <= assert_edge || entry >= cycle)
      fail($sformatf("saturated record entered at edge %0d, outside the configuration reset from edge %0d to %0d",
                     entry, assert_edge, cycle));
    cfg_rst_n = 1'b1;
    read_in_first_cfg_cycle(ADDR_STATUS, data);
    if (data[5] !== 1'b1)
      fail($sformatf("force_saturated %b in the first cycle out of a configuration reset during which a saturated record entered, expected 1 (STATUS %h)",
                     data[5], data));
    wait_out_of_reset();
    set_control(1'b1, 1'b0);
    wait_drained();
    check_counters("after a saturated record during a configuration reset");

    // both resets together clear it
    force_ready_pct = 50;
    saturate_in_stream("stream before both resets");
    cfg_tick();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tick(2);
    part_source.delete();
    tick(8);
    cfg_tick();
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    read_in_first_cfg_cycle(ADDR_STATUS, data);
    if (data[5] !== 1'b0)
      fail($sformatf("force_saturated %b in the first cycle out of both resets, expected 0 (STATUS %h)", data[5], data));
    wait_out_of_reset();
    force_ready_pct = 100;
    expect_saturation(1'b0, "after both resets");
    set_control(1'b1, 1'b0);
    send_grid(0);
    send_particles(0, 12);
    wait_drained();
    wait_grid_sent();
    check_counters("gather after both resets");
  endtask

  // Both resets asserted between two parts, with the bench put back to its power-up state. The next part
  // holds them for its own 16 cycles and releases them.
  task automatic restart();
    wait (request_done == request_ticket);
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
    cfg_tick();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;

    // transfers still complete at the next two edges
    tick(2);
    part_source.delete();
    grid_source.delete();

    // sources and sink
    part_gap_pct = 0;
    grid_gap_pct = 0;
    grid_limit = 32'h7fffffff;
    force_ready_pct = 100;
    force_ready_pulses = 0;
    drivers_seeded = 1'b0;
    master_seeded = 1'b0;

    // scoreboard
    scoreboard.delete();
    lost_particles.delete();
    clear_expected();
    step_ends_accepted = 0;
    step_end_accept_edges.delete();
    markers_retired = 0;
    records_received = 0;
    particles_accepted = 0;
    grid_beats_accepted = 0;
    head_offered = 1'b0;
    head_offer_edge = 0;
    last_accept_edge = 0;
    last_offer_edge = 0;
    record_edges.delete();
    record_offers.delete();
    record_steps.delete();
    record_flags.delete();
    record_source_busy.delete();
    record_energies.delete();
    grid_beat_edges.delete();
    saturation_candidates.delete();
    saturation_clears.delete();

    // order
    expected_order6 = 1'b0;
    order_switch_allowed = 1'b0;
    order_free = 1'b0;
    order_changes = 0;
    order_switched = 1'b0;
    order_switch_record = -1;

    // reset and link marks
    part_first_edge_after_release = -1;
    grid_first_edge_after_release = -1;
    first_cycle_core_accesses = 0;
    first_cycle_cfg_accesses = 0;
    part_ready_low_run = 0;
    grid_ready_seen = 1'b0;
    grid_ready_rise_edge = -1;
    grid_ready_edges = 0;
    response_edge = 0;
    response_delay = 0;
    read_edge = 0;

    // case and measurements
    case_name = "";
    case_particles = 0;
    case_grids = 0;
    case_steps = 0;
    lanes = 0;
    entry_delay = 0;
    case_base_count = 0;
    case_first_record = 0;
    case_first_end = 0;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles))
      watchdog_cycles = 300000;
    if (!$value$plusargs("latency_check=%d", latency_check))
      latency_check = 1;
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 20;
    void'($urandom(seed));
    $display("run %s, seed %0d", test_name, seed);

    known_test = test_name inside {"workload", "backpressure", "steps", "core_reset", "cfg_reset", "both_reset",
                                   "order_change", "edges", "extreme", "registers", "mixed", "empty_steps",
                                   "reset_edges", "step_energy", "result_full", "command_reset", "saturation",
                                   "saturation_resets", "saturation_edge", "flagged_reset", "flagged_held",
                                   "retire_reset"};
    if (!known_test) begin
      fail({"unknown test ", test_name});
      finish_run();
    end

    // Runs that hold more than one part. Each part also runs alone under its own name.
    case (test_name)
      "backpressure": run_parts = '{"backpressure", "result_full"};
      "steps": run_parts = '{"steps", "empty_steps", "step_energy"};
      "core_reset": run_parts = '{"core_reset", "reset_edges", "command_reset", "retire_reset", "flagged_reset",
                                  "flagged_held"};
      "extreme": run_parts = '{"extreme", "saturation"};
      "both_reset": run_parts = '{"both_reset", "saturation_resets"};
      default: run_parts = '{test_name};
    endcase
    started = 1'b1;
  end

  // parts in turn, with both resets between them
  initial begin
    wait (started);
    foreach (run_parts[k]) begin
      part_errors = 0;
      if (k > 0)
        restart();
      part_over = 1'b0;
      part_stopped = 1'b0;
      part_start_cycle = cycle;
      current_part = run_parts[k];
      part_serial++;
      wait (part_over || part_stopped);
      if (!part_over)
        part_process.kill();
      end_part();
    end
    finish_run();
  end

  // a wait on the string itself doubled the run time in Verilator
  task automatic take_turn(input string name);
    while (current_part != name)
      @(part_serial);
    part_process = process::self();
  endtask

  // one process a part keeps each compiled coroutine small
  initial begin
    take_turn("workload");
    run_workload();
    part_over = 1'b1;
  end

  initial begin
    take_turn("backpressure");
    run_backpressure();
    part_over = 1'b1;
  end

  initial begin
    take_turn("steps");
    run_steps();
    part_over = 1'b1;
  end

  initial begin
    take_turn("core_reset");
    run_core_reset();
    part_over = 1'b1;
  end

  initial begin
    take_turn("cfg_reset");
    run_cfg_reset();
    part_over = 1'b1;
  end

  initial begin
    take_turn("both_reset");
    run_both_reset();
    part_over = 1'b1;
  end

  initial begin
    take_turn("order_change");
    run_order_change();
    part_over = 1'b1;
  end

  initial begin
    take_turn("edges");
    power_on_reset();
    run_case_both_orders("edges");
    part_over = 1'b1;
  end

  initial begin
    take_turn("extreme");
    power_on_reset();
    run_case_both_orders("extreme");
    run_case_both_orders("random");
    part_over = 1'b1;
  end

  initial begin
    take_turn("registers");
    run_registers();
    part_over = 1'b1;
  end

  initial begin
    take_turn("mixed");
    run_mixed();
    part_over = 1'b1;
  end

  initial begin
    take_turn("empty_steps");
    run_empty_steps();
    part_over = 1'b1;
  end

  initial begin
    take_turn("reset_edges");
    run_reset_edges();
    part_over = 1'b1;
  end

  initial begin
    take_turn("step_energy");
    run_step_energy();
    part_over = 1'b1;
  end

  initial begin
    take_turn("result_full");
    run_result_full();
    part_over = 1'b1;
  end

  initial begin
    take_turn("command_reset");
    run_command_reset();
    part_over = 1'b1;
  end

  initial begin
    take_turn("retire_reset");
    run_retire_reset();
    part_over = 1'b1;
  end

  initial begin
    take_turn("flagged_reset");
    run_flagged_reset(1'b0);
    part_over = 1'b1;
  end

  initial begin
    take_turn("flagged_held");
    run_flagged_reset(1'b1);
    part_over = 1'b1;
  end

  initial begin
    take_turn("saturation");
    run_saturation();
    part_over = 1'b1;
  end

  initial begin
    take_turn("saturation_resets");
    run_saturation_resets();
    part_over = 1'b1;
  end

  initial begin
    take_turn("saturation_edge");
    run_saturation_edge();
    part_over = 1'b1;
  end

endmodule

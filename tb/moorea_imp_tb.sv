`timescale 1ns / 1ps

module moorea_imp_tb;

  import moorea_link_pkg::*;
  import moorea_ref_model_pkg::*;
  import moorea_pair_monitor_pkg::*;

  localparam int NUM_LANES = 12;

  // latencies from the ports manual
  localparam int READ_TO_PINS_CYCLES = 2;
  localparam int DONE_AFTER_TRANSFER_CYCLES = 2;
  localparam int START_TO_FALL_CYCLES = 4;
  localparam int RESET_RELEASE_EDGES = 2;
  localparam int MIN_RESET_CYCLES = 4;
  localparam real SCAN_PERIOD_NS = 10.0;

  // the plan's pair_rate target, also held by sweeps of one-atom cells
  localparam real PAIR_RATE_TARGET = 0.99;

  // cycles from the edge that samples a packet's last lane word at the pins to the bank
  // write of its last atom, lanes in phase with core_clk and the port idle, as the ports
  // manual states it
  localparam int FRONT_LATENCY_CYCLES = 26;

  // a port that keeps pace holds at most its 16 fifo slots and one granted record when its
  // link falls silent, and its region writes at least one of them per cycle, so the last
  // atom is written within the front latency and 6 x 17 cycles; the completion limit of 5
  // cycles, the read to the pins and the rise of region_done follow
  localparam int IMPORT_TAIL_CYCLES = FRONT_LATENCY_CYCLES + 6 * (16 + 1) + 5 + READ_TO_PINS_CYCLES +
                                      DONE_AFTER_TRANSFER_CYCLES;

  // a full-load step that misses its bound is watched this much longer
  localparam int LATE_LOOK_CYCLES = 2000;

  // from the fall of region_done to its rise in a step in which no cell expects atoms, as
  // the ports manual states it
  localparam int EMPTY_STEP_CYCLES = 3;

  // the crossbar's port rotation repeats every 6 cycles from the release of the core
  // reset, and at K = 3 so does its start bank
  localparam int ROTATION_CYCLES = 6;

  // after a lane reset alone the port must carry the payload that follows the third marker
  // the lane samples out of reset, wherever the release falls in the frame
  localparam int LANE_RECOVERY_MARKERS = 3;

  // after a lane loses lock by overflow both lanes of the port relock one after the
  // other, and the port was seen aligned again only within six markers
  localparam int LOCK_RECOVERY_MARKERS = 6;

  localparam logic [31:0] ORIGIN_X = 32'h1000_0000;
  localparam logic [31:0] ORIGIN_Y = 32'h2000_0000;
  localparam logic [31:0] ORIGIN_Z = 32'h3000_0000;
  localparam int POISON_INDEX = 16'h8000;
  localparam int FILLER_INDEX = 16'hC000;

  // pins

  logic                 core_clk = 0;
  logic                 core_rst_n = 1;
  logic                 step_start = 0;
  logic                 pair_tower_ready = 0;
  logic                 pair_plate_ready = 0;
  wire                  region_done;
  wire  [127:0]         pair_tower_data;
  wire                  pair_tower_valid;
  wire  [127:0]         pair_plate_data;
  wire                  pair_plate_valid;
  wire  [NUM_LANES-1:0] rx_clk;
  logic [NUM_LANES-1:0] rx_rst_n = '1;
  logic [NUM_LANES-1:0] rx_valid = '0;
  logic [31:0]          rx_data [NUM_LANES];
  logic                 scan_clk = 0;
  logic                 scan_mode = 0;
  logic                 scan_enable = 0;
  logic [23:0]          scan_in = '0;
  wire  [23:0]          scan_out;

  moorea_imp dut (
    .rx_clk_0 (rx_clk[0]), .rx_rst_n_0 (rx_rst_n[0]), .rx_valid_0 (rx_valid[0]), .rx_data_0 (rx_data[0]),
    .rx_clk_1 (rx_clk[1]), .rx_rst_n_1 (rx_rst_n[1]), .rx_valid_1 (rx_valid[1]), .rx_data_1 (rx_data[1]),
    .rx_clk_2 (rx_clk[2]), .rx_rst_n_2 (rx_rst_n[2]), .rx_valid_2 (rx_valid[2]), .rx_data_2 (rx_data[2]),
    .rx_clk_3 (rx_clk[3]), .rx_rst_n_3 (rx_rst_n[3]), .rx_valid_3 (rx_valid[3]), .rx_data_3 (rx_data[3]),
    .rx_clk_4 (rx_clk[4]), .rx_rst_n_4 (rx_rst_n[4]), .rx_valid_4 (rx_valid[4]), .rx_data_4 (rx_data[4]),
    .rx_clk_5 (rx_clk[5]), .rx_rst_n_5 (rx_rst_n[5]), .rx_valid_5 (rx_valid[5]), .rx_data_5 (rx_data[5]),
    .rx_clk_6 (rx_clk[6]), .rx_rst_n_6 (rx_rst_n[6]), .rx_valid_6 (rx_valid[6]), .rx_data_6 (rx_data[6]),
    .rx_clk_7 (rx_clk[7]), .rx_rst_n_7 (rx_rst_n[7]), .rx_valid_7 (rx_valid[7]), .rx_data_7 (rx_data[7]),
    .rx_clk_8 (rx_clk[8]), .rx_rst_n_8 (rx_rst_n[8]), .rx_valid_8 (rx_valid[8]), .rx_data_8 (rx_data[8]),
    .rx_clk_9 (rx_clk[9]), .rx_rst_n_9 (rx_rst_n[9]), .rx_valid_9 (rx_valid[9]), .rx_data_9 (rx_data[9]),
    .rx_clk_10 (rx_clk[10]), .rx_rst_n_10 (rx_rst_n[10]), .rx_valid_10 (rx_valid[10]), .rx_data_10 (rx_data[10]),
    .rx_clk_11 (rx_clk[11]), .rx_rst_n_11 (rx_rst_n[11]), .rx_valid_11 (rx_valid[11]), .rx_data_11 (rx_data[11]),
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .step_start (step_start),
    .region_done (region_done),
    .pair_tower_data (pair_tower_data),
    .pair_tower_valid (pair_tower_valid),
    .pair_tower_ready (pair_tower_ready),
    .pair_plate_data (pair_plate_data),
    .pair_plate_valid (pair_plate_valid),
    .pair_plate_ready (pair_plate_ready),
    .scan_clk (scan_clk),
    .scan_mode (scan_mode),
    .scan_enable (scan_enable),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // bench state

  real             period_ns = 0.888;
  string           test_name = "workload";
  int              seed = 1;
  string           case_name = "";
  int              ppm = 0;
  bench_random     random = new(1);
  moorea_ref_model model = new();
  pair_monitor     monitor = new(model);
  link_sender      sender [6];

  longint          cycle = 0;
  longint          watchdog_cycles = 200000;
  int              errors = 0;

  // clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) core_clk = 1;
      #(period_ns / 2.0) core_clk = 0;
    end
  end

  // the bench steps on scan_clk while the design runs on it
  bit  scan_active = 0;
  bit  scan_run = 0;
  wire bench_clk = scan_active ? scan_clk : core_clk;

  initial forever begin
    wait (scan_run);
    #(SCAN_PERIOD_NS / 2.0) scan_clk = 1;
    #(SCAN_PERIOD_NS / 2.0) scan_clk = 0;
  end

  always @(posedge bench_clk) begin
    cycle = cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: no end after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // lane clocks follow core_clk through a gate, or run free at their own period
  logic [NUM_LANES-1:0] lane_run = '0;
  logic [NUM_LANES-1:0] lane_gate = '0;
  logic [NUM_LANES-1:0] lane_hold = '0;
  logic [NUM_LANES-1:0] free_clk = '0;
  bit                   free_mode = 0;
  int                   lane_mute [NUM_LANES];
  longint               lane_half_fs [NUM_LANES];
  longint               lane_phase_ps [NUM_LANES];
  longint               port_restart_at [6];
  int                   port_skew [6];

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    assign rx_clk[lane] = free_mode ? free_clk[lane] : (core_clk & lane_gate[lane]);

    initial begin
      longint elapsed_fs;
      longint elapsed_ps;
      longint step_ps;
      elapsed_fs = 0;
      elapsed_ps = 0;
      wait (free_mode && lane_run[lane]);
      if (lane_phase_ps[lane] > 0) #(real'(lane_phase_ps[lane]) / 1000.0);
      forever begin
        wait (free_mode && lane_run[lane]);
        free_clk[lane] = 1;
        elapsed_fs += lane_half_fs[lane];
        step_ps = elapsed_fs / 1000 - elapsed_ps;
        elapsed_ps += step_ps;
        #(real'(step_ps) / 1000.0);
        free_clk[lane] = 0;
        if (lane_run[lane]) drive_lane(lane);
        elapsed_fs += lane_half_fs[lane];
        step_ps = elapsed_fs / 1000 - elapsed_ps;
        elapsed_ps += step_ps;
        #(real'(step_ps) / 1000.0);
      end
    end
  end

  function automatic void drive_lane(int lane);
    if (lane_mute[lane] > 0) begin
      lane_mute[lane]--;
      rx_valid[lane] = 1;
      rx_data[lane] = random.word();
    end else if (lane_hold[lane]) begin
      rx_valid[lane] = 0;
      rx_data[lane] = random.word();
    end else begin
      rx_data[lane] = sender[lane / 2].pull(lane % 2, cycle);
      rx_valid[lane] = 1;
    end
  endfunction

  // in scan mode a lane word is offered only around the rising edge of scan_clk and rx_valid
  // is 0 around the falling edge, so a lane that captured on the falling edge never locks
  initial forever begin
    @(posedge scan_clk);
    #(SCAN_PERIOD_NS / 4.0);
    if (scan_active)
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        rx_valid[lane] = 0;
        rx_data[lane] = random.word();
      end
    @(negedge scan_clk);
    #(SCAN_PERIOD_NS / 4.0);
    if (scan_active)
      for (int lane = 0; lane < NUM_LANES; lane++)
        if (lane_run[lane]) drive_lane(lane);
  end

  // outputs move only after a rising edge of scan_clk
  initial forever begin
    logic [258:0] held;
    @(posedge scan_clk);
    #(SCAN_PERIOD_NS / 2.0 - 0.5);
    held = {region_done, pair_tower_valid, pair_plate_valid, pair_tower_data, pair_plate_data};
    #(SCAN_PERIOD_NS / 2.0);
    if (scan_active && {region_done, pair_tower_valid, pair_plate_valid, pair_tower_data, pair_plate_data} !== held)
      fail("an output changed at a falling edge of scan_clk");
  end

  // core side, sampled half a cycle after each rising edge

  int      ready_percent_tower = 100;
  int      ready_percent_plate = 100;
  int      reset_low_cycles = 0;
  int      reset_high_cycles = 0;
  bit      core_live = 0;
  logic    done_seen = 1;
  bit      activation_allowed = 0;
  longint  fall_due = -1;
  longint  done_due = -1;
  longint  activation_cycle = 0;
  longint  done_cycle = 0;
  longint  core_release_cycle = 0;
  longint  valid_watch_from = -1;
  longint  first_valid_cycle = -1;

  always @(negedge bench_clk) begin
    core_side();
    if (!free_mode) begin
      for (int port = 0; port < 6; port++) begin
        if (port_restart_at[port] >= 0 && cycle >= port_restart_at[port]) begin
          sender[port].restart(port_skew[port]);
          port_restart_at[port] = -1;
        end
      end
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        lane_gate[lane] = lane_run[lane];
        if (lane_run[lane] && !scan_active) drive_lane(lane);
      end
    end
    if (errors + model.errors + monitor.errors() != 0) finish_run();
  end

  function automatic void core_side();
    bit tower_ready;
    bit plate_ready;

    tower_ready = ready_percent_tower >= 100 ? 1'b1 : random.chance(ready_percent_tower);
    plate_ready = ready_percent_plate >= 100 ? 1'b1 : random.chance(ready_percent_plate);
    pair_tower_ready = tower_ready;
    pair_plate_ready = plate_ready;

    // reset tracking
    if (core_rst_n !== 1'b1) begin
      reset_low_cycles++;
      reset_high_cycles = 0;
      core_live = 0;
      if (reset_low_cycles >= 2 && (pair_tower_valid !== 1'b0 || pair_plate_valid !== 1'b0))
        fail("pair valid is not 0 during core reset");
      return;
    end
    reset_high_cycles++;
    if (reset_high_cycles == 1 && reset_low_cycles >= MIN_RESET_CYCLES && region_done !== 1'b1)
      fail("region_done is not 1 at the end of a core reset");
    if (reset_high_cycles == 1) reset_low_cycles = 0;
    if (!core_live) begin
      if (reset_high_cycles <= RESET_RELEASE_EDGES) return;
      core_live = 1;
      done_seen = 1;
      monitor.tower.clear();
      monitor.plate.clear();
    end

    // pair streams
    monitor.sample(cycle + 1, pair_tower_valid, tower_ready, pair_tower_data,
                   pair_plate_valid, plate_ready, pair_plate_data);
    // cells without atoms are still being picked shortly after activation
    if (model.step_running && model.pairs_expected != 0 && model.all_pairs_seen() && done_due < 0 &&
        cycle > activation_cycle + 200)
      done_due = cycle + DONE_AFTER_TRANSFER_CYCLES;
    if (valid_watch_from >= 0 && first_valid_cycle < 0 && cycle >= valid_watch_from &&
        pair_tower_valid === 1'b1)
      first_valid_cycle = cycle;

    // step barrier
    if (region_done !== 1'b0 && region_done !== 1'b1) begin
      fail("region_done is unknown");
      return;
    end
    if (done_seen && region_done == 1'b0) begin
      if (!activation_allowed) fail("step activated although a condition of activation is missing");
      if (fall_due >= 0 && cycle != fall_due)
        fail($sformatf("region_done fell in cycle %0d, expected %0d", cycle, fall_due));
      model.activate();
      for (int port = 0; port < 6; port++) sender[port].parity ^= 1'b1;
      activation_cycle = cycle;
      activation_allowed = 0;
      fall_due = -1;
      done_due = -1;
    end else if (fall_due >= 0 && cycle >= fall_due && region_done == 1'b1) begin
      fail($sformatf("region_done still 1 in cycle %0d after step_start", cycle));
      fall_due = -1;
    end
    if (!done_seen && region_done == 1'b1) begin
      if (!model.step_running) begin
        fail("region_done rose outside a step");
      end else begin
        if (!monitor.empty()) fail("region_done rose while one stream was a transfer ahead of the other");
        model.check_step_end();
      end
      if (done_due >= 0 && cycle != done_due)
        fail($sformatf("region_done rose in cycle %0d, expected %0d", cycle, done_due));
      if (model.atoms_expected == 0) begin
        if (cycle - activation_cycle != EMPTY_STEP_CYCLES)
          fail($sformatf("region_done rose %0d cycles after its fall in a step without atoms, expected %0d",
                         cycle - activation_cycle, EMPTY_STEP_CYCLES));
      end
      done_cycle = cycle;
      done_due = -1;
    end else if (done_due >= 0 && cycle >= done_due && region_done == 1'b0) begin
      fail($sformatf("region_done still 0 in cycle %0d after the last transfer", cycle));
      done_due = -1;
    end
    if (region_done == 1'b1 && (pair_tower_valid === 1'b1 || pair_plate_valid === 1'b1))
      fail("pair valid while region_done is 1");
    done_seen = region_done;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic bit case_selected(string name);
    return case_name == "" || case_name == name;
  endfunction

  // cases that run only when named, so that a run without +case keeps its length
  function automatic bit case_named(string name);
    return case_name == name;
  endfunction

  function automatic void finish_run();
    $display("BENCH FAIL %s: %0d bench, %0d model and %0d stream errors",
             test_name, errors, model.errors, monitor.errors());
    $finish;
  endfunction

  // waiting

  task automatic wait_cycles(longint count);
    repeat (count) @(negedge bench_clk);
  endtask

  task automatic wait_activation(longint timeout, string what);
    int count_before;
    longint limit;
    count_before = model.steps_activated;
    activation_allowed = 1;
    limit = cycle + timeout;
    while (model.steps_activated == count_before) begin
      if (cycle > limit) begin
        fail($sformatf("no activation after %0d cycles: %s", timeout, what));
        return;
      end
      @(negedge bench_clk);
    end
  endtask

  task automatic expect_no_activation(longint duration);
    activation_allowed = 0;
    wait_cycles(duration);
    if (region_done !== 1'b1) fail("step activated although a condition of activation is missing");
  endtask

  task automatic wait_step_done(longint timeout, string what);
    longint limit;
    limit = cycle + timeout;
    while (model.step_running) begin
      if (cycle > limit) begin
        fail($sformatf("step not done after %0d cycles (%0d of %0d pairs): %s; cells in no pair:%s",
                       timeout, model.pairs_checked, model.pairs_expected, what, model.cells_not_seen()));
        return;
      end
      @(negedge bench_clk);
    end
  endtask

  task automatic wait_senders(logic [5:0] ports, int extra_words);
    bit busy;
    do begin
      @(negedge bench_clk);
      busy = 0;
      for (int port = 0; port < 6; port++)
        if (ports[port] && sender[port].busy()) busy = 1;
    end while (busy);
    wait_cycles(extra_words + 20);
  endtask

  task automatic wait_link_up(logic [5:0] ports);
    bit down;
    do begin
      @(negedge bench_clk);
      down = 0;
      for (int port = 0; port < 6; port++)
        if (ports[port] && !sender[port].link_up()) down = 1;
    end while (down);
  endtask

  task automatic wait_frames(int port, int count);
    int target;
    target = sender[port].frames_started + count;
    while (sender[port].frames_started < target) @(negedge bench_clk);
  endtask

  // resets and links

  task automatic pulse_step_start(bit exact, int phase = -1);
    @(negedge bench_clk);
    while (phase >= 0 && (cycle - core_release_cycle) % ROTATION_CYCLES != phase) @(negedge bench_clk);
    step_start = 1;
    if (exact) fall_due = cycle + START_TO_FALL_CYCLES;
    @(negedge bench_clk);
    step_start = 0;
  endtask

  // hold resets low, then release them at a falling edge; lanes that run restart their
  // frames so that the word sampled at the edge that ends the reset is the first one
  task automatic apply_reset(bit core, logic [NUM_LANES-1:0] lanes, int length);
    logic [5:0] ports;
    @(negedge bench_clk);
    if (core) core_rst_n = 0;
    rx_rst_n &= ~lanes;
    ports = '0;
    for (int lane = 0; lane < NUM_LANES; lane++)
      if (lanes[lane] || core) ports[lane / 2] = 1;
    for (int lane = 0; lane < NUM_LANES; lane++)
      if (ports[lane / 2]) lane_mute[lane] = 1000000;
    if (core) begin
      model.reset_registers();
      for (int port = 0; port < 6; port++) begin
        sender[port].parity = 0;
        sender[port].config_since_commit = 0;
        sender[port].forget_packets();
      end
      monitor.tower_queue.delete();
      monitor.plate_queue.delete();
      activation_allowed = 0;
      fall_due = -1;
      done_due = -1;
    end
    wait_cycles(length);
    if (core) begin
      core_rst_n = 1;
      core_release_cycle = cycle;
    end
    rx_rst_n |= lanes;
    for (int port = 0; port < 6; port++)
      if (ports[port]) begin
        lane_mute[2 * port] = 0;
        lane_mute[2 * port + 1] = 0;
        sender[port].frames_started = 0;
        port_restart_at[port] = cycle + RESET_RELEASE_EDGES - 1;
      end
  endtask

  task automatic start_links(logic [5:0] ports);
    logic [5:0] stopped;

    // a lane whose clock stood still through its reset leaves the reset only on the second
    // edge of that clock, so a stopped lane first runs muted for those edges
    stopped = '0;
    for (int port = 0; port < 6; port++)
      if (ports[port] && !lane_run[2 * port]) begin
        stopped[port] = 1;
        lane_mute[2 * port] = 1000000;
        lane_mute[2 * port + 1] = 1000000;
        lane_run[2 * port] = 1;
        lane_run[2 * port + 1] = 1;
      end
    if (stopped != '0) begin
      wait_cycles(RESET_RELEASE_EDGES + 1);
      for (int port = 0; port < 6; port++)
        if (stopped[port]) begin
          lane_mute[2 * port] = 0;
          lane_mute[2 * port + 1] = 0;
        end
    end

    for (int port = 0; port < 6; port++)
      if (ports[port]) begin
        sender[port].restart(port_skew[port]);
        port_restart_at[port] = -1;
        lane_run[2 * port] = 1;
        lane_run[2 * port + 1] = 1;
      end
    wait_link_up(ports);
  endtask

  // lanes that were stopped stay locked and go on with their frames
  task automatic resume_links(logic [5:0] ports);
    for (int port = 0; port < 6; port++)
      if (ports[port]) begin
        lane_run[2 * port] = 1;
        lane_run[2 * port + 1] = 1;
      end
    wait_cycles(4);
  endtask

  task automatic stop_links();
    lane_run = '0;
    @(negedge bench_clk);
  endtask

  // one idle edge at the same word on every lane moves the slots to the other cycle parity
  task automatic hold_one_edge();
    @(posedge bench_clk);
    #(period_ns / 4.0);
    lane_hold = '1;
    @(posedge bench_clk);
    #(period_ns / 4.0);
    lane_hold = '0;
  endtask

  // configuration

  int         tower_cells;
  int         plate_nx;
  int         plate_ny;
  int         cell_shift;
  int         box_levels;
  int         box_columns;
  int         box_rows;
  int         cell_count [64];
  logic [5:0] port_mask;
  int         next_index;
  int         next_poison;
  int         next_probe;

  function automatic void set_grid(int towers, int columns, int rows);
    tower_cells = towers;
    plate_nx = columns;
    plate_ny = rows;
    cell_shift = 16;
    box_levels = towers;
    box_columns = columns;
    box_rows = rows;
    port_mask = 6'h3F;
    for (int cell_id = 0; cell_id < 64; cell_id++) cell_count[cell_id] = 0;
  endfunction

  function automatic logic [31:0] edge_length();
    return 32'd1 << cell_shift;
  endfunction

  // the tower column stands on half of plate cell (3, 1) and crosses the plate slab at
  // tower cell 5, so both boxes overlap and tower priority is exercised
  function automatic void register_values(ref logic [7:0] address [$], ref logic [31:0] value [$]);
    logic [31:0] unit;
    unit = edge_length();
    address.delete();
    value.delete();
    address.push_back(8'h00); value.push_back(ORIGIN_X + 3 * unit);
    address.push_back(8'h01); value.push_back(ORIGIN_X + 3 * unit + unit / 2 - 1);
    address.push_back(8'h02); value.push_back(ORIGIN_Y + unit);
    address.push_back(8'h03); value.push_back(ORIGIN_Y + 2 * unit - 1);
    address.push_back(8'h04); value.push_back(ORIGIN_Z);
    address.push_back(8'h05); value.push_back(ORIGIN_Z + box_levels * unit - 1);
    address.push_back(8'h08); value.push_back(ORIGIN_X);
    address.push_back(8'h09); value.push_back(ORIGIN_X + box_columns * unit - 1);
    address.push_back(8'h0A); value.push_back(ORIGIN_Y);
    address.push_back(8'h0B); value.push_back(ORIGIN_Y + box_rows * unit - 1);
    address.push_back(8'h0C); value.push_back(ORIGIN_Z + 5 * unit);
    address.push_back(8'h0D); value.push_back(ORIGIN_Z + 6 * unit - 1);
    address.push_back(ADDR_ORIGIN_X); value.push_back(ORIGIN_X);
    address.push_back(ADDR_ORIGIN_Y); value.push_back(ORIGIN_Y);
    address.push_back(ADDR_ORIGIN_Z); value.push_back(ORIGIN_Z);
    address.push_back(ADDR_CELL_SHIFT); value.push_back(cell_shift);
    address.push_back(ADDR_TOWER_CELLS); value.push_back(tower_cells);
    address.push_back(ADDR_PLATE_NX); value.push_back(plate_nx);
    address.push_back(ADDR_PLATE_NY); value.push_back(plate_ny);
    address.push_back(ADDR_PORT_MASK); value.push_back(port_mask);
    for (int cell_id = 0; cell_id < 64; cell_id++) begin
      address.push_back(ADDR_EXPECTED + cell_id);
      value.push_back(cell_count[cell_id]);
    end
  endfunction

  // config packets for every register that differs from the model's shadow copy;
  // a packet numbered in bad_packet goes out with a data bit flipped and is not applied
  function automatic int send_config(int port, int bad_packet, ref packet_t bad_copy);
    logic [7:0] address [$];
    logic [31:0] value [$];
    slot_t slots [$];
    int probes [$];
    int packets;
    packet_t packet;
    register_values(address, value);
    packets = 0;
    for (int index = 0; index < address.size(); index++) begin
      if (model.shadow[address[index]] !== (value[index] & model.register_mask(address[index])))
        slots.push_back(config_slot(address[index], value[index]));
      if (slots.size() == PACKET_SLOTS || (index == address.size() - 1 && slots.size() != 0)) begin
        packet = sender[port].make_packet(slots, probes);
        if (packets == bad_packet) begin
          bad_copy = packet;
          packet.error_mask[1][7] = 1'b1;
        end else begin
          foreach (slots[slot]) model.write_register(slots[slot][39:32], slots[slot][31:0]);
        end
        sender[port].send_packet(packet);
        packets++;
        slots.delete();
      end
    end
    return packets;
  endfunction

  function automatic void apply_config_packet(packet_t packet);
    for (int slot = 0; slot < PACKET_SLOTS; slot++)
      if (packet.slot[slot][127:126] == KIND_CONFIG)
        model.write_register(packet.slot[slot][39:32], packet.slot[slot][31:0]);
  endfunction

  function automatic void resend_register(int port, logic [7:0] address);
    slot_t slots [$];
    int probes [$];
    slots.push_back(config_slot(address, model.shadow[address]));
    sender[port].send_packet(sender[port].make_packet(slots, probes));
  endfunction

  // a register value under which no atom of the step keeps its cell
  function automatic logic [31:0] spoiled_value(logic [7:0] address, logic [31:0] value);
    case (address)
      8'h00, 8'h02, 8'h04, 8'h08, 8'h0A, 8'h0C: return 32'hFFFF_FFFF;
      8'h01, 8'h03, 8'h05, 8'h09, 8'h0B, 8'h0D: return 32'h0;
      ADDR_CELL_SHIFT: return value + 8;
      ADDR_TOWER_CELLS, ADDR_PLATE_NX, ADDR_PLATE_NY: return 1;
      default: return value ^ 32'h8000_0000;
    endcase
  endfunction

  // config slots per port, in packets of up to eight
  function automatic void send_register_lists(port_lists lists);
    slot_t group [$];
    int probes [$];
    slot_t item;
    for (int port = 0; port < 6; port++) begin
      group.delete();
      for (int index = 0; index < lists.slots[port].items.size(); index++) begin
        item = lists.slots[port].items[index];
        model.write_register(item[39:32], item[31:0]);
        group.push_back(item);
        if (group.size() == PACKET_SLOTS || index == lists.slots[port].items.size() - 1) begin
          sender[port].send_packet(sender[port].make_packet(group, probes));
          group.delete();
        end
      end
    end
  endfunction

  function automatic void send_commits(logic [5:0] ports);
    for (int port = 0; port < 6; port++)
      if (ports[port]) sender[port].send_commit(0);
  endfunction

  // with no port in the mask a step_start alone starts a step, so it waits for the
  // configuration packets to be applied
  task automatic wait_config_landed(int port);
    while (sender[port].busy()) @(negedge bench_clk);
    wait_cycles(100);
  endtask

  // configure, commit, start and wait for the barrier; a pulse at a phase of the rotation
  // waits until the configuration and the commits have landed, so that the pulse and not
  // the last commit sets the cycle of the fall
  task automatic open_step(int config_port, logic [5:0] commit_ports, string what, int phase = -1);
    packet_t unused;
    bit empty_mask;
    empty_mask = model.port_mask() == 0;
    void'(send_config(config_port, -1, unused));
    send_commits(commit_ports);
    if (empty_mask) wait_config_landed(config_port);
    if (phase >= 0) wait_senders(commit_ports | (6'b1 << config_port), 100);
    pulse_step_start(phase >= 0, phase);
    wait_activation(4000, what);
    next_index = 0;
  endtask

  // atoms

  function automatic slot_t place_atom(int cell_id, int index);
    logic [31:0] unit;
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    int column;
    int row;
    slot_t slot;
    unit = edge_length();
    if (cell_id < tower_cells) begin
      x = ORIGIN_X + 3 * unit + random.below(unit / 2);
      y = ORIGIN_Y + unit + random.below(unit);
      z = ORIGIN_Z + cell_id * unit + random.below(unit);
    end else begin
      column = (cell_id - tower_cells) % plate_nx;
      row = (cell_id - tower_cells) / plate_nx;
      x = ORIGIN_X + column * unit + random.below(unit);
      y = ORIGIN_Y + row * unit + random.below(unit);
      z = ORIGIN_Z + 5 * unit + random.below(unit);
      if (column == 3 && row == 1) x = ORIGIN_X + 3 * unit + unit / 2 + random.below(unit / 2);
    end
    slot = atom_slot(x, y, z, 16'(index), 9'(random.below(512)));
    if (model.classify(slot) != cell_id) fail($sformatf("bench placed an atom outside cell %0d", cell_id));
    return slot;
  endfunction

  function automatic slot_t new_atom(int cell_id);
    slot_t slot;
    slot = place_atom(cell_id, next_index);
    next_index = (next_index + 1) % POISON_INDEX;
    return slot;
  endfunction

  function automatic slot_t outside_atom();
    slot_t slot;
    slot = atom_slot(ORIGIN_X - 32'd1000 - random.below(1000), ORIGIN_Y + random.below(1000),
                     ORIGIN_Z + random.below(1000), 16'(FILLER_INDEX + random.below(16'h3FFF)), 9'd7);
    if (model.classify(slot) >= 0) fail("bench filler atom falls inside a box");
    return slot;
  endfunction

  // an atom that must never be stored, at cell coordinates inside a box and outside its grid;
  // a tower atom keeps to the tower's half of its column
  function automatic slot_t stray_atom(int column, int row, int level, int width_divider);
    logic [31:0] unit;
    slot_t slot;
    unit = edge_length();
    slot = atom_slot(ORIGIN_X + column * unit + random.below(unit / width_divider), ORIGIN_Y + row * unit + random.below(unit),
                     ORIGIN_Z + level * unit + random.below(unit), 16'(POISON_INDEX + next_poison), 9'(random.below(512)));
    next_poison = (next_poison + 1) % 16'h4000;
    if (model.classify(slot) >= 0) fail("bench stray atom falls inside the grid");
    return slot;
  endfunction

  function automatic void shuffle(ref slot_t atoms [$]);
    slot_t swap;
    int other;
    for (int index = atoms.size() - 1; index > 0; index--) begin
      other = random.below(index + 1);
      swap = atoms[index];
      atoms[index] = atoms[other];
      atoms[other] = swap;
    end
  endfunction

  // registers the atoms with the model and seals them in one packet
  function automatic packet_t atom_packet(int port, slot_t atoms [$], int last_probe);
    int probes [$];
    foreach (atoms[index]) begin
      void'(model.expect_atom(port, atoms[index]));
      probes.push_back(index == atoms.size() - 1 ? last_probe : 0);
    end
    return sender[port].make_packet(atoms, probes);
  endfunction

  function automatic packet_t cell_packet(int port, int cell_id, int count, int last_probe);
    slot_t atoms [$];
    repeat (count) atoms.push_back(new_atom(cell_id));
    return atom_packet(port, atoms, last_probe);
  endfunction

  // every atom of a small cell in one packet padded with idle slots, probe on the last slot
  function automatic packet_t short_packet(int port, int cell_id, int probe);
    slot_t atoms [$];
    int probes [$];
    repeat (cell_count[cell_id]) atoms.push_back(new_atom(cell_id));
    foreach (atoms[index]) void'(model.expect_atom(port, atoms[index]));
    repeat (PACKET_SLOTS - 1) probes.push_back(0);
    probes.push_back(probe);
    return sender[port].make_packet(atoms, probes);
  endfunction

  // atoms of a real cell that must never be stored
  function automatic packet_t poison_packet(int port, int cell_id);
    slot_t atoms [$];
    int probes [$];
    repeat (PACKET_SLOTS) begin
      atoms.push_back(place_atom(cell_id, POISON_INDEX + next_poison));
      next_poison = (next_poison + 1) % 16'h4000;
    end
    return sender[port].make_packet(atoms, probes);
  endfunction

  function automatic packet_t filler_packet(int port);
    slot_t atoms [$];
    int probes [$];
    repeat (PACKET_SLOTS) atoms.push_back(outside_atom());
    return sender[port].make_packet(atoms, probes);
  endfunction

  // full packets of atoms on one port; the first and last atom slots carry probes
  function automatic void send_atoms(int port, slot_t atoms [$], int first_probe, int last_probe);
    slot_t group [$];
    int probes [$];
    for (int index = 0; index < atoms.size(); index++) begin
      void'(model.expect_atom(port, atoms[index]));
      group.push_back(atoms[index]);
      probes.push_back(index == 0 ? first_probe : (index == atoms.size() - 1 ? last_probe : 0));
      if (group.size() == PACKET_SLOTS || index == atoms.size() - 1) begin
        sender[port].send_packet(sender[port].make_packet(group, probes));
        group.delete();
        probes.delete();
      end
    end
  endfunction

  // packets of atoms, each followed by a packet of filler records
  function automatic void send_mixed(int port, slot_t atoms [$]);
    slot_t group [$];
    int probes [$];
    for (int index = 0; index < atoms.size(); index++) begin
      void'(model.expect_atom(port, atoms[index]));
      group.push_back(atoms[index]);
      if (group.size() == PACKET_SLOTS || index == atoms.size() - 1) begin
        sender[port].send_packet(sender[port].make_packet(group, probes));
        sender[port].send_packet(filler_packet(port));
        group.delete();
      end
    end
  endfunction

  function automatic int take_probe();
    next_probe++;
    return next_probe;
  endfunction

  function automatic longint pin_latency(int probe);
    longint last;
    last = -1;
    for (int port = 0; port < 6; port++)
      if (sender[port].probe_last.exists(probe)) last = sender[port].probe_last[probe];
    if (last < 0 || first_valid_cycle < 0) return -1;
    return first_valid_cycle - (last + 1);
  endfunction

  // a cell whose last packet arrives with the scheduler idle; returns the cycles from the
  // rx edge that samples the packet's last word to pair valid at the pins
  task automatic timed_cell(int port, int cell_id, output longint latency);
    int probe;
    probe = take_probe();
    first_valid_cycle = -1;
    valid_watch_from = cycle;
    sender[port].send_packet(cell_packet(port, cell_id, PACKET_SLOTS, probe));
    while (first_valid_cycle < 0 && cycle < valid_watch_from + 3000) @(negedge bench_clk);
    latency = pin_latency(probe);
    if (latency < 0) fail($sformatf("no pair for cell %0d after its last packet", cell_id));
    valid_watch_from = -1;
  endtask

  // test: workload

  task automatic test_workload();
    slot_t all [$];
    port_lists lists = new();
    real record_rate;
    real rate;
    real pair_rate;
    longint span;
    longint last_word;
    longint latency;
    longint worst;
    longint started;
    int plate_cells;

    plate_cells = 32;
    watchdog_cycles = 1300000;
    apply_reset(1, '1, 16);
    start_links(6'h3F);

    void'($value$plusargs("plate_cells=%d", plate_cells));
    set_grid(32, 8, 4);
    for (int cell_id = 0; cell_id < 32 + plate_cells; cell_id++) cell_count[cell_id] = 32;
    open_step(0, 6'h3F, "full step");

    for (int cell_id = 0; cell_id < 32 + plate_cells; cell_id++)
      for (int atom = 0; atom < 32; atom++) all.push_back(new_atom(cell_id));
    shuffle(all);
    foreach (all[index]) lists.slots[index % 6].add(all[index]);
    for (int port = 0; port < 6; port++) send_atoms(port, lists.slots[port].items, 1000 + port, 2000 + port);
    wait_senders(6'h3F, 64);
    stop_links();

    record_rate = 1.0;
    last_word = 0;
    for (int port = 0; port < 6; port++) begin
      span = sender[port].probe_last[2000 + port] - sender[port].probe_first[1000 + port] + 1;
      rate = real'(lists.slots[port].items.size()) / real'(span);
      if (rate < record_rate) record_rate = rate;
      if (sender[port].probe_last[2000 + port] > last_word) last_word = sender[port].probe_last[2000 + port];
    end
    monitor.restart_window(last_word + 200);
    started = cycle;
    wait_step_done(model.pairs_expected + 20000, "full sweep");
    pair_rate = monitor.window_rate();
    $display("full step: %0d pairs in %0d cycles after the import", monitor.window_pairs,
             monitor.window_last - monitor.window_first + 1);

    // completion with the scheduler idle: towers 0 and 1 and plate 32, one at a time
    resume_links(6'h3F);
    for (int cell_id = 0; cell_id < 64; cell_id++) cell_count[cell_id] = 0;
    cell_count[0] = 8;
    cell_count[1] = 8;
    cell_count[32] = 8;
    open_step(1, 6'h3F, "completion step");
    sender[0].send_packet(cell_packet(0, 0, 8, 0));
    wait_cycles(400);
    timed_cell(1, 32, latency);
    worst = latency;
    wait_cycles(400);
    timed_cell(2, 1, latency);
    if (latency > worst) worst = latency;
    wait_step_done(4000, "completion step");
    stop_links();

    $display("completion: %0d cycles from the last lane word to pair valid", worst);
    $display("FIGURE record_rate %0.4f", record_rate);
    $display("FIGURE pair_rate %0.4f", pair_rate);
    $display("FIGURE completion_cycles %0d", worst - FRONT_LATENCY_CYCLES - READ_TO_PINS_CYCLES);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // test: lane buffers at a frequency offset

  task automatic test_ppm();
    slot_t all [$];
    port_lists lists = new();
    int plate;
    int first_frames;
    int skew;
    longint half_fs;

    skew = 16;
    watchdog_cycles = 60000;
    half_fs = longint'(period_ns * 1.0e6 * (1.0 - real'(ppm) * 1.0e-6) / 2.0);
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_half_fs[lane] = half_fs;
      lane_phase_ps[lane] = random.below(int'(period_ns * 1000.0));
    end
    void'($value$plusargs("skew=%d", skew));
    for (int port = 0; port < 6; port++) port_skew[port] = port % 2 == 0 ? skew : -skew;
    free_mode = 1;
    apply_reset(1, '1, 16);
    start_links(6'h3F);
    first_frames = sender[0].frames_started;

    // the links run at full load with filler records between the atoms, so that each
    // region takes about half the rate of a port
    set_grid(32, 8, 4);
    for (int step = 0; sender[0].frames_started - first_frames < 4; step++) begin
      for (int cell_id = 0; cell_id < 64; cell_id++) cell_count[cell_id] = cell_id < 32 ? 31 : 0;
      plate = 32 + (step * 5) % 32;
      cell_count[plate] = 1;
      open_step(step % 6, 6'h3F, $sformatf("ppm step %0d", step));
      all.delete();
      for (int cell_id = 0; cell_id < 64; cell_id++)
        for (int atom = 0; atom < cell_count[cell_id]; atom++) all.push_back(new_atom(cell_id));
      shuffle(all);
      for (int port = 0; port < 6; port++) lists.slots[port].clear();
      foreach (all[index]) lists.slots[index % 6].add(all[index]);
      for (int port = 0; port < 6; port++) send_mixed(port, lists.slots[port].items);
      wait_step_done(20000, $sformatf("ppm step %0d", step));
    end
    if (sender[0].frames_started - first_frames < 4)
      fail($sformatf("only %0d frames passed", sender[0].frames_started - first_frames));
    $display("ppm %0d: %0d frames per lane, %0d steps", ppm, sender[0].frames_started - first_frames,
             model.steps_activated);
    stop_links();
  endtask

  // test: resets

  // one lane of every port is reset alone for the minimum length, a few cycles after the
  // last word of a victim packet was sampled at the pins, with the delay different for every
  // port, so that the reset edge sweeps the cycles in which the packet passes its crc and its
  // commit travels to the record fifo; the victim is sent again after the port realigns and
  // its cell must hold it exactly once, whichever copy was kept
  task automatic lane_reset_round(int round, int first_delay, bit short_victim, port_lists lists,
                                  port_lists victims);
    packet_t victim [6];
    int probe [6];
    longint reset_at [6];
    bit done [6];
    int recover_frame [6];
    int lane;
    int remaining;

    // keep every reset and its release well clear of a marker
    while (sender[0].position < 200 || sender[0].position > 1200) @(negedge bench_clk);
    for (int port = 0; port < 6; port++) begin
      probe[port] = take_probe();
      sender[port].send_packet(filler_packet(port));
      if (short_victim) victim[port] = short_packet(port, victims.cells[port].take(), probe[port]);
      else victim[port] = cell_packet(port, victims.cells[port].take(), 8, probe[port]);
      repeat (port) sender[port].send_packet(filler_packet(port));
      sender[port].send_packet(victim[port]);
      repeat (4) sender[port].send_packet(filler_packet(port));
      reset_at[port] = -1;
      done[port] = 0;
    end

    remaining = 6;
    while (remaining != 0) begin
      @(negedge bench_clk);
      for (int port = 0; port < 6; port++) begin
        lane = 2 * port + round % 2;
        if (done[port]) continue;
        if (reset_at[port] < 0 && sender[port].probe_first.exists(probe[port]))
          reset_at[port] = sender[port].probe_first[probe[port]] + 1 +
                           (port_skew[port] < 0 ? -port_skew[port] : port_skew[port]) + first_delay + port;
        if (reset_at[port] >= 0 && cycle == reset_at[port]) rx_rst_n[lane] = 0;
        if (reset_at[port] >= 0 && cycle == reset_at[port] + MIN_RESET_CYCLES) begin
          rx_rst_n[lane] = 1;
          sender[port].forget_packets();
          sender[port].send_packet(poison_packet(port, lists.cells[port].items[0]));
          sender[port].send_packet(filler_packet(port));
          recover_frame[port] = sender[port].frames_started + LANE_RECOVERY_MARKERS;
        end
        if (reset_at[port] >= 0 && cycle > reset_at[port] + MIN_RESET_CYCLES &&
            sender[port].frames_started >= recover_frame[port]) begin
          sender[port].send_packet(victim[port]);
          if (!short_victim) sender[port].send_packet(cell_packet(port, lists.cells[port].take(), 8, 0));
          done[port] = 1;
          remaining--;
        end
      end
    end
  endtask

  task automatic test_resets();
    port_lists lists = new();
    port_lists short_lists = new();
    int skew;
    slot_t all [$];
    packet_t unused;
    longint when;
    int recover;

    watchdog_cycles = 150000;
    skew = 16;
    void'($value$plusargs("skew=%d", skew));
    port_skew = '{0, skew, -skew, 0, skew, -skew};
    apply_reset(1, '1, 16);
    start_links(6'h3F);

    // each lane alone in mid-traffic, at its minimum length, on ports at a skew of 0 and
    // of exactly 16 words either way; full packets, then short ones whose cells they fill
    set_grid(32, 8, 4);
    for (int cell_id = 0; cell_id < 36; cell_id++) cell_count[cell_id] = 8;
    for (int cell_id = 36; cell_id < 60; cell_id++) cell_count[cell_id] = 2;
    open_step(0, 6'h3F, "lane reset step");
    for (int cell_id = 0; cell_id < 36; cell_id++) lists.cells[cell_id % 6].add(cell_id);
    for (int cell_id = 36; cell_id < 60; cell_id++) short_lists.cells[cell_id % 6].add(cell_id);
    wait_cycles(400);
    lane_reset_round(0, 0, 0, lists, lists);
    lane_reset_round(1, 6, 0, lists, lists);
    for (int round = 2; round < 6; round++) lane_reset_round(round, 6 * (round - 2), 1, lists, short_lists);
    for (int port = 0; port < 6; port++)
      while (lists.cells[port].items.size() != 0) sender[port].send_packet(cell_packet(port, lists.cells[port].take(), 8, 0));
    wait_step_done(40000, "lane reset step");

    // both lanes of port 2 together at the minimum length; the port must carry the
    // packets of the frame that follows its second marker
    for (int cell_id = 0; cell_id < 64; cell_id++) cell_count[cell_id] = 0;
    cell_count[4] = 8;
    cell_count[40] = 8;
    open_step(3, 6'h3F, "port reset step");
    wait_cycles(100);
    apply_reset(0, 12'b0000_0011_0000, MIN_RESET_CYCLES);
    wait_link_up(6'b000100);
    sender[2].send_packet(cell_packet(2, 4, 8, 0));
    sender[2].send_packet(cell_packet(2, 40, 8, 0));
    wait_step_done(5000, "port reset step");

    // core alone during the import, with step_start pulsed in reset and ignored
    for (int cell_id = 0; cell_id < 64; cell_id++) cell_count[cell_id] = cell_id < 40 ? 8 : 0;
    open_step(1, 6'h3F, "core reset step");
    for (int cell_id = 0; cell_id < 40; cell_id++) all.push_back(new_atom(cell_id));
    foreach (all[index]) lists.slots[index % 6].add(all[index]);
    for (int port = 0; port < 6; port++) send_atoms(port, lists.slots[port].items, 0, 0);
    wait_cycles(30);
    fork
      apply_reset(1, '0, 12);
      begin
        wait_cycles(5);
        step_start = 1;
        wait_cycles(1);
        step_start = 0;
      end
    join
    wait_link_up(6'h3F);
    set_grid(8, 4, 2);
    for (int cell_id = 0; cell_id < 16; cell_id++) cell_count[cell_id] = 4;
    void'(send_config(0, -1, unused));
    send_commits(6'h3F);
    expect_no_activation(600);
    pulse_step_start(1);
    wait_activation(50, "step after core reset");
    for (int cell_id = 0; cell_id < 16; cell_id++) sender[cell_id % 6].send_packet(cell_packet(cell_id % 6, cell_id, 4, 0));
    wait_step_done(8000, "step after core reset");

    // core alone at the minimum length in the middle of a sweep; step_start in the first
    // cycle after the core leaves reset is remembered
    for (int cell_id = 0; cell_id < 16; cell_id++) cell_count[cell_id] = 8;
    open_step(2, 6'h3F, "sweep reset step");
    for (int cell_id = 0; cell_id < 16; cell_id++) sender[cell_id % 6].send_packet(cell_packet(cell_id % 6, cell_id, 8, 0));
    while (model.pairs_checked < 1000) @(negedge bench_clk);
    apply_reset(1, '0, MIN_RESET_CYCLES);
    wait_cycles(RESET_RELEASE_EDGES);
    activation_allowed = 1;
    step_start = 1;
    wait_cycles(1);
    step_start = 0;
    wait_activation(60, "step_start remembered from the first cycle after reset");
    wait_step_done(500, "empty step after reset");
    wait_link_up(6'h3F);
    set_grid(8, 4, 2);
    for (int cell_id = 0; cell_id < 16; cell_id++) cell_count[cell_id] = 2;
    open_step(5, 6'h3F, "step after sweep reset");
    for (int cell_id = 0; cell_id < 16; cell_id++) sender[(cell_id + 3) % 6].send_packet(cell_packet((cell_id + 3) % 6, cell_id, 2, 0));
    wait_step_done(8000, "step after sweep reset");

    // every reset together at the minimum length from the middle of an import
    for (int cell_id = 0; cell_id < 16; cell_id++) cell_count[cell_id] = 16;
    open_step(4, 6'h3F, "together step");
    all.delete();
    for (int port = 0; port < 6; port++) lists.slots[port].clear();
    for (int cell_id = 0; cell_id < 16; cell_id++)
      for (int atom = 0; atom < 16; atom++) all.push_back(new_atom(cell_id));
    shuffle(all);
    foreach (all[index]) lists.slots[index % 6].add(all[index]);
    for (int port = 0; port < 6; port++) send_atoms(port, lists.slots[port].items, 0, 0);
    when = 40 + random.below(60);
    wait_cycles(when);
    apply_reset(1, '1, MIN_RESET_CYCLES);
    wait_link_up(6'h3F);
    set_grid(32, 8, 4);
    for (int cell_id = 0; cell_id < 64; cell_id++) cell_count[cell_id] = cell_id % 7 == 0 ? 3 : 0;
    open_step(1, 6'h3F, "step after every reset");
    for (int cell_id = 0; cell_id < 64; cell_id++)
      if (cell_count[cell_id] != 0) sender[cell_id % 6].send_packet(cell_packet(cell_id % 6, cell_id, 3, 0));
    wait_step_done(8000, "step after every reset");

    // lane 2 leaves reset half a word before its marker, so that marker is lost while
    // lane 3, in phase and without skew, holds its own copy and overflows behind it; the
    // port must still carry the payload after the third marker that lane 2 samples out
    // of reset
    port_skew[1] = 0;
    apply_reset(0, 12'b0000_0000_1100, MIN_RESET_CYCLES);
    wait_link_up(6'b000010);
    set_grid(8, 4, 2);
    cell_count[2] = 8;
    cell_count[9] = 8;
    open_step(0, 6'h3F, "lane reset before a marker");
    sender[0].send_packet(cell_packet(0, 2, 8, 0));
    wait_cycles(100);
    while (sender[1].position != FRAME_WORDS - MIN_RESET_CYCLES + 1) begin
      @(negedge bench_clk);
      #0.1;
    end
    rx_rst_n[2] = 0;
    repeat (MIN_RESET_CYCLES) @(negedge bench_clk);
    #0.1;
    if (sender[1].position != 1) fail("lane 2 was not released in the cycle of its marker");
    rx_rst_n[2] = 1;
    recover = sender[1].frames_started + LANE_RECOVERY_MARKERS;
    while (sender[1].frames_started < recover) @(negedge bench_clk);
    sender[1].send_packet(cell_packet(1, 9, 8, 0));
    wait_step_done(3000, "lane reset before a marker");
    stop_links();
  endtask

  // test: link errors

  task automatic test_errors();
    slot_t slots [$];
    int probes [$];
    packet_t bad_config;
    packet_t commit_copy;
    packet_t clean [$];
    packet_t again [$];
    packet_t packet;
    int configs;
    int cell_id;
    int marker_sequence;
    int frames_before;

    watchdog_cycles = 150000;
    apply_reset(1, '1, 16);
    start_links(6'h3F);

    // a lost configuration packet leaves the commit count stale
    set_grid(16, 4, 4);
    for (int index = 0; index < 16; index++) cell_count[index] = 8;
    for (int index = 16; index < 20; index++) cell_count[index] = 8;
    configs = send_config(0, 1, bad_config);
    send_commits(6'h3F);
    wait_config_landed(0);
    pulse_step_start(0);
    expect_no_activation(600);
    sender[0].send_packet(bad_config);
    apply_config_packet(bad_config);
    send_commits(6'h01);
    wait_activation(1000, "configuration sent again");

    // corrupted packets, each followed later by its clean copy
    cell_id = 0;
    for (int kind = 0; kind < 6; kind++) begin
      packet = cell_packet(kind, cell_id, 8, 0);
      clean.push_back(packet);
      case (kind)
        0: packet.error_mask[3][5] = 1'b1;
        1: packet.error_mask[0][FIRST_BIT] = 1'b1;
        2: packet.error_mask[4][FIRST_BIT] = 1'b1;
        3: packet.error_mask[6][122] = 1'b1;
        4: packet.error_mask[2][127] = 1'b1;
        default: packet.error_mask[7][100] = 1'b1;
      endcase
      sender[kind].send_packet(packet);
      sender[kind].send_packet(filler_packet(kind));
      cell_id++;
    end
    wait_senders(6'h3F, 64);
    foreach (clean[index]) sender[index].send_packet(clean[index]);

    // a lost marker restarts the deskew of port 1 in the middle of its packets
    while (sender[1].words_to_marker() > 40 || sender[1].words_to_marker() < 30) @(negedge bench_clk);
    marker_sequence = (int'(sender[1].frame_sequence) + 1) % 256;
    sender[1].corrupt_sequence[0] = marker_sequence;
    again.delete();
    for (int index = 0; index < 4; index++) begin
      packet = cell_packet(1, cell_id, 8, 0);
      again.push_back(packet);
      sender[1].send_packet(packet);
      cell_id++;
    end
    wait_frames(1, 2);
    sender[1].corrupt_sequence[0] = -1;
    foreach (again[index]) sender[1].send_packet(again[index]);

    // lane 5 stalls for 80 cycles, so port 2 restarts and its deskew search discards
    // lane 4's words, then lane 4 stalls as long so that the lanes return to their skew
    again.delete();
    for (int index = 0; index < 3; index++) begin
      packet = cell_packet(2, cell_id, 8, 0);
      again.push_back(packet);
      sender[2].send_packet(packet);
      cell_id++;
    end
    wait_cycles(20);
    lane_hold[5] = 1;
    wait_cycles(80);
    lane_hold[5] = 0;
    lane_hold[4] = 1;
    wait_cycles(80);
    lane_hold[4] = 0;
    wait_frames(2, LOCK_RECOVERY_MARKERS);
    foreach (again[index]) sender[2].send_packet(again[index]);

    // the rest of the cells, one packet each
    while (cell_id < 20) begin
      sender[cell_id % 6].send_packet(cell_packet(cell_id % 6, cell_id, 8, 0));
      cell_id++;
    end
    wait_step_done(30000, "error step");

    // a commit with a bit error is lost and the step waits for its copy
    for (int index = 0; index < 64; index++) cell_count[index] = 0;
    cell_count[2] = 4;
    cell_count[17] = 4;
    void'(send_config(0, -1, bad_config));
    send_commits(6'h37);
    slots.delete();
    slots.push_back(commit_slot(sender[3].parity, sender[3].config_since_commit));
    commit_copy = sender[3].make_packet(slots, probes);
    packet = commit_copy;
    packet.error_mask[5][9] = 1'b1;
    sender[3].send_packet(packet);
    sender[3].config_since_commit = 0;
    pulse_step_start(0);
    expect_no_activation(600);
    sender[3].send_packet(commit_copy);
    wait_activation(1000, "commit sent again");
    sender[5].send_packet(cell_packet(5, 2, 4, 0));
    sender[4].send_packet(cell_packet(4, 17, 4, 0));
    wait_step_done(3000, "commit error step");

    // three markers of lane 6 with a broken pattern and the right sequence leave the lane
    // locked and port 3 aligned, so the packets behind them arrive; lane 8 misses four in a
    // row and unlocks, drops a candidate whose partner marker is broken, and locks again on
    // the two markers after that
    for (int index = 0; index < 64; index++) cell_count[index] = 0;
    for (int index = 0; index < 4; index++) cell_count[index] = 8;
    cell_count[20] = 8;
    open_step(1, 6'h3F, "marker errors");
    marker_sequence = int'(sender[3].frame_sequence) + 2;
    for (int index = 0; index < 3; index++) sender[3].pattern_error[0][(marker_sequence + index) % 256] = 1'b1;
    marker_sequence = int'(sender[4].frame_sequence) + 2;
    for (int index = 0; index < 4; index++) sender[4].pattern_error[0][(marker_sequence + index) % 256] = 1'b1;
    sender[4].pattern_error[0][(marker_sequence + 5) % 256] = 1'b1;
    frames_before = sender[4].frames_started;
    for (int index = 0; index < 4; index++) begin
      wait_frames(3, 1);
      sender[3].send_packet(cell_packet(3, index, 8, 0));
    end
    while (sender[4].frames_started < frames_before + 9 + LOCK_RECOVERY_MARKERS) @(negedge bench_clk);
    sender[4].send_packet(cell_packet(4, 20, 8, 0));
    wait_step_done(6000, "marker errors");

    // a packet cut by a deskew restart must not be completed by its own tail, which follows
    // the next marker pair; each port cuts after a different number of slots
    for (int index = 0; index < 64; index++) cell_count[index] = 0;
    for (int port = 0; port < 6; port++) cell_count[4 + port] = 8;
    cell_count[21] = 2;
    open_step(2, 6'h3F, "cut packets");
    for (int port = 0; port < 6; port++) begin
      packet = poison_packet(port, 4 + port);
      packet.cut_slots = port + 1;
      sender[port].send_packet(packet);
      sender[port].send_packet(cell_packet(port, 4 + port, 8, 0));
    end
    sender[0].send_packet(cell_packet(0, 21, 2, 0));
    wait_step_done(12000, "cut packets");
    for (int port = 0; port < 6; port++) begin
      sender[port].idle_sequence = -1;
      sender[port].corrupt_sequence[0] = -1;
    end
    stop_links();
  endtask

  // test: capacity and region_done

  task automatic test_capacity();
    slot_t atoms [$];
    port_lists lists = new();
    packet_t unused;
    packet_t last;
    int late_probe;
    longint latency;
    int probes [$];
    slot_t slots [$];

    watchdog_cycles = 100000;
    apply_reset(1, '1, 16);
    start_links(6'h3F);

    // tower exactly full, four ports sending their cells in block order
    set_grid(32, 8, 4);
    for (int cell_id = 0; cell_id < 32; cell_id++) cell_count[cell_id] = 32;
    cell_count[45] = 2;
    open_step(0, 6'h3F, "tower full");
    for (int port = 0; port < 4; port++) begin
      atoms.delete();
      for (int cell_id = 8 * port; cell_id < 8 * port + 8; cell_id++)
        for (int atom = 0; atom < 32; atom++) atoms.push_back(new_atom(cell_id));
      send_atoms(port, atoms, 0, 0);
    end
    sender[4].send_packet(cell_packet(4, 45, 2, 0));
    for (int index = 0; index < 8; index++) sender[5].send_packet(filler_packet(5));
    wait_senders(6'h3F, 0);
    sender[0].send_packet(poison_packet(0, 3));
    wait_step_done(10000, "tower full");

    // plate one atom over is refused until a later write makes it fit
    set_grid(2, 8, 4);
    for (int cell_id = 2; cell_id < 34; cell_id++) cell_count[cell_id] = 32;
    cell_count[1] = 2;
    cell_count[20] = 33;
    void'(send_config(1, -1, unused));
    send_commits(6'h3F);
    pulse_step_start(0);
    expect_no_activation(800);
    cell_count[20] = 32;
    void'(send_config(1, -1, unused));
    wait_activation(1000, "plate full after the fix");
    atoms.delete();
    for (int cell_id = 1; cell_id < 34; cell_id++)
      for (int atom = 0; atom < cell_count[cell_id]; atom++) atoms.push_back(new_atom(cell_id));
    shuffle(atoms);
    foreach (atoms[index]) lists.slots[index % 6].add(atoms[index]);
    for (int port = 0; port < 6; port++) send_atoms(port, lists.slots[port].items, 0, 0);
    wait_step_done(10000, "plate full");

    // six ports sending the atoms of one cell at full rate
    set_grid(32, 8, 4);
    for (int cell_id = 0; cell_id < 64; cell_id++) cell_count[cell_id] = 0;
    cell_count[0] = 1020;
    cell_count[32] = 2;
    open_step(2, 6'h3F, "one cell from six ports");
    for (int port = 0; port < 6; port++) begin
      lists.slots[port].clear();
      for (int atom = 0; atom < 170; atom++) lists.slots[port].add(new_atom(0));
      send_atoms(port, lists.slots[port].items, 0, 0);
    end
    sender[5].send_packet(cell_packet(5, 32, 2, 0));
    wait_senders(6'h3F, 0);
    sender[3].send_packet(poison_packet(3, 0));
    wait_step_done(10000, "one cell from six ports");

    // a single late cell completes last, with the scheduler idle and the streams empty
    set_grid(8, 4, 2);
    for (int cell_id = 0; cell_id < 64; cell_id++) cell_count[cell_id] = cell_id < 16 ? 8 : 0;
    open_step(3, 6'h3F, "late cell");
    for (int cell_id = 0; cell_id < 16; cell_id++)
      if (cell_id != 11) sender[cell_id % 6].send_packet(cell_packet(cell_id % 6, cell_id, 8, 0));
    atoms.delete();
    for (int atom = 0; atom < 7; atom++) atoms.push_back(new_atom(11));
    sender[1].send_packet(atom_packet(1, atoms, 0));
    while (model.pairs_checked < 64 * 56) @(negedge bench_clk);
    wait_cycles(300);
    if (region_done !== 1'b0) fail("region_done rose before the late cell completed");
    if (pair_tower_valid !== 1'b0) fail("pairs still flowing before the late cell completed");
    late_probe = take_probe();
    first_valid_cycle = -1;
    valid_watch_from = cycle;
    atoms.delete();
    atoms.push_back(new_atom(11));
    sender[4].send_packet(atom_packet(4, atoms, late_probe));
    wait_step_done(3000, "late cell");
    latency = pin_latency(late_probe);
    $display("late cell: %0d cycles from its last lane word to pair valid", latency);
    valid_watch_from = -1;

    // a plate cell of 300 atoms is picked after its tower partner, so that its count as the
    // current cell of the sweep needs the ninth bit
    set_grid(32, 8, 4);
    for (int cell_id = 0; cell_id < 64; cell_id++) cell_count[cell_id] = 0;
    cell_count[3] = 2;
    cell_count[40] = 2;
    cell_count[57] = 300;
    open_step(1, 6'h3F, "large late cell");
    sender[0].send_packet(cell_packet(0, 3, 2, 0));
    sender[1].send_packet(cell_packet(1, 40, 2, 0));
    while (model.pairs_checked < 4) @(negedge bench_clk);
    for (int port = 0; port < 6; port++) begin
      atoms.delete();
      repeat (50) atoms.push_back(new_atom(57));
      send_atoms(port, atoms, 0, 0);
    end
    wait_step_done(3000, "large late cell");

    // while a late cell keeps the step open, every other cell gets one record more than its
    // expected count, empty cells included, and none of them may be stored
    for (int cell_id = 0; cell_id < 64; cell_id++) cell_count[cell_id] = cell_id % 3;
    cell_count[33] = 2;
    open_step(5, 6'h3F, "records beyond the expected count");
    for (int cell_id = 0; cell_id < 64; cell_id++)
      if (cell_id != 33 && cell_count[cell_id] != 0)
        sender[cell_id % 6].send_packet(cell_packet(cell_id % 6, cell_id, cell_count[cell_id], 0));
    sender[2].send_packet(cell_packet(2, 33, 1, 0));
    wait_senders(6'h3F, 200);
    atoms.delete();
    for (int cell_id = 0; cell_id < 64; cell_id++)
      if (cell_id != 33) begin
        atoms.push_back(place_atom(cell_id, POISON_INDEX + next_poison));
        next_poison = (next_poison + 1) % 16'h4000;
        if (atoms.size() == PACKET_SLOTS || cell_id == 63) begin
          sender[cell_id % 6].send_packet(sender[cell_id % 6].make_packet(atoms, probes));
          atoms.delete();
        end
      end
    wait_senders(6'h3F, 200);
    sender[4].send_packet(cell_packet(4, 33, 1, 0));
    wait_step_done(4000, "records beyond the expected count");

    // the boxes reach past the grid, so that records in a box fall outside its grid: tower
    // levels from tower_cells and from 128 up, plate columns and rows from plate_nx and
    // plate_ny and from 16 up, where a coordinate cut to the width of the cell fields
    // would name a real cell; they arrive ahead of every real atom and none may be stored
    set_grid(8, 4, 2);
    box_levels = 136;
    box_columns = 20;
    box_rows = 18;
    for (int cell_id = 0; cell_id < 64; cell_id++) cell_count[cell_id] = cell_id < 16 ? 4 : 0;
    open_step(0, 6'h3F, "records outside the grid");
    atoms.delete();
    atoms.push_back(stray_atom(3, 1, 8, 2));
    atoms.push_back(stray_atom(3, 1, 64, 2));
    atoms.push_back(stray_atom(3, 1, 127, 2));
    for (int level = 128; level < 136; level++) atoms.push_back(stray_atom(3, 1, level, 2));
    for (int column = 0; column < 4; column++)
      for (int row = 0; row < 2; row++) begin
        atoms.push_back(stray_atom(column + 16, row, 5, 1));
        atoms.push_back(stray_atom(column, row + 16, 5, 1));
        atoms.push_back(stray_atom(column + 16, row + 16, 5, 1));
      end
    atoms.push_back(stray_atom(4, 0, 5, 1));
    atoms.push_back(stray_atom(15, 1, 5, 1));
    atoms.push_back(stray_atom(0, 2, 5, 1));
    atoms.push_back(stray_atom(3, 15, 5, 1));
    shuffle(atoms);
    for (int index = 0; index < atoms.size(); index += PACKET_SLOTS) begin
      slots.delete();
      for (int slot = index; slot < index + PACKET_SLOTS && slot < atoms.size(); slot++) slots.push_back(atoms[slot]);
      sender[index / PACKET_SLOTS % 6].send_packet(sender[index / PACKET_SLOTS % 6].make_packet(slots, probes));
    end
    wait_senders(6'h3F, 200);
    for (int cell_id = 0; cell_id < 16; cell_id++) sender[cell_id % 6].send_packet(cell_packet(cell_id % 6, cell_id, 4, 0));
    wait_step_done(4000, "records outside the grid");
    stop_links();
  endtask

  // test: step control

  task automatic test_steps();
    packet_t unused;
    slot_t slots [$];
    int probes [$];
    logic [7:0] address [$];
    logic [31:0] value [$];
    port_lists spoiled = new();
    port_lists proper = new();
    int steps_before;

    watchdog_cycles = 80000;
    apply_reset(1, '1, 16);
    start_links(6'h3F);
    set_grid(8, 4, 2);

    // a first step; step_start while it runs is ignored
    for (int cell_id = 0; cell_id < 16; cell_id++) cell_count[cell_id] = 4;
    open_step(0, 6'h3F, "first step");
    for (int cell_id = 0; cell_id < 16; cell_id++) sender[cell_id % 6].send_packet(cell_packet(cell_id % 6, cell_id, 4, 0));
    pulse_step_start(0);
    wait_step_done(4000, "first step");

    // configuration after step_start, which is remembered
    pulse_step_start(0);
    expect_no_activation(300);
    for (int cell_id = 0; cell_id < 16; cell_id++) cell_count[cell_id] = cell_id % 2 == 0 ? 3 : 0;
    void'(send_config(2, -1, unused));
    send_commits(6'h3F);
    wait_activation(1000, "configuration after step_start");
    for (int cell_id = 0; cell_id < 16; cell_id += 2) sender[cell_id % 6].send_packet(cell_packet(cell_id % 6, cell_id, 3, 0));
    pulse_step_start(0);
    wait_step_done(4000, "second step");

    // the pulse during the running step must not start this one
    for (int cell_id = 0; cell_id < 16; cell_id++) cell_count[cell_id] = cell_id % 3 == 0 ? 5 : 0;
    void'(send_config(1, -1, unused));
    send_commits(6'h3F);
    expect_no_activation(600);

    // step_start late, with everything else ready, and two pulses give one step
    activation_allowed = 1;
    pulse_step_start(1);
    pulse_step_start(0);
    while (model.steps_activated < 3) @(negedge bench_clk);
    for (int cell_id = 0; cell_id < 16; cell_id++)
      if (cell_count[cell_id] != 0) sender[cell_id % 6].send_packet(cell_packet(cell_id % 6, cell_id, 5, 0));
    wait_step_done(4000, "late step_start");

    // port mask of ports 1 and 3, with a commit of port 0 outside it; the second pulse
    // above must not have been kept for this step
    for (int cell_id = 0; cell_id < 16; cell_id++) cell_count[cell_id] = cell_id == 2 || cell_id == 9 ? 6 : 0;
    port_mask = 6'b001010;
    void'(send_config(3, -1, unused));
    send_commits(6'b001011);
    expect_no_activation(500);
    pulse_step_start(0);
    wait_activation(1000, "masked ports");
    sender[1].send_packet(cell_packet(1, 2, 6, 0));
    sender[3].send_packet(cell_packet(3, 9, 6, 0));
    wait_step_done(3000, "masked ports");

    // a commit with the wrong parity is refused, and the other ports wait far ahead
    port_mask = 6'h3F;
    for (int cell_id = 0; cell_id < 16; cell_id++) cell_count[cell_id] = cell_id == 0 || cell_id == 15 ? 3 : 0;
    void'(send_config(4, -1, unused));
    sender[4].parity ^= 1'b1;
    send_commits(6'b010000);
    sender[4].parity ^= 1'b1;
    send_commits(6'b101111);
    pulse_step_start(0);
    expect_no_activation(600);
    resend_register(4, ADDR_EXPECTED);
    send_commits(6'b010000);
    wait_activation(1000, "parity refused then sent again");
    sender[0].send_packet(cell_packet(0, 0, 3, 0));
    sender[5].send_packet(cell_packet(5, 15, 3, 0));
    wait_step_done(3000, "parity step");

    // two ports write one register in the same cycle and the higher port stands
    for (int cell_id = 0; cell_id < 16; cell_id++) cell_count[cell_id] = 0;
    cell_count[6] = 4;
    cell_count[10] = 8;
    while (sender[0].busy() || sender[1].busy()) @(negedge bench_clk);
    slots.delete();
    slots.push_back(config_slot(ADDR_EXPECTED + 10, 5));
    sender[0].send_packet(sender[0].make_packet(slots, probes));
    slots.delete();
    slots.push_back(config_slot(ADDR_EXPECTED + 10, 8));
    sender[1].send_packet(sender[1].make_packet(slots, probes));
    model.write_register(ADDR_EXPECTED + 10, 8);
    void'(send_config(2, -1, unused));
    send_commits(6'h3F);
    pulse_step_start(0);
    wait_activation(1000, "register written by two ports");
    sender[2].send_packet(cell_packet(2, 6, 4, 0));
    sender[4].send_packet(cell_packet(4, 10, 8, 0));
    wait_step_done(3000, "register written by two ports");

    // commit counts one too high on port 1 and one too low on port 5 are refused, and the
    // step waits until both send a register and a commit again
    for (int cell_id = 0; cell_id < 16; cell_id++) cell_count[cell_id] = 0;
    cell_count[1] = 2;
    cell_count[14] = 3;
    void'(send_config(1, -1, unused));
    sender[1].config_since_commit++;
    resend_register(5, ADDR_PORT_MASK);
    sender[5].config_since_commit--;
    send_commits(6'h3F);
    pulse_step_start(0);
    expect_no_activation(600);
    resend_register(1, ADDR_EXPECTED + 1);
    resend_register(5, ADDR_EXPECTED + 14);
    send_commits(6'b100010);
    wait_activation(1000, "commit counts sent again");
    sender[3].send_packet(cell_packet(3, 1, 2, 0));
    sender[0].send_packet(cell_packet(0, 14, 3, 0));
    wait_step_done(3000, "commit count step");

    // empty tower cell 0 and plate cell 3 are picked first, and the empty tower cell must
    // not enter the partner set of the plate cell
    for (int cell_id = 0; cell_id < 16; cell_id++) cell_count[cell_id] = 3;
    cell_count[0] = 0;
    cell_count[11] = 0;
    open_step(2, 6'h3F, "empty cells");
    wait_cycles(50);
    for (int cell_id = 0; cell_id < 16; cell_id++)
      if (cell_count[cell_id] != 0) sender[cell_id % 6].send_packet(cell_packet(cell_id % 6, cell_id, 3, 0));
    wait_step_done(4000, "empty cells");

    // a step is started with a second pulse in its activation cycle, and the next step's
    // configuration and commits reach the heads while it sweeps; neither that pulse nor one
    // in the cycle after the last transfer, while region_done is still 0, starts the next step
    for (int cell_id = 0; cell_id < 16; cell_id++) cell_count[cell_id] = 8;
    void'(send_config(1, -1, unused));
    send_commits(6'h3F);
    wait_senders(6'h3F, 100);
    steps_before = model.steps_activated;
    activation_allowed = 1;
    pulse_step_start(1);
    wait_cycles(START_TO_FALL_CYCLES - 2);
    step_start = 1;
    wait_cycles(1);
    step_start = 0;
    while (model.steps_activated == steps_before) @(negedge bench_clk);
    for (int cell_id = 0; cell_id < 16; cell_id++) sender[cell_id % 6].send_packet(cell_packet(cell_id % 6, cell_id, 8, 0));
    for (int cell_id = 0; cell_id < 16; cell_id++) cell_count[cell_id] = cell_id == 4 || cell_id == 13 ? 2 : 0;
    void'(send_config(3, -1, unused));
    send_commits(6'h3F);
    wait_senders(6'h3F, 100);
    if (model.all_pairs_seen()) fail("the sweep ended before the next commits arrived");
    do begin
      @(negedge bench_clk);
      #0.1;
    end while (!model.all_pairs_seen());
    @(negedge bench_clk);
    if (region_done !== 1'b0) fail("region_done is not 0 in the cycle after the last transfer");
    step_start = 1;
    @(negedge bench_clk);
    step_start = 0;
    expect_no_activation(600);
    pulse_step_start(1);
    wait_activation(10, "step after the ignored pulse");
    sender[2].send_packet(cell_packet(2, 4, 2, 0));
    sender[5].send_packet(cell_packet(5, 13, 2, 0));
    wait_step_done(3000, "step after the ignored pulse");

    // port 2 breaks the barrier rule with 28 records right behind its commit, so its record
    // fifo fills inside the third packet; none of them may be stored, and the atoms sent
    // after the barrier must fill the step through the fifo that overflowed
    for (int cell_id = 0; cell_id < 16; cell_id++) cell_count[cell_id] = 0;
    cell_count[3] = 4;
    for (int cell_id = 12; cell_id < 15; cell_id++) cell_count[cell_id] = 8;
    void'(send_config(0, -1, unused));
    send_commits(6'h3F);
    foreach (cell_count[cell_id])
      if (cell_count[cell_id] != 0) begin
        slots.delete();
        repeat (cell_count[cell_id]) begin
          slots.push_back(place_atom(cell_id, POISON_INDEX + next_poison));
          next_poison = (next_poison + 1) % 16'h4000;
          model.late_atom(slots[slots.size() - 1]);
        end
        sender[2].send_packet(sender[2].make_packet(slots, probes));
      end
    while (sender[2].busy()) @(negedge bench_clk);
    wait_cycles(200);
    pulse_step_start(0);
    wait_activation(1000, "step behind an overflowed fifo");
    foreach (cell_count[cell_id])
      if (cell_count[cell_id] != 0) sender[2].send_packet(cell_packet(2, cell_id, cell_count[cell_id], 0));
    wait_step_done(3000, "step behind an overflowed fifo");

    // between 390 and 435 configuration packets before every commit, so that the count in
    // the commit slot wraps and its top bit is set; their writes go to an unlisted address
    // and change nothing
    for (int cell_id = 0; cell_id < 16; cell_id++) cell_count[cell_id] = 0;
    cell_count[7] = 2;
    cell_count[8] = 2;
    for (int port = 0; port < 6; port++)
      repeat (390 + 9 * port) begin
        slots.delete();
        slots.push_back(config_slot(8'hC0, random.word()));
        sender[port].send_packet(sender[port].make_packet(slots, probes));
      end
    void'(send_config(5, -1, unused));
    send_commits(6'h3F);
    pulse_step_start(0);
    wait_activation(8000, "commit counts past 255");
    sender[0].send_packet(cell_packet(0, 7, 2, 0));
    sender[1].send_packet(cell_packet(1, 8, 2, 0));
    wait_step_done(3000, "commit counts past 255");

    // every word and field register is written once from every port, each time right after
    // another port wrote it with a value that drops every atom of the step
    for (int cell_id = 0; cell_id < 16; cell_id++) cell_count[cell_id] = 0;
    cell_count[5] = 3;
    cell_count[14] = 2;
    void'(send_config(0, -1, unused));
    for (int turn = 0; turn < 6; turn++) begin
      register_values(address, value);
      for (int port = 0; port < 6; port++) begin
        spoiled.slots[port].clear();
        proper.slots[port].clear();
      end
      for (int index = 0; index < 19; index++) begin
        spoiled.slots[(index + turn + 1) % 6].add(config_slot(address[index], spoiled_value(address[index], value[index])));
        proper.slots[(index + turn) % 6].add(config_slot(address[index], value[index]));
      end
      send_register_lists(spoiled);
      wait_senders(6'h3F, 100);
      send_register_lists(proper);
      send_commits(6'h3F);
      pulse_step_start(0);
      wait_activation(1000, $sformatf("registers written in turn %0d", turn));
      sender[turn].send_packet(cell_packet(turn, 5, 3, 0));
      sender[(turn + 3) % 6].send_packet(cell_packet((turn + 3) % 6, 14, 2, 0));
      wait_step_done(3000, $sformatf("registers written in turn %0d", turn));
    end

    // every register is written by one port while the last configuration packet of each
    // other port carried all ones, which its config data still holds; done twice with
    // different writers, and a register that took bits from another port spoils the step
    for (int turn = 0; turn < 2; turn++) begin
      for (int port = 0; port < 6; port++)
        if (port != 3 * turn) begin
          slots.delete();
          slots.push_back(config_slot(8'hC1, 32'hFFFF_FFFF));
          sender[port].send_packet(sender[port].make_packet(slots, probes));
        end
      wait_senders(6'h3F, 100);
      register_values(address, value);
      for (int port = 0; port < 6; port++) proper.slots[port].clear();
      foreach (address[index]) proper.slots[3 * turn].add(config_slot(address[index], value[index]));
      send_register_lists(proper);
      send_commits(6'h3F);
      pulse_step_start(0);
      wait_activation(1000, $sformatf("every register written by port %0d", 3 * turn));
      sender[1].send_packet(cell_packet(1, 5, 3, 0));
      sender[4].send_packet(cell_packet(4, 14, 2, 0));
      wait_step_done(3000, $sformatf("every register written by port %0d", 3 * turn));
    end

    // a step in which no cell expects atoms ends by itself, in the cycles that the ports
    // manual states
    for (int cell_id = 0; cell_id < 64; cell_id++) cell_count[cell_id] = 0;
    open_step(0, 6'h3F, "step without atoms");
    wait_step_done(200, "step without atoms");
    stop_links();
  endtask

  // test: backpressure

  task automatic test_backpressure();
    slot_t atoms [$];
    int count;

    watchdog_cycles = 250000;
    apply_reset(1, '1, 16);
    start_links(6'h3F);

    set_grid(8, 4, 2);
    for (int cell_id = 0; cell_id < 16; cell_id++) cell_count[cell_id] = 9;
    open_step(0, 6'h3F, "backpressure");
    for (int port = 0; port < 6; port++) begin
      atoms.delete();
      for (int cell_id = port; cell_id < 16; cell_id += 6)
        for (int atom = 0; atom < 9; atom++) atoms.push_back(new_atom(cell_id));
      send_atoms(port, atoms, 0, 0);
    end
    fork
      wait_step_done(200000, "backpressure");
      while (model.step_running) begin
        ready_percent_tower = random.chance(20) ? 100 : random.range(0, 95);
        ready_percent_plate = random.chance(20) ? 100 : random.range(0, 95);
        wait_cycles(random.range(20, 300));
      end
    join

    // many small cells, so that cell pairs change every few pairs
    set_grid(32, 8, 4);
    for (int cell_id = 0; cell_id < 64; cell_id++) cell_count[cell_id] = random.range(0, 3);
    open_step(5, 6'h3F, "small cells");
    for (int cell_id = 0; cell_id < 64; cell_id++)
      if (cell_count[cell_id] != 0) begin
        int port;
        port = random.below(6);
        sender[port].send_packet(cell_packet(port, cell_id, cell_count[cell_id], 0));
      end
    fork
      wait_step_done(100000, "small cells");
      while (model.step_running) begin
        ready_percent_tower = random.range(10, 100);
        ready_percent_plate = random.range(10, 100);
        wait_cycles(random.range(5, 100));
      end
    join

    // cells of one and two atoms with both ready inputs low for a long time, so that reads
    // in flight meet full output buffers, then each stream released alone and both together
    set_grid(8, 4, 2);
    for (int cell_id = 0; cell_id < 16; cell_id++) cell_count[cell_id] = 1 + cell_id % 2;
    ready_percent_tower = 0;
    ready_percent_plate = 0;
    open_step(3, 6'h3F, "credits");
    for (int cell_id = 0; cell_id < 16; cell_id++)
      sender[cell_id % 6].send_packet(cell_packet(cell_id % 6, cell_id, cell_count[cell_id], 0));
    wait_cycles(600);
    if (pair_tower_valid !== 1'b1 || pair_plate_valid !== 1'b1) fail("no pair waits on a stream held by ready");
    for (int round = 0; round < 6; round++) begin
      ready_percent_tower = round % 3 == 1 ? 0 : 100;
      ready_percent_plate = round % 3 == 0 ? 0 : 100;
      wait_cycles(3 + 5 * round);
      ready_percent_tower = 0;
      ready_percent_plate = 0;
      wait_cycles(200);
    end
    ready_percent_tower = 100;
    ready_percent_plate = 100;
    wait_step_done(3000, "credits");

    // one-atom cells swept from stalled streams at the plan's pair rate once every import is
    // done; two late tower cells then sweep the whole plate, so the last partner of a sweep
    // lies in the tower half of the partner set first and in the plate half after
    set_grid(32, 8, 4);
    for (int cell_id = 0; cell_id < 64; cell_id++) cell_count[cell_id] = 1;
    ready_percent_tower = 0;
    ready_percent_plate = 0;
    open_step(1, 6'h3F, "one-atom cells");
    for (int cell_id = 0; cell_id < 64; cell_id++)
      if (cell_id != 30 && cell_id != 31) sender[cell_id % 6].send_packet(cell_packet(cell_id % 6, cell_id, 1, 0));
    wait_senders(6'h3F, 300);
    full_rate_sweep(30 * 32, "plate cells after the tower");
    ready_percent_tower = 0;
    ready_percent_plate = 0;
    atoms.delete();
    atoms.push_back(new_atom(30));
    atoms.push_back(new_atom(31));
    sender[2].send_packet(atom_packet(2, atoms, 0));
    wait_senders(6'h3F, 300);
    full_rate_sweep(32 * 32, "late tower cells");
    wait_step_done(300, "one-atom cells");
    stop_links();
  endtask

  // release both streams and hold the pair rate until the model has seen the given count
  task automatic full_rate_sweep(longint pairs, string what);
    longint limit;
    monitor.restart_window(cycle);
    ready_percent_tower = 100;
    ready_percent_plate = 100;
    limit = cycle + 2 * pairs + 100;
    while (model.pairs_checked < pairs && cycle < limit) @(negedge bench_clk);
    $display("%s: %0d pairs at %0.4f per cycle", what, monitor.window_pairs, monitor.window_rate());
    if (monitor.window_rate() < PAIR_RATE_TARGET)
      fail($sformatf("%s: %0d pairs at %0.4f per cycle, below %0.2f", what, monitor.window_pairs,
                     monitor.window_rate(), PAIR_RATE_TARGET));
  endtask

  // test: scan clock

  // with scan_mode at 1 every domain runs on scan_clk at its own period; scan_enable stays 0,
  // so the registers capture as in function and a step goes through on that clock alone
  task automatic test_scan();
    watchdog_cycles = 20000;
    scan_active = 1;
    scan_mode = 1;
    scan_run = 1;
    apply_reset(1, '1, 16);

    // the lane domains run on scan_clk through the reset, so the links start once every
    // descrambler is out of reset and takes the first words
    wait_cycles(RESET_RELEASE_EDGES + 2);
    start_links(6'h3F);
    set_grid(8, 4, 2);
    for (int cell_id = 0; cell_id < 16; cell_id++) cell_count[cell_id] = 2;
    open_step(0, 6'h3F, "step on scan_clk");
    for (int cell_id = 0; cell_id < 16; cell_id++) sender[cell_id % 6].send_packet(cell_packet(cell_id % 6, cell_id, 2, 0));
    wait_step_done(3000, "step on scan_clk");
    stop_links();
  endtask

  // test: full link load

  // atom orders of a full-load step: shuffled, or the even cells' atoms before the odd
  // cells' atoms, each group in rounds of one atom per cell; CELL_ORDER sends the atoms
  // cell by cell and deals them to the ports one at a time instead of in packets, and
  // RUNS_OF_FOUR, PORT_SHARES and LISTED_CELLS build the sequence of each port on its own,
  // LISTED_CELLS from the cells that the caller puts in port_cells
  typedef enum {SHUFFLED, EVEN_CELLS_FIRST, SINGLES_TWICE, SINGLES_TWICE_LAST, CELL_ORDER, RUNS_OF_FOUR,
                PORT_SHARES, LISTED_CELLS} atom_order_t;

  // tower cells take counts a and b in groups of this many cells
  int count_group = 1;

  port_lists port_cells = new();

  // phase in the rotation of the first lane word of the last full-load step's records
  int first_record_phase = -1;

  real lowest_sent_rate = 1.0;

  // atom j of port p takes cell (j / 4 + p / 2) mod 2 until that cell is used up and the
  // other cell after it, so that both totals stay exact when the atoms do not divide
  // evenly among the ports
  function automatic void deal_runs(logic [5:0] sending, port_lists lists, ref slot_t all [$]);
    int left [2];
    int share [6];
    int ports;
    int total;
    int taken;
    int cell_id;
    int port;

    ports = 0;
    for (port = 0; port < 6; port++)
      if (sending[port]) ports++;
    left[0] = cell_count[0];
    left[1] = cell_count[1];
    total = left[0] + left[1];
    taken = 0;
    for (port = 0; port < 6; port++) begin
      share[port] = 0;
      if (sending[port]) begin
        share[port] = total / ports + (taken < total % ports ? 1 : 0);
        taken++;
      end
    end

    for (int atom = 0; atom < (total + ports - 1) / ports; atom++)
      for (port = 0; port < 6; port++)
        if (atom < share[port]) begin
          cell_id = (atom / 4 + port / 2) % 2;
          if (left[cell_id] == 0) cell_id = 1 - cell_id;
          left[cell_id]--;
          all.push_back(new_atom(cell_id));
          lists.slots[port].add(all[all.size() - 1]);
        end

    // other cells one atom per port
    port = 0;
    for (cell_id = 2; cell_id < 64; cell_id++)
      for (int atom = 0; atom < cell_count[cell_id]; atom++) begin
        while (!sending[port]) port = (port + 1) % 6;
        all.push_back(new_atom(cell_id));
        lists.slots[port].add(all[all.size() - 1]);
        port = (port + 1) % 6;
      end
  endfunction

  // random shares of a count over the sending ports, each within an eighth of an even share
  function automatic void split_shares(logic [5:0] sending, int total, output int share [6]);
    int ports;
    int even;
    int low;
    int high;
    int sum;
    int port;

    ports = $countones(sending);
    even = total / ports;
    low = even - even / 8;
    high = even + even / 8 + 1;
    sum = 0;
    for (port = 0; port < 6; port++) begin
      share[port] = 0;
      if (sending[port]) begin
        share[port] = random.range(low, high);
        sum += share[port];
      end
    end

    while (sum != total) begin
      port = random.below(6);
      if (!sending[port]) continue;
      if (sum < total && share[port] < high) begin
        share[port]++;
        sum++;
      end else if (sum > total && share[port] > low) begin
        share[port]--;
        sum--;
      end
    end
  endfunction

  // every cell split over the ports in random shares, each port's list shuffled
  function automatic void deal_shares(logic [5:0] sending, port_lists lists, ref slot_t all [$]);
    int share [6];
    slot_t items [$];

    for (int cell_id = 0; cell_id < 64; cell_id++)
      if (cell_count[cell_id] != 0) begin
        split_shares(sending, cell_count[cell_id], share);
        for (int port = 0; port < 6; port++)
          repeat (share[port]) lists.slots[port].add(new_atom(cell_id));
      end

    for (int port = 0; port < 6; port++) begin
      items = lists.slots[port].items;
      shuffle(items);
      lists.slots[port].items = items;
      foreach (items[index]) all.push_back(items[index]);
    end
  endfunction

  // every port of the list that is not empty sends its atoms back to back; the step must
  // end within the bound, and tail returns the cycles from the last lane word to its end
  task automatic full_load_step(logic [5:0] sending, int config_port, string what, bit show,
                                output longint tail, input atom_order_t order = SHUFFLED, input int phase = -1);
    slot_t all [$];
    port_lists lists = new();
    int first_probe [6];
    int last_probe [6];
    int port;
    int deal_size;
    int senders;
    longint idle_since;
    longint first_word;
    longint last_word;
    longint bound;
    bit busy;
    string missing;
    string ending;
    real sent_rate;
    real stored_rate;

    open_step(config_port, 6'h3F, what, phase);
    if (order == SHUFFLED) begin
      for (int cell_id = 0; cell_id < 64; cell_id++)
        for (int atom = 0; atom < cell_count[cell_id]; atom++) all.push_back(new_atom(cell_id));
      shuffle(all);
    end else if (order == CELL_ORDER) begin
      for (int cell_id = 0; cell_id < 64; cell_id++)
        for (int atom = 0; atom < cell_count[cell_id]; atom++) all.push_back(new_atom(cell_id));
    end else if (order == RUNS_OF_FOUR) begin
      deal_runs(sending, lists, all);
    end else if (order == PORT_SHARES) begin
      deal_shares(sending, lists, all);
    end else if (order == LISTED_CELLS) begin
      for (port = 0; port < 6; port++)
        for (int index = 0; index < port_cells.cells[port].items.size(); index++) begin
          all.push_back(new_atom(port_cells.cells[port].items[index]));
          lists.slots[port].add(all[all.size() - 1]);
        end
    end else begin
      // with SINGLES_TWICE the one-atom cells come first and the atom of each is sent twice
      // in a row, so that the copy waits behind the original and is dropped as a surplus
      // record while the other cells still hold slots in its bank; with SINGLES_TWICE_LAST
      // they come last, when the rows next to theirs are already written
      slot_t held_back [$];
      for (int pass = 0; pass < 2; pass++) begin
        bit singles_first;
        int parity;
        // a packet boundary must not fall between a record and its copy
        if (pass == 1 && order == SINGLES_TWICE_LAST)
          while (all.size() % PACKET_SLOTS != 0) held_back.push_front(all.pop_back());
        singles_first = (order == SINGLES_TWICE) == (cell_count[0] == 1);
        parity = order == SINGLES_TWICE || order == SINGLES_TWICE_LAST ? (singles_first ? pass : 1 - pass) : pass;
        for (int atom = 0; atom < REGION_CAPACITY; atom++)
          for (int cell_id = 0; cell_id < 64; cell_id++)
            if ((cell_id / count_group) % 2 == parity && atom < cell_count[cell_id]) begin
              all.push_back(new_atom(cell_id));
              if ((order == SINGLES_TWICE || order == SINGLES_TWICE_LAST) && cell_count[cell_id] == 1)
                all.push_back(all[all.size() - 1]);
            end
      end
      foreach (held_back[index]) all.push_back(held_back[index]);
    end

    // deal packets of eight, or single atoms, to the sending ports in turn
    port = 0;
    deal_size = order == CELL_ORDER ? 1 : PACKET_SLOTS;
    if (order != RUNS_OF_FOUR && order != PORT_SHARES && order != LISTED_CELLS)
      for (int index = 0; index < all.size(); index += deal_size) begin
        while (!sending[port]) port = (port + 1) % 6;
        for (int slot = index; slot < index + deal_size && slot < all.size(); slot++)
          lists.slots[port].add(all[slot]);
        port = (port + 1) % 6;
      end
    senders = 0;
    for (port = 0; port < 6; port++)
      if (lists.slots[port].items.size() != 0) begin
        first_probe[port] = take_probe();
        last_probe[port] = take_probe();
        send_atoms(port, lists.slots[port].items, first_probe[port], last_probe[port]);
        senders++;
      end

    // the last probe is sampled a cycle after its packet leaves the queue
    idle_since = -1;
    last_word = -1;
    bound = -1;
    while (model.step_running) begin
      @(negedge bench_clk);
      busy = 0;
      for (port = 0; port < 6; port++)
        if (lists.slots[port].items.size() != 0 && sender[port].busy()) busy = 1;
      if (idle_since < 0 && !busy) idle_since = cycle;
      if (idle_since >= 0 && cycle == idle_since + 4) begin
        first_word = -1;
        for (port = 0; port < 6; port++)
          if (lists.slots[port].items.size() != 0) begin
            if (first_word < 0 || sender[port].probe_first[first_probe[port]] < first_word)
              first_word = sender[port].probe_first[first_probe[port]];
            if (sender[port].probe_last[last_probe[port]] > last_word)
              last_word = sender[port].probe_last[last_probe[port]];
          end
        // pairs still to sweep at the plan's pair rate
        bound = IMPORT_TAIL_CYCLES + longint'(real'(model.pairs_expected) / PAIR_RATE_TARGET);
        first_record_phase = int'((first_word - core_release_cycle) % ROTATION_CYCLES);
      end
      if (bound >= 0 && cycle > last_word + bound) begin
        missing = model.pairs_expected == 0 ? "" : {"; cells in no pair:", model.cells_not_seen()};

        // look on before failing, so that a late step is told from one that lost records
        while (model.step_running && cycle < last_word + bound + LATE_LOOK_CYCLES) @(negedge bench_clk);
        ending = model.step_running ? $sformatf("still not done after %0d more cycles", LATE_LOOK_CYCLES) :
                                      $sformatf("done %0d cycles after the last lane word", done_cycle - last_word);
        if (phase >= 0) ending = {ending, $sformatf("; first record at phase %0d", first_record_phase)};
        fail($sformatf("%s: step not done %0d cycles after the last lane word (%0d of %0d pairs)%s; %s",
                       what, bound, model.pairs_checked, model.pairs_expected, missing, ending));
        return;
      end
    end
    tail = done_cycle - last_word;
    if (last_word >= 0) begin
      sent_rate = real'(all.size()) / real'(senders) / real'(last_word - first_word + 1);
      if (sent_rate < lowest_sent_rate) lowest_sent_rate = sent_rate;
    end

    // without pairs region_done follows the last bank write, so it times the import
    if (show) begin
      $display("%s: %0d records on %0d ports, done %0d cycles after the last lane word (bound %0d)",
               what, all.size(), senders, tail, bound);
      if (model.pairs_expected == 0) begin
        stored_rate = real'(all.size()) / real'(senders) / real'(done_cycle - first_word - FRONT_LATENCY_CYCLES);
        $display("%s: %0.4f records sent and %0.4f stored per port per cycle", what, sent_rate, stored_rate);
      end
    end
  endtask

  // tower cells with counts a and b in turn; a checked step turns cell 63 into a plate cell
  // of eight atoms, so that the pairs show every stored tower record
  function automatic void tower_counts(int count_a, int count_b, bit checked);
    set_grid(checked ? 63 : 64, 1, 1);
    cell_shift = 8;
    for (int cell_id = 0; cell_id < 64; cell_id++)
      cell_count[cell_id] = (cell_id / count_group) % 2 == 0 ? count_a : count_b;
    if (checked) cell_count[63] = 8;
  endfunction

  // counts of low to high over cells first to last that add up to total
  function automatic void random_counts(int first, int last, int low, int high, int total);
    int sum;
    int cell_id;
    sum = 0;
    for (cell_id = first; cell_id <= last; cell_id++) begin
      cell_count[cell_id] = random.range(low, high);
      sum += cell_count[cell_id];
    end
    while (sum != total) begin
      cell_id = random.range(first, last);
      if (sum < total && cell_count[cell_id] < high) begin
        cell_count[cell_id]++;
        sum++;
      end else if (sum > total && cell_count[cell_id] > low) begin
        cell_count[cell_id]--;
        sum--;
      end
    end
  endfunction

  task automatic tower_rounds(string name, int count_a, int count_b, logic [5:0] sending, int rounds,
                             atom_order_t order = SHUFFLED, int group = 1);
    longint tail;
    string what;
    count_group = group;
    for (int round = 0; round <= rounds; round++) begin
      tower_counts(count_a, count_b, round == rounds);
      what = $sformatf("%s round %0d", name, round);
      if (round == rounds) what = {what, " checked"};
      full_load_step(sending, round % 6, what, 1, tail, order);
    end
    count_group = 1;
  endtask

  // two tower cells of K x 128 atoms fill the region and both start in bank 0, and a
  // checked step adds plate cell 2 with eight atoms
  task automatic two_cell_rounds(string name, int rounds);
    longint tail;
    string what;
    for (int round = 0; round <= rounds; round++) begin
      set_grid(2, 1, 1);
      cell_shift = 8;
      cell_count[0] = REGION_CAPACITY / 2;
      cell_count[1] = REGION_CAPACITY / 2;
      if (round == rounds) cell_count[2] = 8;
      what = $sformatf("%s round %0d", name, round);
      if (round == rounds) what = {what, " checked"};
      full_load_step(6'h3F, round % 6, what, 1, tail, RUNS_OF_FOUR);
    end
  endtask

  // a full-load case written for eight banks fails at another count instead of passing
  function automatic bit eight_bank_case(string name);
    if (!case_selected(name)) return 0;
    if (NUM_BANKS == 8) return 1;
    fail($sformatf("full_load case %s is written for NUM_BANKS = 8, the bench is built at %0d", name, NUM_BANKS));
    return 0;
  endfunction

  // one region filled to capacity by 33 cells of random counts, the tower and the plate in
  // turn, with one atom in the other region
  task automatic region_steps(string name, int steps, int low, int high);
    longint tail;
    longint worst;
    bit plate;
    worst = 0;
    lowest_sent_rate = 1.0;
    for (int step = 0; step < steps; step++) begin
      plate = step % 2 == 0;
      set_grid(plate ? 31 : 33, 8, 5);
      if (plate) begin
        random_counts(31, 63, low, high, REGION_CAPACITY);
        cell_count[random.below(31)] = 1;
      end else begin
        random_counts(0, 32, low, high, REGION_CAPACITY);
        cell_count[33 + random.below(31)] = 1;
      end
      full_load_step(6'h3F, step % 6, $sformatf("%s step %0d %s", name, step, plate ? "plate" : "tower"), 0, tail);
      if (tail > worst) worst = tail;
    end
    $display("%s: %0d steps, done at most %0d cycles after the last lane word", name, steps, worst);
  endtask

  // two or three large cells of random counts fill one region, the tower and the plate in
  // turn, and two or three cells of 1 to 6 atoms go to the other region
  task automatic large_cell_steps(string name, int steps);
    longint tail;
    longint worst;
    longint beyond_pairs;
    bit plate;
    int large_cells;
    int small_cells;
    int first_large;
    int first_small;
    string what;

    // up to 18 atoms of the other region pair with every atom of the full one
    watchdog_cycles = cycle + longint'(steps) * (20 * REGION_CAPACITY + 5000);
    worst = 0;
    beyond_pairs = 0;
    lowest_sent_rate = 1.0;
    for (int step = 0; step < steps; step++) begin
      plate = step % 2 == 1;
      large_cells = random.range(2, 3);
      small_cells = random.range(2, 3);
      if (plate) begin
        set_grid(small_cells, large_cells, 1);
        first_small = 0;
        first_large = small_cells;
      end else begin
        set_grid(large_cells, small_cells, 1);
        first_large = 0;
        first_small = large_cells;
      end
      random_counts(first_large, first_large + large_cells - 1, REGION_CAPACITY / (2 * large_cells),
                    3 * REGION_CAPACITY / (2 * large_cells), REGION_CAPACITY);
      for (int cell_id = first_small; cell_id < first_small + small_cells; cell_id++)
        cell_count[cell_id] = random.range(1, 6);

      what = $sformatf("%s step %0d %s", name, step, plate ? "plate" : "tower");
      for (int cell_id = first_large; cell_id < first_large + large_cells; cell_id++)
        what = {what, $sformatf(" %0d", cell_count[cell_id])};
      what = {what, ", other region"};
      for (int cell_id = first_small; cell_id < first_small + small_cells; cell_id++)
        what = {what, $sformatf(" %0d", cell_count[cell_id])};
      full_load_step(6'h3F, step % 6, what, 0, tail, PORT_SHARES);
      if (tail > worst) worst = tail;
      if (tail - model.pairs_expected > beyond_pairs) beyond_pairs = tail - model.pairs_expected;
    end
    $display("%s: %0d steps, done at most %0d cycles after the last lane word and %0d beyond one per pair, %0.4f %s",
             name, steps, worst, beyond_pairs, lowest_sent_rate, "records sent per port per cycle at least");
  endtask

  // cell of every record of a port, one digit a record, for tower cells of 364 and 404
  // atoms and plate cell 2
  function automatic string port_order(int port);
    case (port)
      0: return "210110100011101110100010111000110110010100010010010101000010011111110110101111110011001111000000101010001010000011101100100110011";
      1: return "00010110001001110011101111100111010011011111101001101001111101011100001010011100010110001001011110100000110001111100010101101110";
      2: return "11110001010011100110101101100001010111010101010001110111010000000000001011011011001100101101110101010100000001111111110100011011";
      3: return "01000011000000011001001111101110001111110010100001111110001111100111110110111101011110000101011100111001100000110101100000100110";
      4: return "01111111100110100110101011011011110001111100111011100011010100111011011000111000111111001010001111000000001001001010011000011001";
      5: return "01011101011000011100101101010110011001000101100000110111111011101111101000100100111101111000001101000111010001110101100011101111";
      default: return "";
    endcase
  endfunction

  function automatic void shuffle_cells(ref int cells [$]);
    int swap;
    int other;
    for (int index = cells.size() - 1; index > 0; index--) begin
      other = random.below(index + 1);
      swap = cells[index];
      cells[index] = cells[other];
      cells[other] = swap;
    end
  endfunction

  // tower cells of 364 and 404 atoms fill the region at K = 3 with their first slots in
  // banks 0 and 1, and every port sends its fixed order of cells; the pulse takes each phase
  // of the rotation, then one idle edge moves the records to the other cycle parity and
  // the pulse takes every phase again
  task automatic port_order_steps(string name);
    longint tail;
    string order;
    string phases;

    phases = "";
    for (int step = 0; step < 2 * ROTATION_CYCLES; step++) begin
      if (step == ROTATION_CYCLES) hold_one_edge();
      set_grid(2, 1, 1);
      cell_shift = 8;
      cell_count[0] = 364;
      cell_count[1] = 404;
      cell_count[2] = 1;
      for (int port = 0; port < 6; port++) begin
        port_cells.cells[port].clear();
        order = port_order(port);
        for (int index = 0; index < order.len(); index++) port_cells.cells[port].add(order.substr(index, index).atoi());
      end
      full_load_step(6'h3F, step % 6, $sformatf("%s step %0d phase %0d", name, step, step % ROTATION_CYCLES), 1, tail,
                     LISTED_CELLS, step % ROTATION_CYCLES);
      phases = {phases, $sformatf(" %0d", first_record_phase)};
    end
    $display("%s: first records at phases%s", name, phases);
  endtask

  // two tower cells of random counts fill the region and the plate atom leads on a random
  // port, with the tower atoms shuffled over the six ports in equal shares; the pulse phase
  // follows the step and every sixth step turns the cycle parity of the records
  task automatic two_cell_random_steps(string name, int steps);
    longint tail;
    longint worst;
    int cells [$];
    int plate_port;
    string what;

    watchdog_cycles = cycle + longint'(steps) * 4000 + 20000;
    worst = 0;
    for (int step = 0; step < steps; step++) begin
      if (step != 0 && step % ROTATION_CYCLES == 0) hold_one_edge();
      set_grid(2, 1, 1);
      cell_shift = 8;
      cell_count[0] = random.range(REGION_CAPACITY / 4, 3 * REGION_CAPACITY / 4);
      cell_count[1] = REGION_CAPACITY - cell_count[0];
      cell_count[2] = 1;
      plate_port = random.below(6);

      cells.delete();
      repeat (cell_count[0]) cells.push_back(0);
      repeat (cell_count[1]) cells.push_back(1);
      shuffle_cells(cells);
      for (int port = 0; port < 6; port++) port_cells.cells[port].clear();
      port_cells.cells[plate_port].add(2);
      foreach (cells[index]) port_cells.cells[index % 6].add(cells[index]);

      what = $sformatf("%s step %0d phase %0d, cells %0d and %0d, plate atom on port %0d", name, step,
                       step % ROTATION_CYCLES, cell_count[0], cell_count[1], plate_port);
      full_load_step(6'h3F, step % 6, what, 0, tail, LISTED_CELLS, step % ROTATION_CYCLES);
      if (tail > worst) worst = tail;
    end
    $display("%s: %0d steps, done at most %0d cycles after the last lane word", name, steps, worst);
  endtask

  task automatic test_full_load();
    int rounds;
    int steps;
    int reset_length;
    int link_delay;

    rounds = 4;
    steps = 120;
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("steps=%d", steps));
    watchdog_cycles = 400000 + 2500 * steps + 2000 * rounds;

    // the rotation cases take a reset of random length and start the links at a random
    // word, so that every seed meets the rotation with other frame positions
    reset_length = 16;
    link_delay = 0;
    if (case_named("port_orders") || case_named("two_cells_random")) begin
      reset_length = 16 + random.below(16);
      link_delay = random.below(FRAME_WORDS);
    end
    apply_reset(1, '1, reset_length);
    wait_cycles(link_delay);
    start_links(6'h3F);

    // 64 tower cells of 4K atoms, so that every cell's first atom lies in bank 0, shuffled
    // over six ports at full load; the last round of each case is the checked step
    if (case_selected("main")) tower_rounds("main", 4 * REGION_BANKS, 4 * REGION_BANKS, 6'h3F, rounds);

    // first banks on banks 0 and 1
    if (case_selected("alternate"))
      tower_rounds("alternate", 4 * REGION_BANKS + 1, 4 * REGION_BANKS - 1, 6'h3F, rounds);

    // two records per cycle, fewer than one region writes
    if (case_selected("four_ports")) tower_rounds("four ports", 4 * REGION_BANKS, 4 * REGION_BANKS, 6'h0F, rounds);

    // cells of 1 and K - 1 atoms in turn put the only slot of every one-atom cell in bank 0,
    // and those records come first; with 2K + 1 and 2K - 1 the last atom of every even cell
    // is left with one slot in bank 0, and those atoms come together; with K - 1 and 1 the
    // bound records are those of the odd cells and come last; the surplus cases send every
    // one-atom record twice while the other cells still hold several slots in its bank
    if (case_selected("one_bank")) tower_rounds("one bank", 1, REGION_BANKS - 1, 6'h3F, 1, EVEN_CELLS_FIRST);
    if (case_selected("last_atoms"))
      tower_rounds("last atoms", 2 * REGION_BANKS + 1, 2 * REGION_BANKS - 1, 6'h3F, 1, EVEN_CELLS_FIRST);
    if (case_selected("one_bank_odd"))
      tower_rounds("one bank, odd cells", REGION_BANKS - 1, 1, 6'h3F, 1, EVEN_CELLS_FIRST);
    if (case_selected("surplus_bound"))
      tower_rounds("surplus bound records", 1, 4 * REGION_BANKS - 1, 6'h3F, 1, SINGLES_TWICE);
    if (case_selected("surplus_bound_odd"))
      tower_rounds("surplus bound records, odd cells", 4 * REGION_BANKS - 1, 1, 6'h3F, 1, SINGLES_TWICE);
    if (case_selected("surplus_bound_late"))
      tower_rounds("surplus bound records, last", 1, 4 * REGION_BANKS - 1, 6'h3F, 1, SINGLES_TWICE_LAST);

    // the same in groups of eight cells, so that a bound queue head whose cell is
    // complete differs from the cell eight places away in every bank
    if (case_selected("surplus_bound_groups"))
      tower_rounds("surplus bound records, groups of eight", 1, 4 * REGION_BANKS - 1, 6'h3F, 1, SINGLES_TWICE, 8);

    // cells of 17 to 45 atoms filling 1,024
    if (eight_bank_case("region")) region_steps("region", steps, 17, 45);

    // the full tower in cell order with atom i on port i mod 6, or shuffled, where at K = 3
    // six ports at full load bring exactly the three records per cycle that a region writes
    if (case_named("cell_order")) tower_rounds("cell order", 4 * REGION_BANKS, 4 * REGION_BANKS, 6'h3F, rounds, CELL_ORDER);
    if (case_named("cell_order_shuffled"))
      tower_rounds("cell order, shuffled", 4 * REGION_BANKS, 4 * REGION_BANKS, 6'h3F, rounds);
    if (case_named("alternate_k"))
      tower_rounds("alternate K", 4 * REGION_BANKS + 1, 4 * REGION_BANKS - 1, 6'h3F, rounds, CELL_ORDER);

    // two cells, each port in runs of four atoms of one cell, ports 2 and 3 starting with cell 1
    if (case_named("two_cells")) two_cell_rounds("two cells", rounds);

    // counts that are not multiples of K move first slots off bank 0
    if (case_named("large_cells")) begin
      steps = 40;
      void'($value$plusargs("steps=%d", steps));
      large_cell_steps("large cells", steps);
    end

    // fixed port orders and random counts of two cells that fill the region, at every
    // phase of the rotation
    if (case_named("port_orders")) port_order_steps("port orders");
    if (case_named("two_cells_random")) begin
      steps = 200;
      void'($value$plusargs("steps=%d", steps));
      two_cell_random_steps("two cells random", steps);
    end

    // 33 cells of 4K + 1 to 11K + 1 atoms average close to REGION_CAPACITY / 33
    if (case_named("region_k")) begin
      region_steps("region K", 12, 4 * REGION_BANKS + 1, 11 * REGION_BANKS + 1);
      $display("region K: at least %0.4f records sent per port per cycle", lowest_sent_rate);
    end
    stop_links();
  endtask

  // test: records after the end of their step

  task automatic test_late_records();
    slot_t atoms [$];
    slot_t late;
    int probes [$];
    packet_t unused;
    packet_t packet;
    int pending [$];
    int target;
    int actual;
    int span;
    int attempts;
    int completing_probe;
    int late_probe;
    int late_probes [$];
    longint start;
    longint late_start;
    longint done_rise;
    longint limit;

    watchdog_cycles = 30000;
    apply_reset(1, '1, 16);
    start_links(6'h3F);

    // a surplus record on port 0, in the mask, reaches its head after the step has ended
    // and must not hold back the commit behind it
    if (case_selected("in_mask")) begin
      set_grid(8, 4, 2);
      port_mask = 6'b000011;
      cell_count[2] = 2;
      cell_count[9] = 1;
      open_step(0, 6'b000011, "step before the late record");
      atoms.delete();
      atoms.push_back(new_atom(2));
      atoms.push_back(new_atom(2));
      atoms.push_back(new_atom(9));
      sender[1].send_packet(atom_packet(1, atoms, 0));
      wait_step_done(3000, "step before the late record");

      late = place_atom(2, POISON_INDEX + next_poison);
      next_poison = (next_poison + 1) % 16'h4000;
      model.late_atom(late);
      atoms.delete();
      atoms.push_back(late);
      sender[0].send_packet(sender[0].make_packet(atoms, probes));
      cell_count[9] = 2;
      void'(send_config(0, -1, unused));
      send_commits(6'b000011);
      expect_no_activation(600);
      pulse_step_start(1);
      wait_activation(100, "step behind a late record on a port in the mask");

      atoms.delete();
      repeat (2) atoms.push_back(new_atom(2));
      repeat (2) atoms.push_back(new_atom(9));
      sender[1].send_packet(atom_packet(1, atoms, 0));
      wait_step_done(3000, "step behind a late record on a port in the mask");
    end

    // a surplus record on port 3, outside the mask, arrives after the step has ended and
    // must not take the slot of cell 3 in the next step
    if (case_selected("outside_mask")) begin
      set_grid(4, 4, 2);
      port_mask = 6'b000001;
      for (int cell_id = 0; cell_id < 5; cell_id++) cell_count[cell_id] = 1;
      open_step(0, 6'b000001, "step before the late record");
      atoms.delete();
      for (int cell_id = 0; cell_id < 5; cell_id++) atoms.push_back(new_atom(cell_id));
      sender[0].send_packet(atom_packet(0, atoms, 0));
      wait_step_done(3000, "step before the late record");

      late = place_atom(3, POISON_INDEX + next_poison);
      next_poison = (next_poison + 1) % 16'h4000;
      model.late_atom(late);
      atoms.delete();
      atoms.push_back(late);
      sender[3].send_packet(sender[3].make_packet(atoms, probes));
      wait_senders(6'b001000, 100);
      open_step(0, 6'b000001, "step after a late record outside the mask");
      atoms.delete();
      for (int cell_id = 0; cell_id < 5; cell_id++) atoms.push_back(new_atom(cell_id));
      sender[0].send_packet(atom_packet(0, atoms, 0));
      wait_step_done(3000, "step after a late record outside the mask");
    end

    // against the barrier rule, port 0 sends an atom right behind its commit; it is
    // classified as plate cell 5 under the running step's four tower cells, and cell 5 is
    // a tower cell of the next step, whose own cell 5 atom must be the one stored
    if (case_selected("misplaced")) begin
      set_grid(4, 4, 2);
      port_mask = 6'b000001;
      cell_count[0] = 1;
      cell_count[5] = 1;
      open_step(0, 6'b000001, "step before the misplaced record");
      atoms.delete();
      atoms.push_back(new_atom(0));
      atoms.push_back(new_atom(5));
      sender[0].send_packet(atom_packet(0, atoms, 0));
      wait_step_done(3000, "step before the misplaced record");

      late = place_atom(5, POISON_INDEX + next_poison);
      next_poison = (next_poison + 1) % 16'h4000;
      model.late_atom(late);
      set_grid(8, 4, 2);
      port_mask = 6'b000001;
      for (int cell_id = 0; cell_id < 64; cell_id++) cell_count[cell_id] = 0;
      cell_count[5] = 1;
      cell_count[9] = 1;
      void'(send_config(0, -1, unused));
      send_commits(6'b000001);
      atoms.delete();
      atoms.push_back(late);
      sender[0].send_packet(sender[0].make_packet(atoms, probes));
      wait_senders(6'b000001, 100);
      pulse_step_start(0);
      wait_activation(4000, "step after the misplaced record");
      next_index = 0;
      atoms.delete();
      atoms.push_back(new_atom(5));
      atoms.push_back(new_atom(9));
      sender[0].send_packet(atom_packet(0, atoms, 0));
      wait_step_done(3000, "step after the misplaced record");
    end

    // against the barrier rule, port 0, in the mask, sends an atom of cell 3 right behind
    // its commit; the atom waits behind the commit and the next step must store its own
    // cell 3 atom instead
    if (case_selected("behind_commit")) begin
      set_grid(4, 4, 2);
      port_mask = 6'b000001;
      for (int cell_id = 0; cell_id < 5; cell_id++) cell_count[cell_id] = 1;
      open_step(0, 6'b000001, "step before the record behind the commit");
      atoms.delete();
      for (int cell_id = 0; cell_id < 5; cell_id++) atoms.push_back(new_atom(cell_id));
      sender[0].send_packet(atom_packet(0, atoms, 0));
      wait_step_done(3000, "step before the record behind the commit");

      late = place_atom(3, POISON_INDEX + next_poison);
      next_poison = (next_poison + 1) % 16'h4000;
      model.late_atom(late);
      send_commits(6'b000001);
      atoms.delete();
      atoms.push_back(late);
      sender[0].send_packet(sender[0].make_packet(atoms, probes));
      wait_senders(6'b000001, 100);
      pulse_step_start(1);
      wait_activation(100, "step after the record behind the commit");
      atoms.delete();
      for (int cell_id = 0; cell_id < 5; cell_id++) atoms.push_back(new_atom(cell_id));
      sender[0].send_packet(atom_packet(0, atoms, 0));
      wait_step_done(3000, "step after the record behind the commit");
    end

    // a surplus atom of cell 3 on port 3, outside the mask, is still on its way to its fifo
    // when the next step starts; step_start comes in the cycle in which region_done rises,
    // and the last word of the surplus packet is sampled in every cycle from 20 cycles
    // before that rise to the cycle before region_done falls, one step each, with the atom
    // in the first slot of its packet and then in the last. A word pulled in cycle c is
    // sampled at the edge that ends cycle c.
    if (case_selected("in_transport")) begin
      set_grid(4, 4, 2);
      port_mask = 6'b000001;
      for (int cell_id = 0; cell_id < 5; cell_id++) cell_count[cell_id] = 1;
      open_step(0, 6'b000001, "first step of the in_transport sweep");
      span = 31;
      for (int last_slot = 0; last_slot < 2 && errors == 0; last_slot++) begin
        pending.delete();
        for (int offset = -20; offset < START_TO_FALL_CYCLES; offset++) pending.push_back(offset);
        attempts = 0;
        while (pending.size() != 0 && attempts < 2 * (20 + START_TO_FALL_CYCLES) && errors == 0) begin
          attempts++;
          target = pending[0];

          // port 0 sends the atoms of cells 0 to 3, then its commit for the next step
          atoms.delete();
          for (int cell_id = 0; cell_id < 4; cell_id++) atoms.push_back(new_atom(cell_id));
          sender[0].send_packet(atom_packet(0, atoms, 0));
          sender[0].send_commit(0);
          wait_senders(6'b000001, 0);

          // port 1's atom of plate cell 4 completes the step; a packet starts at an even
          // frame position, and its last word is pulled 15 cycles after its first
          @(posedge bench_clk);
          #(period_ns / 4.0);
          start = cycle + 4 + (sender[1].position + 4) % 2;
          atoms.delete();
          atoms.push_back(new_atom(4));
          packet = atom_packet(1, atoms, 0);
          completing_probe = take_probe();
          packet.probe[PACKET_SLOTS - 1] = completing_probe;
          packet.start_cycle = start;
          sender[1].send_packet(packet);

          // the surplus packet is placed by the span of the step before, and one idle edge
          // on both lanes of port 3 moves its frame by a word when the parity is wrong
          late_start = start + span + target;
          if ((sender[3].position + late_start - cycle) % 2 != 0) begin
            lane_hold[6] = 1;
            lane_hold[7] = 1;
            @(posedge bench_clk);
            #(period_ns / 4.0);
            lane_hold[6] = 0;
            lane_hold[7] = 0;
          end
          late = place_atom(3, POISON_INDEX + next_poison);
          next_poison = (next_poison + 1) % 16'h4000;
          model.late_atom(late);
          atoms.delete();
          repeat (last_slot * (PACKET_SLOTS - 1)) atoms.push_back(idle_slot());
          atoms.push_back(late);
          late_probe = take_probe();
          late_probes.delete();
          packet = sender[3].make_packet(atoms, late_probes);
          packet.probe[PACKET_SLOTS - 1] = late_probe;
          packet.start_cycle = late_start;
          sender[3].send_packet(packet);

          limit = cycle + 300;
          do begin
            @(posedge bench_clk);
            #(period_ns / 4.0);
          end while (region_done !== 1'b1 && cycle < limit);
          if (region_done !== 1'b1) begin
            fail("a step of the in_transport sweep does not end");
            break;
          end
          done_rise = cycle;
          activation_allowed = 1;
          fall_due = done_rise + START_TO_FALL_CYCLES;
          step_start = 1;
          @(posedge bench_clk);
          #(period_ns / 4.0);
          step_start = 0;
          wait_activation(100, "step after a surplus record in transport");

          actual = int'(sender[3].probe_last[late_probe] - done_rise);
          span = int'(done_rise - sender[1].probe_last[completing_probe]);
          foreach (pending[index])
            if (pending[index] == actual) begin
              pending.delete(index);
              break;
            end
        end
        if (errors == 0 && pending.size() != 0)
          fail($sformatf("in_transport sweep has no step with the surplus packet sampled %0d cycles after the rise of region_done",
                         pending[0]));
      end

      // port 0 sends the last step's five atoms
      atoms.delete();
      for (int cell_id = 0; cell_id < 5; cell_id++) atoms.push_back(new_atom(cell_id));
      sender[0].send_packet(atom_packet(0, atoms, 0));
      wait_step_done(3000, "last step of the in_transport sweep");
    end
    stop_links();
  endtask

  // run

  // power-on reset, asserted at once so that the synchronizers are set without a clock
  initial begin
    #1ps;
    core_rst_n = 0;
    rx_rst_n = '0;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ppm=%d", ppm));
    void'($value$plusargs("case=%s", case_name));
    random = new(longint'(seed));
    for (int port = 0; port < 6; port++) begin
      sender[port] = new(port, longint'(seed) * 64 + port);
      port_restart_at[port] = -1;
      port_skew[port] = 0;
    end
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_mute[lane] = 0;
      rx_data[lane] = '0;
      lane_half_fs[lane] = longint'(period_ns * 1.0e6 / 2.0);
      lane_phase_ps[lane] = 0;
    end
    next_index = 0;
    next_poison = 0;
    next_probe = 10000;

    // only full_load follows NUM_BANKS, so every other test refuses another count
    if (NUM_BANKS != 8 && test_name != "full_load")
      fail($sformatf("test %s is written for NUM_BANKS = 8, the bench is built at %0d", test_name, NUM_BANKS));
    else case (test_name)
      "workload": test_workload();
      "ppm": test_ppm();
      "resets": test_resets();
      "errors": test_errors();
      "capacity": test_capacity();
      "steps": test_steps();
      "backpressure": test_backpressure();
      "scan": test_scan();
      "full_load": test_full_load();
      "late_records": test_late_records();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    if (errors + model.errors + monitor.errors() != 0) finish_run();
    $display("%s: %0d steps, %0d pairs, %0d cycles", test_name, model.steps_activated, monitor.pairs, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule

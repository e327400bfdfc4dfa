// the size parameter, which a testbench build may set by the macro
`ifndef MOOREA_NUM_BANKS
`define MOOREA_NUM_BANKS 8
`endif

module moorea_imp #(
  parameter int NUM_BANKS = `MOOREA_NUM_BANKS
) (
  input  logic        rx_clk_0,
  input  logic        rx_rst_n_0,
  input  logic        rx_valid_0,
  input  logic [31:0] rx_data_0,
  input  logic        rx_clk_1,
  input  logic        rx_rst_n_1,
  input  logic        rx_valid_1,
  input  logic [31:0] rx_data_1,
  input  logic        rx_clk_2,
  input  logic        rx_rst_n_2,
  input  logic        rx_valid_2,
  input  logic [31:0] rx_data_2,
  input  logic        rx_clk_3,
  input  logic        rx_rst_n_3,
  input  logic        rx_valid_3,
  input  logic [31:0] rx_data_3,
  input  logic        rx_clk_4,
  input  logic        rx_rst_n_4,
  input  logic        rx_valid_4,
  input  logic [31:0] rx_data_4,
  input  logic        rx_clk_5,
  input  logic        rx_rst_n_5,
  input  logic        rx_valid_5,
  input  logic [31:0] rx_data_5,
  input  logic        rx_clk_6,
  input  logic        rx_rst_n_6,
  input  logic        rx_valid_6,
  input  logic [31:0] rx_data_6,
  input  logic        rx_clk_7,
  input  logic        rx_rst_n_7,
  input  logic        rx_valid_7,
  input  logic [31:0] rx_data_7,
  input  logic        rx_clk_8,
  input  logic        rx_rst_n_8,
  input  logic        rx_valid_8,
  input  logic [31:0] rx_data_8,
  input  logic        rx_clk_9,
  input  logic        rx_rst_n_9,
  input  logic        rx_valid_9,
  input  logic [31:0] rx_data_9,
  input  logic        rx_clk_10,
  input  logic        rx_rst_n_10,
  input  logic        rx_valid_10,
  input  logic [31:0] rx_data_10,
  input  logic        rx_clk_11,
  input  logic        rx_rst_n_11,
  input  logic        rx_valid_11,
  input  logic [31:0] rx_data_11,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         step_start,
  output logic         region_done,
  output logic [127:0] pair_tower_data,
  output logic         pair_tower_valid,
  input  logic         pair_tower_ready,
  output logic [127:0] pair_plate_data,
  output logic         pair_plate_valid,
  input  logic         pair_plate_ready,
  input  logic         scan_clk,
  input  logic         scan_mode,
  // the flow stitches the chains, so the rtl leaves these unused
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_enable,
  input  logic [23:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [23:0]  scan_out
);

  localparam int NUM_LANES = moorea_pkg::NUM_LANES;
  localparam int NUM_PORTS = moorea_pkg::NUM_PORTS;

  assign scan_out = '0;

  // lane pins
  logic [NUM_LANES-1:0]       rx_clk_pin;
  logic [NUM_LANES-1:0]       rx_rst_n_pin;
  logic [NUM_LANES-1:0]       rx_valid_pin;
  logic [NUM_LANES-1:0][31:0] rx_data_pin;

  assign rx_clk_pin = {rx_clk_11, rx_clk_10, rx_clk_9, rx_clk_8, rx_clk_7, rx_clk_6, rx_clk_5, rx_clk_4, rx_clk_3, rx_clk_2, rx_clk_1, rx_clk_0};
  assign rx_rst_n_pin = {rx_rst_n_11, rx_rst_n_10, rx_rst_n_9, rx_rst_n_8, rx_rst_n_7, rx_rst_n_6, rx_rst_n_5, rx_rst_n_4, rx_rst_n_3, rx_rst_n_2, rx_rst_n_1, rx_rst_n_0};
  assign rx_valid_pin = {rx_valid_11, rx_valid_10, rx_valid_9, rx_valid_8, rx_valid_7, rx_valid_6, rx_valid_5, rx_valid_4, rx_valid_3, rx_valid_2, rx_valid_1, rx_valid_0};
  assign rx_data_pin[0] = rx_data_0;
  assign rx_data_pin[1] = rx_data_1;
  assign rx_data_pin[2] = rx_data_2;
  assign rx_data_pin[3] = rx_data_3;
  assign rx_data_pin[4] = rx_data_4;
  assign rx_data_pin[5] = rx_data_5;
  assign rx_data_pin[6] = rx_data_6;
  assign rx_data_pin[7] = rx_data_7;
  assign rx_data_pin[8] = rx_data_8;
  assign rx_data_pin[9] = rx_data_9;
  assign rx_data_pin[10] = rx_data_10;
  assign rx_data_pin[11] = rx_data_11;

  // core clock and reset
  logic core_clock;
  logic core_reset;

  clock_mux u_core_clock_mux (
    .clk_func (core_clk),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk_out  (core_clock)
  );

  reset_sync u_core_reset_sync (
    .clk        (core_clock),
    .reset_n_in (core_rst_n),
    .reset_out  (core_reset)
  );

  // lanes
  logic [NUM_LANES-1:0]       rx_clock;
  logic [NUM_LANES-1:0]       rx_reset;
  logic [NUM_LANES-1:0]       lane_reset;
  logic [NUM_LANES-1:0]       lane_read;
  logic [NUM_LANES-1:0]       lane_available;
  logic [NUM_LANES-1:0][32:0] lane_word;

  logic [NUM_LANES-1:0]       lane_reset_request;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic        buffer_full;
    logic        buffer_write;
    logic [32:0] buffer_word;

    clock_mux u_rx_clock_mux (
      .clk_func (rx_clk_pin[lane]),
      .clk_scan (scan_clk),
      .select   (scan_mode),
      .clk_out  (rx_clock[lane])
    );

    // A core reset also clears the write side, so both sides of the buffer always
    // leave reset empty.
    reset_sync u_rx_reset_sync (
      .clk        (rx_clock[lane]),
      .reset_n_in (rx_rst_n_pin[lane] & core_rst_n),
      .reset_out  (rx_reset[lane])
    );

    // The lane reset reaches the core through a plain synchronizer, so it is
    // asserted and released on core_clk edges.
    bit_sync #(.WIDTH(1)) u_lane_reset_sync (
      .clk   (core_clock),
      .reset (core_reset),
      .d     (~rx_rst_n_pin[lane]),
      .q     (lane_reset_request[lane])
    );

    // registered copies for each lane and port keep the core reset's fan-out local
    always_ff @(posedge core_clock) begin
      lane_reset[lane] <= lane_reset_request[lane] | core_reset;
    end

    lane_receive #(.LANE(lane)) u_lane_receive (
      .clk          (rx_clock[lane]),
      .reset        (rx_reset[lane]),
      .rx_valid     (rx_valid_pin[lane]),
      .rx_data      (rx_data_pin[lane]),
      .buffer_full  (buffer_full),
      .buffer_write (buffer_write),
      .buffer_word  (buffer_word)
    );

    lane_buffer u_lane_buffer (
      .write_clk      (rx_clock[lane]),
      .write_reset    (rx_reset[lane]),
      .write_enable   (buffer_write),
      .write_word     (buffer_word),
      .write_full     (buffer_full),
      .read_clk       (core_clock),
      .read_reset     (lane_reset[lane]),
      .read_enable    (lane_read[lane]),
      .read_available (lane_available[lane]),
      .read_word      (lane_word[lane])
    );
  end

  // ports
  logic [NUM_PORTS-1:0]        port_reset;
  logic [NUM_PORTS-1:0]        config_write;
  logic [NUM_PORTS-1:0][7:0]   config_address;
  logic [NUM_PORTS-1:0][31:0]  config_data;
  logic [NUM_PORTS-1:0]        record_valid;
  logic [NUM_PORTS-1:0][128:0] record;
  logic [NUM_PORTS-1:0]        record_commit;
  logic [NUM_PORTS-1:0]        record_rewind;
  moorea_pkg::region_config_t  active_config;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    logic         slot_valid;
    logic [127:0] slot_data;
    logic         slot_count_ok;
    logic         packet_commit;
    logic         packet_rewind;

    always_ff @(posedge core_clock) begin
      port_reset[port] <= lane_reset_request[2 * port] | lane_reset_request[2 * port + 1] | core_reset;
    end

    port_deskew #(.PORT(port)) u_port_deskew (
      .clk              (core_clock),
      .reset            (port_reset[port]),
      .lane_a_available (lane_available[2 * port]),
      .lane_a_read      (lane_read[2 * port]),
      .lane_a_word      (lane_word[2 * port]),
      .lane_b_available (lane_available[2 * port + 1]),
      .lane_b_read      (lane_read[2 * port + 1]),
      .lane_b_word      (lane_word[2 * port + 1]),
      .slot_valid       (slot_valid),
      .slot_data        (slot_data),
      .slot_count_ok    (slot_count_ok),
      .packet_commit    (packet_commit),
      .packet_rewind    (packet_rewind),
      .config_write     (config_write[port]),
      .config_address   (config_address[port]),
      .config_data      (config_data[port])
    );

    region_classifier u_region_classifier (
      .clk           (core_clock),
      .reset         (port_reset[port]),
      .active_config (active_config),
      .slot_valid    (slot_valid),
      .slot_data     (slot_data),
      .slot_count_ok (slot_count_ok),
      .packet_commit (packet_commit),
      .packet_rewind (packet_rewind),
      .record_valid  (record_valid[port]),
      .record        (record[port]),
      .record_commit (record_commit[port]),
      .record_rewind (record_rewind[port])
    );
  end

  // configuration and step control
  logic                 step_activate;
  logic                 expected_parity;
  logic [NUM_PORTS-1:0] port_committed;
  logic [63:0][10:0]    cell_expected;
  logic [63:0][10:0]     cell_base;

  register_file #(.NUM_BANKS(NUM_BANKS)) u_register_file (
    .clk             (core_clock),
    .reset           (core_reset),
    .config_write    (config_write),
    .config_address  (config_address),
    .config_data     (config_data),
    .step_start      (step_start),
    .port_committed  (port_committed),
    .region_done     (region_done),
    .step_activate   (step_activate),
    .expected_parity (expected_parity),
    .active_config   (active_config),
    .cell_expected   (cell_expected),
    .cell_base       (cell_base)
  );

  // crossbar and banks
  logic [NUM_BANKS-1:0]        bank_write;
  logic [NUM_BANKS-1:0][7:0]   bank_write_row;
  logic [NUM_BANKS-1:0][127:0] bank_write_data;
  logic [NUM_BANKS-1:0]        bank_write_next;
  logic [NUM_BANKS-1:0]        bank_read;
  logic [NUM_BANKS-1:0][7:0]   bank_read_row;
  logic [NUM_BANKS-1:0][127:0] bank_read_data;
  logic [63:0]                 cell_complete;

  import_crossbar #(.NUM_BANKS(NUM_BANKS)) u_import_crossbar (
    .clk             (core_clock),
    .reset           (core_reset),
    .port_reset      (port_reset),
    .record_valid    (record_valid),
    .record          (record),
    .record_commit   (record_commit),
    .record_rewind   (record_rewind),
    .step_running    (~region_done),
    .step_activate   (step_activate),
    .expected_parity (expected_parity),
    .port_committed  (port_committed),
    .cell_expected   (cell_expected),
    .cell_base       (cell_base),
    .bank_write      (bank_write),
    .bank_write_row  (bank_write_row),
    .bank_write_data (bank_write_data),
    .bank_write_next (bank_write_next),
    .cell_complete   (cell_complete)
  );

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    atom_bank u_atom_bank (
      .clk        (core_clock),
      .write      (bank_write[bank]),
      .write_row  (bank_write_row[bank]),
      .write_data (bank_write_data[bank]),
      .read       (bank_read[bank]),
      .read_row   (bank_read_row[bank]),
      .read_data  (bank_read_data[bank])
    );
  end

  // pair sweep
  pair_scheduler #(.NUM_BANKS(NUM_BANKS)) u_pair_scheduler (
    .clk              (core_clock),
    .reset            (core_reset),
    .step_activate    (step_activate),
    .cell_complete    (cell_complete),
    .cell_expected    (cell_expected),
    .cell_base        (cell_base),
    .tower_cells      (active_config.tower_cells),
    .bank_write_next  (bank_write_next),
    .bank_read        (bank_read),
    .bank_read_row    (bank_read_row),
    .bank_read_data   (bank_read_data),
    .pair_tower_data  (pair_tower_data),
    .pair_tower_valid (pair_tower_valid),
    .pair_tower_ready (pair_tower_ready),
    .pair_plate_data  (pair_plate_data),
    .pair_plate_valid (pair_plate_valid),
    .pair_plate_ready (pair_plate_ready),
    .region_done      (region_done)
  );

endmodule

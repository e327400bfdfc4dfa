`timescale 1ps / 1fs

module four_state_tb;

  localparam int CORE_PERIOD = 888;
  localparam int SLOWEST_PERIOD = 889;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 200;
  localparam int NUM_LANES = 12;

  logic                 core_clk = 1'b0;
  logic                 core_rst_n = 1'b1;
  logic [NUM_LANES-1:0] rx_clk = '0;
  logic [NUM_LANES-1:0] rx_rst_n = '1;
  logic [NUM_LANES-1:0] rx_valid = '0;
  logic [31:0]          rx_data [NUM_LANES];
  logic                 step_start = 1'b0;
  logic                 pair_tower_ready = 1'b1;
  logic                 pair_plate_ready = 1'b1;
  logic                 scan_clk = 1'b0;
  logic                 scan_mode = 1'b0;
  logic                 scan_enable = 1'b0;
  logic [23:0]          scan_in = '0;

  wire                  region_done;
  wire [127:0]          pair_tower_data;
  wire                  pair_tower_valid;
  wire [127:0]          pair_plate_data;
  wire                  pair_plate_valid;
  wire [23:0]           scan_out;

  // clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #5000 scan_clk = ~scan_clk;

  // lane clocks at 887 to 889 ps with their own phases
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_rx_clock
    localparam real HALF_PERIOD = (CORE_PERIOD - 1 + lane % 3) / 2.0;
    initial begin
      #(37 * lane + 11);
      forever #(HALF_PERIOD) rx_clk[lane] = ~rx_clk[lane];
    end
    initial rx_data[lane] = 32'h0;
  end

  moorea_imp dut (
    .rx_clk_0 (rx_clk[0]),   .rx_rst_n_0 (rx_rst_n[0]),   .rx_valid_0 (rx_valid[0]),   .rx_data_0 (rx_data[0]),
    .rx_clk_1 (rx_clk[1]),   .rx_rst_n_1 (rx_rst_n[1]),   .rx_valid_1 (rx_valid[1]),   .rx_data_1 (rx_data[1]),
    .rx_clk_2 (rx_clk[2]),   .rx_rst_n_2 (rx_rst_n[2]),   .rx_valid_2 (rx_valid[2]),   .rx_data_2 (rx_data[2]),
    .rx_clk_3 (rx_clk[3]),   .rx_rst_n_3 (rx_rst_n[3]),   .rx_valid_3 (rx_valid[3]),   .rx_data_3 (rx_data[3]),
    .rx_clk_4 (rx_clk[4]),   .rx_rst_n_4 (rx_rst_n[4]),   .rx_valid_4 (rx_valid[4]),   .rx_data_4 (rx_data[4]),
    .rx_clk_5 (rx_clk[5]),   .rx_rst_n_5 (rx_rst_n[5]),   .rx_valid_5 (rx_valid[5]),   .rx_data_5 (rx_data[5]),
    .rx_clk_6 (rx_clk[6]),   .rx_rst_n_6 (rx_rst_n[6]),   .rx_valid_6 (rx_valid[6]),   .rx_data_6 (rx_data[6]),
    .rx_clk_7 (rx_clk[7]),   .rx_rst_n_7 (rx_rst_n[7]),   .rx_valid_7 (rx_valid[7]),   .rx_data_7 (rx_data[7]),
    .rx_clk_8 (rx_clk[8]),   .rx_rst_n_8 (rx_rst_n[8]),   .rx_valid_8 (rx_valid[8]),   .rx_data_8 (rx_data[8]),
    .rx_clk_9 (rx_clk[9]),   .rx_rst_n_9 (rx_rst_n[9]),   .rx_valid_9 (rx_valid[9]),   .rx_data_9 (rx_data[9]),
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

  int unknown_cycles = 0;

  initial begin
    $timeformat(-12, 0, " ps", 0);

    // every reset low together for the minimum length, counted in the slowest clock
    #1300;
`ifndef SKIP_RESET
    core_rst_n = 1'b0;
    rx_rst_n = '0;
`endif
    #(RESET_CYCLES * SLOWEST_PERIOD + 1);
    core_rst_n = 1'b1;
    rx_rst_n = '1;

    // reset_sync and bit_sync release take two cycles of their own clock
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      // the reduction is x when any bit is x or z; $isunknown of a concatenation of
      // nets reports 1 in this simulator
      if ((^{region_done, pair_tower_valid, pair_plate_valid}) === 1'bx) begin
        if (unknown_cycles < 5) begin
          $display("four_state: unknown control output at %0t: region_done=%b pair_tower_valid=%b pair_plate_valid=%b",
                   $time, region_done, pair_tower_valid, pair_plate_valid);
        end
        unknown_cycles++;
      end
    end

    $display("four_state: %0d of %0d checked cycles had an unknown control output", unknown_cycles, CHECK_CYCLES);
    if (unknown_cycles == 0) begin
      $display("four_state: 1 passed, 0 failed");
    end else begin
      $display("four_state: 0 passed, 1 failed");
    end
    $finish;
  end

endmodule

module register_file
  import moorea_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [5:0]       config_write,
  input  logic [5:0][7:0]  config_address,
  input  logic [5:0][31:0] config_data,
  input  logic             step_start,
  input  logic [5:0]       port_committed,
  input  logic             region_done,
  output logic             step_activate,
  output logic             expected_parity,
  output region_config_t   active_config,
  output logic [63:0][10:0] cell_expected,
  output logic [63:0][10:0]  cell_base
);

  localparam int K = NUM_BANKS / 2;
  localparam int CAPACITY = K * 256;

  // write capture, the config buses come down the leg from the ports
  logic [5:0]       write_q;
  logic [5:0][7:0]  address_q;
  logic [5:0][31:0] data_q;
  logic             any_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_q <= '0;
    end else begin
      write_q <= config_write;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= config_address;
    data_q <= config_data;
  end

  assign any_write = |write_q;

  // write select, the highest port wins on one register
  logic [14:0]       word_write;
  logic [14:0][31:0] word_data;
  logic [4:0]        field_write;
  logic [4:0][31:0]  field_data;
  logic [63:0]       expected_write;
  logic [63:0][10:0] expected_data;

  function automatic logic [7:0] word_address(input int index);
    if (index < 6) begin
      return ADDR_TOWER_BOX + 8'(index);
    end else if (index < 12) begin
      return ADDR_PLATE_BOX + 8'(index - 6);
    end else begin
      return ADDR_ORIGIN + 8'(index - 12);
    end
  endfunction

  // each port's address is predecoded once, as two one-hot nibbles
  logic [5:0][15:0] address_high;
  logic [5:0][15:0] address_low;

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      address_high[p] = write_q[p] ? 16'd1 << address_q[p][7:4] : '0;
      address_low[p] = 16'd1 << address_q[p][3:0];
    end
  end

  function automatic logic [5:0] port_hit(input logic [7:0] address);
    logic [5:0] hit;
    for (int p = 0; p < 6; p++) begin
      hit[p] = address_high[p][address[7:4]] && address_low[p][address[3:0]];
    end
    return hit;
  endfunction

  function automatic logic [5:0] highest(input logic [5:0] hit);
    logic [5:0] pick;
    for (int p = 0; p < 6; p++) begin
      pick[p] = hit[p] && (hit >> (p + 1)) == '0;
    end
    return pick;
  endfunction

  always_comb begin
    for (int w = 0; w < 15; w++) begin
      logic [5:0] pick;
      pick = highest(port_hit(word_address(w)));
      word_write[w] = |pick;
      word_data[w] = '0;
      for (int p = 0; p < 6; p++) begin
        word_data[w] = word_data[w] | (data_q[p] & {32{pick[p]}});
      end
    end

    for (int f = 0; f < 5; f++) begin
      logic [5:0] pick;
      pick = highest(port_hit(ADDR_CELL_SHIFT + 8'(f)));
      field_write[f] = |pick;
      field_data[f] = '0;
      for (int p = 0; p < 6; p++) begin
        field_data[f] = field_data[f] | (data_q[p] & {32{pick[p]}});
      end
    end

    for (int c = 0; c < 64; c++) begin
      logic [5:0] pick;
      pick = highest(port_hit(ADDR_EXPECTED + 8'(c)));
      expected_write[c] = |pick;
      expected_data[c] = '0;
      for (int p = 0; p < 6; p++) begin
        expected_data[c] = expected_data[c] | (data_q[p][10:0] & {11{pick[p]}});
      end
    end
  end

  // shadow registers, one clock gate per word and per cell
  logic [14:0][31:0] shadow_word;
  logic [4:0]        shadow_cell_shift;
  logic [6:0]        shadow_tower_cells;
  logic [3:0]        shadow_plate_nx;
  logic [3:0]        shadow_plate_ny;
  logic [5:0]        shadow_port_mask;
  logic [63:0][10:0] shadow_expected;
  logic [63:0][10:0] shadow_base;

  for (genvar w = 0; w < 15; w++) begin : g_word
    logic        gated_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (word_write[w] || reset),
      .test_enable (1'b0),
      .gated_clk   (gated_clk)
    );

    // the write strobes clear at the first edge of a reset, so the word data is zero and
    // the shadow clears at the next edge without a reset term of its own
    always_ff @(posedge gated_clk) begin
      value <= word_data[w];
    end

    assign shadow_word[w] = value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_cell_shift <= '0;
      shadow_tower_cells <= '0;
      shadow_plate_nx <= '0;
      shadow_plate_ny <= '0;
      shadow_port_mask <= '0;
    end else begin
      if (field_write[0]) begin
        shadow_cell_shift <= field_data[0][4:0];
      end
      if (field_write[1]) begin
        shadow_tower_cells <= field_data[1][6:0];
      end
      if (field_write[2]) begin
        shadow_plate_nx <= field_data[2][3:0];
      end
      if (field_write[3]) begin
        shadow_plate_ny <= field_data[3][3:0];
      end
      if (field_write[4]) begin
        shadow_port_mask <= field_data[4][5:0];
      end
    end
  end

  for (genvar c = 0; c < 64; c++) begin : g_expected
    logic        gated_clk;
    logic [10:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (expected_write[c] || reset),
      .test_enable (1'b0),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= expected_data[c];
    end

    assign shadow_expected[c] = value;
  end

  // base recomputation, four cells per cycle in three stages (fetch, group sums, totals).
  // Any write, or a reset, clears the totals and restarts it from cell 0.
  logic             read_busy;
  logic [3:0]       read_group;
  logic [15:0]      read_select;
  logic             fetch_valid;
  logic [3:0]       fetch_group;
  logic [3:0][10:0] fetch_expected;
  logic [3:0]       fetch_tower;
  logic             sum_valid;
  logic [3:0]       sum_group;
  logic [3:0]       sum_tower;
  logic [16:0]      tower_total;
  logic [16:0]      plate_total;
  logic             recompute_done;
  logic             config_ready;

  always_ff @(posedge clk) begin
    if (reset || any_write) begin
      read_busy <= 1'b1;
      read_group <= '0;
      read_select <= 16'd1;
      fetch_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      fetch_valid <= read_busy;
      sum_valid <= fetch_valid;
      if (read_busy) begin
        read_group <= read_group + 4'd1;
        read_select <= {read_select[14:0], 1'b0};
        read_busy <= read_group != 4'd15;
      end
    end
  end

  // the group is selected by a one-hot pointer, so no select bit fans out to all 64 cells
  logic [3:0][10:0] read_expected;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_expected[k] = '0;
      for (int g = 0; g < 16; g++) begin
        read_expected[k] = read_expected[k] | (shadow_expected[4 * g + k] & {11{read_select[g]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_group <= read_group;
    fetch_expected <= read_expected;
    for (int k = 0; k < 4; k++) begin
      fetch_tower[k] <= 7'({read_group, 2'(k)}) < shadow_tower_cells;
    end
  end

  // running sums inside the group, so the last stage adds one term to each total
  logic [3:0][12:0] fetch_tower_sum;
  logic [3:0][12:0] fetch_plate_sum;
  logic [3:0][12:0] sum_tower_before;
  logic [3:0][12:0] sum_plate_before;
  logic [12:0]      sum_tower_group;
  logic [12:0]      sum_plate_group;

  always_comb begin
    fetch_tower_sum[0] = '0;
    fetch_plate_sum[0] = '0;
    for (int k = 1; k < 4; k++) begin
      fetch_tower_sum[k] = fetch_tower_sum[k - 1] + (fetch_tower[k - 1] ? 13'(fetch_expected[k - 1]) : '0);
      fetch_plate_sum[k] = fetch_plate_sum[k - 1] + (fetch_tower[k - 1] ? '0 : 13'(fetch_expected[k - 1]));
    end
  end

  always_ff @(posedge clk) begin
    sum_group <= fetch_group;
    sum_tower <= fetch_tower;
    sum_tower_before <= fetch_tower_sum;
    sum_plate_before <= fetch_plate_sum;
    sum_tower_group <= fetch_tower_sum[3] + (fetch_tower[3] ? 13'(fetch_expected[3]) : '0);
    sum_plate_group <= fetch_plate_sum[3] + (fetch_tower[3] ? '0 : 13'(fetch_expected[3]));
  end

  logic [3:0][16:0] group_base;
  logic [16:0]      tower_end;
  logic [16:0]      plate_end;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      group_base[k] = sum_tower[k] ? tower_total + 17'(sum_tower_before[k]) : plate_total + 17'(sum_plate_before[k]);
    end
    tower_end = tower_total + 17'(sum_tower_group);
    plate_end = plate_total + 17'(sum_plate_group);
  end

  always_ff @(posedge clk) begin
    if (reset || any_write) begin
      tower_total <= '0;
      plate_total <= '0;
    end else if (sum_valid) begin
      tower_total <= tower_end;
      plate_total <= plate_end;
    end
  end

  // a base above the region fits only when the configuration is refused, so eleven bits
  // cover a region of up to 1,280 slots
  for (genvar g = 0; g < 16; g++) begin : g_base
    logic             gated_clk;
    logic [3:0][10:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((sum_valid && sum_group == 4'(g)) || reset),
      .test_enable (1'b0),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      for (int k = 0; k < 4; k++) begin
        if (reset) begin
          value[k] <= '0;
        end else begin
          value[k] <= group_base[k][10:0];
        end
      end
    end

    assign shadow_base[4 * g +: 4] = value;
  end

  always_ff @(posedge clk) begin
    if (reset || any_write) begin
      recompute_done <= 1'b0;
      config_ready <= 1'b0;
    end else begin
      if (sum_valid && sum_group == 4'd15) begin
        recompute_done <= 1'b1;
      end
      config_ready <= recompute_done && tower_total <= 17'(CAPACITY) && plate_total <= 17'(CAPACITY);
    end
  end

  // step control
  logic step_start_q;
  logic start_allowed_q;
  logic start_pending;
  logic all_committed;
  logic activate;

  assign all_committed = &(port_committed | ~shadow_port_mask);

  // no write may land in the cycle before activation, so that the copied shadow matches
  // the configuration that config_ready covers
  assign activate = start_pending && config_ready && !any_write && all_committed && !step_activate;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_start_q <= 1'b0;
      start_allowed_q <= 1'b0;
      start_pending <= 1'b0;
      step_activate <= 1'b0;
      expected_parity <= 1'b0;
    end else begin
      // the pin is registered alone and judged against region_done of its own cycle; a
      // pulse in the activation cycle is taken by that activation
      step_start_q <= step_start;
      start_allowed_q <= region_done && !step_activate;
      step_activate <= activate;
      if (step_activate) begin
        start_pending <= 1'b0;
      end else if (step_start_q && start_allowed_q) begin
        start_pending <= 1'b1;
      end
      if (step_activate) begin
        expected_parity <= !expected_parity;
      end
    end
  end

  // active registers, copied from the shadow at activation
  function automatic box_t make_box(input logic [5:0][31:0] words);
    box_t box;
    box.x_min = words[0];
    box.x_max = words[1];
    box.y_min = words[2];
    box.y_max = words[3];
    box.z_min = words[4];
    box.z_max = words[5];
    return box;
  endfunction

  logic active_clk;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (step_activate || reset),
    .test_enable (1'b0),
    .gated_clk   (active_clk)
  );

  region_config_t shadow_config;
  region_config_t active_inverted;

  always_comb begin
    shadow_config.tower_box = make_box(shadow_word[5:0]);
    shadow_config.plate_box = make_box(shadow_word[11:6]);
    shadow_config.origin_x = shadow_word[12];
    shadow_config.origin_y = shadow_word[13];
    shadow_config.origin_z = shadow_word[14];
    shadow_config.cell_shift = shadow_cell_shift;
    shadow_config.tower_cells = shadow_tower_cells;
    shadow_config.plate_nx = shadow_plate_nx;
    shadow_config.plate_ny = shadow_plate_ny;
    shadow_config.port_mask = shadow_port_mask;
  end

  // kept inverted, because the library's flip-flops have an inverted output only
  always_ff @(posedge active_clk) begin
    active_inverted <= ~shadow_config;
  end

  assign active_config = ~active_inverted;

  for (genvar g = 0; g < 8; g++) begin : g_active_cells
    logic             gated_clk;
    logic [7:0][10:0] expected_value;
    logic [7:0][10:0] base_value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (step_activate || reset),
      .test_enable (1'b0),
      .gated_clk   (gated_clk)
    );

    // The shadow is cleared by the second edge of a reset, and the active copy takes it
    // at a later edge of the same reset, whose minimum length is four cycles. The copy is
    // kept inverted, because the library's flip-flops have an inverted output only.
    always_ff @(posedge gated_clk) begin
      expected_value <= ~shadow_expected[8 * g +: 8];
      base_value <= ~shadow_base[8 * g +: 8];
    end

    assign cell_expected[8 * g +: 8] = ~expected_value;
    assign cell_base[8 * g +: 8] = ~base_value;
  end

endmodule

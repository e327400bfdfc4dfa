module import_crossbar #(
  parameter int NUM_BANKS = 8
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic [5:0]                  port_reset,
  input  logic [5:0]                  record_valid,
  input  logic [5:0][128:0]           record,
  input  logic [5:0]                  record_commit,
  input  logic [5:0]                  record_rewind,
  input  logic                        step_running,
  input  logic                        step_activate,
  input  logic                        expected_parity,
  output logic [5:0]                  port_committed,
  input  logic [63:0][10:0]           cell_expected,
  input  logic [63:0][9:0]            cell_base,
  output logic [NUM_BANKS-1:0]        bank_write,
  output logic [NUM_BANKS-1:0][7:0]   bank_write_row,
  output logic [NUM_BANKS-1:0][127:0] bank_write_data,
  output logic [NUM_BANKS-1:0][5:0]   bank_write_cell,
  output logic [NUM_BANKS-1:0]        bank_write_next
);

  localparam int K = NUM_BANKS / 2;
  localparam int BANK_BITS = $clog2(K);
  localparam int SLOT_WIDTH = $clog2(K * 256);

  logic [5:0]                 half_valid;
  logic [5:0]                 half_second;
  logic [5:0][64:0]           half_data;
  logic [5:0]                 half_commit;
  logic [5:0]                 half_rewind;
  logic [5:0]                 head_valid;
  logic [5:0]                 head_commit;
  logic [5:0]                 head_parity;
  logic [5:0]                 head_count_ok;
  logic [5:0]                 head_region;
  logic [5:0][5:0]            head_cell;
  logic [5:0][63:0]           head_cell_select;
  logic [5:0][127:0]          head_data;
  logic [5:0]                 pop;
  logic [5:0][1:0]            next_region;
  logic [5:0][1:0][5:0]       next_cell;

  // transport down the leg and record fifos
  for (genvar port = 0; port < 6; port++) begin : g_port
    record_transport u_transport (
      .clk           (clk),
      .reset         (reset),
      .port_reset    (port_reset[port]),
      .record_valid  (record_valid[port]),
      .record        (record[port]),
      .record_commit (record_commit[port]),
      .record_rewind (record_rewind[port]),
      .half_valid    (half_valid[port]),
      .half_second   (half_second[port]),
      .half_data     (half_data[port]),
      .half_commit   (half_commit[port]),
      .half_rewind   (half_rewind[port])
    );

    record_fifo u_fifo (
      .clk              (clk),
      .reset            (reset),
      .port_reset       (port_reset[port]),
      .half_valid       (half_valid[port]),
      .half_second      (half_second[port]),
      .half_data        (half_data[port]),
      .half_commit      (half_commit[port]),
      .half_rewind      (half_rewind[port]),
      .pop              (pop[port]),
      .head_valid       (head_valid[port]),
      .head_commit      (head_commit[port]),
      .head_parity      (head_parity[port]),
      .head_count_ok    (head_count_ok[port]),
      .head_region      (head_region[port]),
      .head_cell        (head_cell[port]),
      .head_cell_select (head_cell_select[port]),
      .head_data        (head_data[port]),
      .next_region      (next_region[port]),
      .next_cell        (next_cell[port])
    );
  end

  // step control
  logic initialize;
  logic allocation_enable;

  // mod_slot is loaded from the active bases, which change at the activation edge, so
  // allocation starts one cycle after that
  always_ff @(posedge clk) begin
    if (reset) begin
      initialize <= 1'b0;
      allocation_enable <= 1'b0;
    end else begin
      initialize <= step_activate;
      allocation_enable <= step_running && !step_activate;
    end
  end

  // commits at the fifo heads
  logic [5:0] commit_good;
  logic [5:0] commit_valid;
  logic [5:0] commit_refused;
  logic [5:0] request;
  logic [5:0] grant;

  assign commit_good = ~(head_parity ^ {6{expected_parity}}) & head_count_ok;
  assign commit_valid = head_valid & head_commit & commit_good;
  assign commit_refused = head_valid & head_commit & ~commit_good;
  assign request = head_valid & ~head_commit & {6{allocation_enable}};
  assign pop = grant | commit_refused | (commit_valid & {6{step_activate}});

  always_ff @(posedge clk) begin
    if (reset) begin
      port_committed <= '0;
    end else begin
      port_committed <= commit_valid & ~pop;
    end
  end

  // allocation
  logic [5:0][BANK_BITS-1:0] grant_bank;
  logic [5:0][2:0]           grant_rank;

  bank_allocator #(
    .NUM_BANKS (NUM_BANKS)
  ) u_allocator (
    .clk                 (clk),
    .reset               (reset),
    .initialize          (initialize),
    .cell_base           (cell_base),
    .request             (request),
    .request_cell_select (head_cell_select),
    .pop                 (pop),
    .next_region         (next_region),
    .next_cell           (next_cell),
    .grant               (grant),
    .grant_bank          (grant_bank),
    .grant_rank          (grant_rank)
  );

  logic [5:0]                 alloc_valid;
  logic [5:0]                 alloc_region;
  logic [5:0][BANK_BITS-1:0]  alloc_bank;
  logic [5:0][2:0]            alloc_rank;
  logic [5:0][5:0]            alloc_cell;
  logic [5:0][127:0]          alloc_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_valid <= '0;
    end else begin
      alloc_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    alloc_region <= head_region;
    alloc_bank <= grant_bank;
    alloc_rank <= grant_rank;
    alloc_cell <= head_cell;
    alloc_data <= head_data;
  end

  // address stage. Each cell keeps its next slot and the slots it has left, so a head
  // needs two cell lookups and the drop test compares against its small rank.
  logic [63:0][SLOT_WIDTH:0]  next_slot;
  logic [63:0][10:0]          slots_left;
  logic [5:0][SLOT_WIDTH:0]   head_next_slot;
  logic [5:0][10:0]           head_slots_left;
  logic [5:0]                 drop;
  logic [5:0][SLOT_WIDTH:0]   slot;
  logic [5:0]                 last;
  logic [63:0]                cell_update;
  logic [63:0][SLOT_WIDTH:0]  next_slot_value;
  logic [63:0][10:0]          slots_left_value;
  logic [NUM_BANKS-1:0]       write_next;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      head_next_slot[i] = next_slot[alloc_cell[i]];
      head_slots_left[i] = slots_left[alloc_cell[i]];
      slot[i] = head_next_slot[i] + (SLOT_WIDTH + 1)'(alloc_rank[i]);
      drop[i] = head_slots_left[i] <= 11'(alloc_rank[i]);
    end

    for (int i = 0; i < 6; i++) begin
      last[i] = alloc_valid[i];
      for (int j = 0; j < 6; j++) begin
        if (alloc_valid[j] && alloc_cell[j] == alloc_cell[i] && alloc_rank[j] > alloc_rank[i]) begin
          last[i] = 1'b0;
        end
      end
    end

    for (int c = 0; c < 64; c++) begin
      cell_update[c] = 1'b0;
      next_slot_value[c] = '0;
      slots_left_value[c] = '0;
      for (int i = 0; i < 6; i++) begin
        if (last[i] && alloc_cell[i] == 6'(c)) begin
          cell_update[c] = 1'b1;
          next_slot_value[c] = head_next_slot[i] + (SLOT_WIDTH + 1)'(alloc_rank[i] + 3'd1);
          slots_left_value[c] = drop[i] ? '0 : head_slots_left[i] - 11'(alloc_rank[i] + 3'd1);
        end
      end
    end

    for (int b = 0; b < NUM_BANKS; b++) begin
      write_next[b] = 1'b0;
      for (int i = 0; i < 6; i++) begin
        if (alloc_valid[i] && !drop[i] && alloc_region[i] == 1'(b / K) && alloc_bank[i] == BANK_BITS'(b % K)) begin
          write_next[b] = 1'b1;
        end
      end
    end
  end

  // loaded together with mod_slot from the new active counts, then one cycle behind it
  always_ff @(posedge clk) begin
    for (int c = 0; c < 64; c++) begin
      if (reset) begin
        next_slot[c] <= '0;
        slots_left[c] <= '0;
      end else if (initialize) begin
        next_slot[c] <= (SLOT_WIDTH + 1)'(cell_base[c]);
        slots_left[c] <= cell_expected[c];
      end else if (cell_update[c]) begin
        next_slot[c] <= next_slot_value[c];
        slots_left[c] <= slots_left_value[c];
      end
    end
  end

  logic [5:0]                 write_valid;
  logic [5:0]                 write_region;
  logic [5:0][BANK_BITS-1:0]  write_bank;
  logic [5:0][SLOT_WIDTH-1:0] write_slot;
  logic [5:0][5:0]            write_cell;
  logic [5:0][127:0]          write_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= '0;
      bank_write_next <= '0;
    end else begin
      write_valid <= alloc_valid & ~drop;
      bank_write_next <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      write_slot[i] <= slot[i][SLOT_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    write_region <= alloc_region;
    write_bank <= alloc_bank;
    write_cell <= alloc_cell;
    write_data <= alloc_data;
  end

  // bank write stage, the allocator leaves at most one head per bank
  logic [5:0][7:0]                row;
  logic [NUM_BANKS-1:0]           select_any;
  logic [NUM_BANKS-1:0][7:0]      select_row;
  logic [NUM_BANKS-1:0][127:0]    select_data;
  logic [NUM_BANKS-1:0][5:0]      select_cell;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      row[i] = 8'(write_slot[i] / SLOT_WIDTH'(K));
    end

    for (int b = 0; b < NUM_BANKS; b++) begin
      select_any[b] = 1'b0;
      select_row[b] = '0;
      select_data[b] = '0;
      select_cell[b] = '0;
      for (int i = 0; i < 6; i++) begin
        if (write_valid[i] && write_region[i] == 1'(b / K) && write_bank[i] == BANK_BITS'(b % K)) begin
          select_any[b] = 1'b1;
          select_row[b] = select_row[b] | row[i];
          select_data[b] = select_data[b] | write_data[i];
          select_cell[b] = select_cell[b] | write_cell[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_write <= '0;
    end else begin
      bank_write <= select_any;
    end
  end

  always_ff @(posedge clk) begin
    bank_write_row <= select_row;
    bank_write_data <= select_data;
    bank_write_cell <= select_cell;
  end

endmodule

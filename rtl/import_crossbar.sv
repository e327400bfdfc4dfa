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
  input  logic [63:0][10:0]           cell_base,
  output logic [NUM_BANKS-1:0]        bank_write,
  output logic [NUM_BANKS-1:0][7:0]   bank_write_row,
  output logic [NUM_BANKS-1:0][127:0] bank_write_data,
  output logic [NUM_BANKS-1:0]        bank_write_next,
  output logic [63:0]                 cell_complete
);

  logic [5:0]                 half_valid;
  logic [5:0]                 half_second;
  logic [5:0][64:0]           half_data;
  logic [5:0]                 half_commit;
  logic [5:0]                 half_rewind;
  logic [5:0][1:0]            fifo_valid;
  logic [5:0][1:0]            fifo_stale;
  logic [5:0][1:0]            fifo_commit;
  logic [5:0][1:0]            fifo_parity;
  logic [5:0][1:0]            fifo_count_ok;
  logic [5:0][1:0]            fifo_region;
  logic [5:0][1:0][5:0]       fifo_cell;
  logic [5:0][1:0][5:0]       next_cell;
  logic [5:0][127:0]          head_data;
  logic [5:0]                 filling;
  logic [5:0]                 taken;
  // four copies of the take register share its loads: the fifo pointers, the head
  // selects here, the allocator's lookups and the cell selects in front of them
  (* keep *) logic [5:0]      taken_fifo;
  (* keep *) logic [5:0]      taken_lookup;
  (* keep *) logic [5:0]      taken_cell;
  logic [5:0]                 take;
  logic                       mark_stale;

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
      .clk            (clk),
      .reset          (reset),
      .port_reset     (port_reset[port]),
      .half_valid     (half_valid[port]),
      .half_second    (half_second[port]),
      .half_data      (half_data[port]),
      .half_commit    (half_commit[port]),
      .half_rewind    (half_rewind[port]),
      .step_activate  (step_activate),
      .mark_stale     (mark_stale),
      .advance        (taken_fifo[port]),
      .advance_lookup (taken_cell[port]),
      .head_valid     (fifo_valid[port]),
      .head_stale     (fifo_stale[port]),
      .head_commit    (fifo_commit[port]),
      .head_parity    (fifo_parity[port]),
      .head_count_ok  (fifo_count_ok[port]),
      .head_region    (fifo_region[port]),
      .head_cell      (fifo_cell[port]),
      .next_cell      (next_cell[port]),
      .head_data      (head_data[port]),
      .filling        (filling[port])
    );
  end

  // the head is the entry behind the one taken in the cycle before
  logic [5:0]      head_valid;
  logic [5:0]      head_stale;
  logic [5:0]      head_commit;
  logic [5:0]      head_parity;
  logic [5:0]      head_count_ok;
  logic [5:0]      head_region;
  logic [5:0][5:0] head_cell;

  always_comb begin
    for (int port = 0; port < 6; port++) begin
      head_valid[port] = fifo_valid[port][taken[port]];
      head_stale[port] = fifo_stale[port][taken[port]];
      head_commit[port] = fifo_commit[port][taken[port]];
      head_parity[port] = fifo_parity[port][taken[port]];
      head_count_ok[port] = fifo_count_ok[port][taken[port]];
      head_region[port] = fifo_region[port][taken[port]];
      head_cell[port] = fifo_cell[port][taken[port]];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      taken <= '0;
      taken_fifo <= '0;
      taken_lookup <= '0;
      taken_cell <= '0;
    end else begin
      taken <= take;
      taken_fifo <= take;
      taken_lookup <= take;
      taken_cell <= take;
    end
  end

  // stale marks
  // Activation marks every fifo entry stale, and a record written in the activation cycle
  // or in the 15 cycles after it is written stale. A record whose last lane word was
  // sampled in the activation cycle is written at most 15 cycles later.
  logic [3:0] stale_window;

  always_ff @(posedge clk) begin
    if (reset) begin
      stale_window <= '0;
    end else if (step_activate) begin
      stale_window <= 4'd15;
    end else if (stale_window != '0) begin
      stale_window <= stale_window - 4'd1;
    end
  end

  assign mark_stale = step_activate || stale_window != '0;

  // step control
  // The slot state is loaded from the active bases, which change at the activation edge,
  // and the fifo heads read it a cycle ahead, so allocation starts three cycles after
  // activation.
  logic initialize;
  logic initialized;
  logic allocating;

  always_ff @(posedge clk) begin
    if (reset) begin
      initialize <= 1'b0;
      initialized <= 1'b0;
    end else begin
      initialize <= step_activate;
      initialized <= initialize;
    end
  end

  assign allocating = step_running && !initialize && !initialized;

  // commits at the fifo heads
  logic [5:0] commit_good;
  logic [5:0] commit_valid;
  logic [5:0] commit_refused;

  assign commit_good = ~(head_parity ^ {6{expected_parity}}) & head_count_ok;
  assign commit_valid = head_valid & head_commit & commit_good;
  assign commit_refused = head_valid & head_commit & ~commit_good;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_committed <= '0;
    end else begin
      port_committed <= commit_valid & ~take;
    end
  end

  // atoms at the fifo heads
  // An atom that reaches the head while no step runs, or that arrived before the
  // activation of the running step, belongs to an earlier step and is dropped, so that it
  // can neither hold a commit back nor enter the next step.
  logic [5:0] head_atom;
  logic [5:0] stale;
  logic [5:0] move_aside;
  logic [5:0][NUM_BANKS-1:0] move_bank;
  logic [5:0] candidate;
  logic [5:0] grant;
  logic [5:0] cell_full;

  assign head_atom = head_valid & ~head_commit;
  assign stale = head_atom & ({6{!step_running}} | head_stale);
  assign candidate = head_atom & ~head_stale & {6{allocating}};
  assign take = grant | stale | (candidate & cell_full) | move_aside | commit_refused | (commit_valid & {6{step_activate}});

  // a head that asked for a bank and stays for the next cycle
  logic [5:0] waited;

  always_ff @(posedge clk) begin
    if (reset) begin
      waited <= '0;
    end else begin
      waited <= candidate & ~take;
    end
  end

  // bound queues
  // A record whose cell has a slot left in one bank only waits here for that bank. The
  // queues hold records of the running step only, so activation empties them.
  logic [5:0]                      bound_valid;
  logic [5:0][NUM_BANKS-1:0]       bound_bank;
  logic [5:0][5:0]                 bound_cell;
  logic [5:0][127:0]               bound_data;
  logic [5:0]                      bound_room;
  logic [5:0]                      bound_grant;
  logic [5:0]                      bound_full;

  // A record that moves aside is pushed in the cycle after the move, when its entry is
  // still at the fifo head, and a bound record leaves its queue in the cycle after its
  // grant, so that the write stage reads both where they are.
  logic [5:0]                 bound_take;
  logic [5:0]                 bound_taken;
  logic [5:0]                 bound_ready;
  logic [5:0]                 push;
  logic [5:0][NUM_BANKS-1:0]  push_bank;
  logic [5:0][5:0]            push_cell;

  assign bound_take = bound_grant | bound_full | (bound_ready & {6{!step_running}});

  always_ff @(posedge clk) begin
    if (reset) begin
      bound_taken <= '0;
      push <= '0;
    end else begin
      bound_taken <= bound_take & {6{!step_activate}};
      push <= move_aside;
    end
  end

  always_ff @(posedge clk) begin
    push_bank <= move_bank;
    push_cell <= head_cell;
  end

  assign bound_ready = bound_valid & ~bound_taken;

  for (genvar port = 0; port < 6; port++) begin : g_bound
    bound_record_queue #(
      .NUM_BANKS (NUM_BANKS)
    ) u_bound_queue (
      .clk        (clk),
      .reset      (reset),
      .flush      (step_activate),
      .push       (push[port]),
      .push_bank  (push_bank[port]),
      .push_cell  (push_cell[port]),
      .push_data  (head_data[port]),
      .pop        (bound_taken[port]),
      .room       (bound_room[port]),
      .head_valid (bound_valid[port]),
      .head_bank  (bound_bank[port]),
      .head_cell  (bound_cell[port]),
      .head_data  (bound_data[port])
    );
  end

  // slot allocation
  logic [63:0]                cell_granted;
  logic [NUM_BANKS-1:0]       bank_granted;
  logic [NUM_BANKS-1:0]       bank_announce;
  logic [NUM_BANKS-1:0][5:0]  bank_fifo_port;
  logic [NUM_BANKS-1:0][5:0]  bank_bound_port;
  logic [NUM_BANKS-1:0][5:0]  bank_cell;
  logic [NUM_BANKS-1:0][7:0]  bank_row;

  bank_allocator #(
    .NUM_BANKS (NUM_BANKS)
  ) u_allocator (
    .clk              (clk),
    .reset            (reset),
    .initialize       (initialize),
    .cell_base        (cell_base),
    .cell_expected    (cell_expected),
    .allocating       (allocating),
    .candidate        (candidate),
    .taken            (taken_lookup),
    .waited           (waited),
    .urgent           (filling),
    .head_region      (head_region),
    .head_cell        (head_cell),
    .fifo_cell        (fifo_cell),
    .next_cell        (next_cell),
    .bound_valid      (bound_ready),
    .bound_bank       (bound_bank),
    .bound_cell       (bound_cell),
    .bound_room       (bound_room),
    .cell_granted     (cell_granted),
    .grant            (grant),
    .cell_full        (cell_full),
    .move_aside       (move_aside),
    .move_bank        (move_bank),
    .bound_grant      (bound_grant),
    .bound_full       (bound_full),
    .bank_granted     (bank_granted),
    .bank_announce    (bank_announce),
    .bank_fifo_port   (bank_fifo_port),
    .bank_bound_port  (bank_bound_port),
    .bank_cell        (bank_cell),
    .bank_row         (bank_row)
  );

  // completion
  completion_tracker u_completion_tracker (
    .clk           (clk),
    .reset         (reset),
    .step_activate (step_activate),
    .initialize    (initialize),
    .cell_expected (cell_expected),
    .cell_granted  (cell_granted),
    .cell_complete (cell_complete)
  );

  // bank write data
  // A granted fifo entry stays at its fifo head, and a granted bound record at its
  // queue head, for the cycle after the grant, so the write stage selects the record
  // there and no port holds a copy.
  logic [NUM_BANKS-1:0][127:0] select_data;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      select_data[b] = '0;
      for (int port = 0; port < 6; port++) begin
        select_data[b] = select_data[b] | (head_data[port] & {128{bank_fifo_port[b][port]}}) |
                         (bound_data[port] & {128{bank_bound_port[b][port]}});
      end
    end
  end

  assign bank_write_next = bank_announce;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_write <= '0;
    end else begin
      bank_write <= bank_granted;
    end
  end

  // The library's flip-flops have an inverted output only, so the write registers keep
  // the inverted row and data and the macro pins need no inverters.
  logic [NUM_BANKS-1:0][7:0]   write_row_inverted;
  logic [NUM_BANKS-1:0][127:0] write_data_inverted;

  always_ff @(posedge clk) begin
    write_row_inverted <= ~bank_row;
    write_data_inverted <= ~select_data;
  end

  assign bank_write_row = ~write_row_inverted;
  assign bank_write_data = ~write_data_inverted;

endmodule

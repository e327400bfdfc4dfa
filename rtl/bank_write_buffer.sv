module bank_write_buffer #(
  parameter int NUM_BANKS = 8,
  parameter int DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic [5:0]                  reserve,
  input  logic [5:0][NUM_BANKS-1:0]   reserve_bank,
  input  logic [5:0][5:0]             reserve_cell,
  input  logic [5:0][127:0]           reserve_data,
  input  logic [5:0]                  stored,
  input  logic [5:0][7:0]             stored_row,
  input  logic [5:0]                  urgent,
  output logic [5:0]                  space,
  output logic [NUM_BANKS-1:0]        bank_write,
  output logic [NUM_BANKS-1:0][7:0]   bank_write_row,
  output logic [NUM_BANKS-1:0][127:0] bank_write_data,
  output logic [NUM_BANKS-1:0][5:0]   bank_write_cell,
  output logic [NUM_BANKS-1:0]        bank_write_next
);

  localparam int ENTRIES = 6 * DEPTH;

  logic [ENTRIES-1:0]                entry_valid;
  logic [ENTRIES-1:0]                entry_pending;
  logic [ENTRIES-1:0][NUM_BANKS-1:0] entry_bank;
  logic [ENTRIES-1:0][5:0]           entry_cell;
  logic [ENTRIES-1:0][127:0]         entry_data;
  logic [ENTRIES-1:0][7:0]           entry_row;
  logic [ENTRIES-1:0]                entry_fill;
  logic [ENTRIES-1:0]                entry_won;
  logic [NUM_BANKS-1:0][ENTRIES-1:0] winner;
  logic [NUM_BANKS-1:0][ENTRIES-1:0] winner_q;

  // free entry per port
  // An entry is taken for a record in the cycle of its reservation and becomes valid one
  // cycle later, when its row is known. Room is judged from registered state only, so an
  // entry written out in this cycle is reused from the next one.
  logic [ENTRIES-1:0] entry_free;
  logic [ENTRIES-1:0] entry_first_free;

  assign entry_free = ~entry_valid & ~entry_pending;

  always_comb begin
    for (int port = 0; port < 6; port++) begin
      logic [DEPTH-1:0] free;
      free = entry_free[port * DEPTH +: DEPTH];
      entry_first_free[port * DEPTH +: DEPTH] = free & ~(free - DEPTH'(1));
      space[port] = |free;
    end
  end

  always_comb begin
    for (int port = 0; port < 6; port++) begin
      entry_fill[port * DEPTH +: DEPTH] = entry_first_free[port * DEPTH +: DEPTH] & {DEPTH{reserve[port]}};
    end
  end

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic                 gated_clk;
    logic [NUM_BANKS-1:0] bank;
    logic [5:0]           cell_index;
    logic [127:0]         data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_fill[index]),
      .test_enable (1'b0),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bank <= reserve_bank[index / DEPTH];
      cell_index <= reserve_cell[index / DEPTH];
      data <= reserve_data[index / DEPTH];
    end

    assign entry_bank[index] = bank;
    assign entry_cell[index] = cell_index;
    assign entry_data[index] = data;
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (entry_pending[index]) begin
        entry_row[index] <= stored_row[index / DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_pending <= '0;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin
        entry_valid[index] <= (entry_valid[index] && !entry_won[index]) || (entry_pending[index] && stored[index / DEPTH]);
      end
      entry_pending <= entry_fill;
    end
  end

  // bank arbitration
  // Ports whose record fifo runs full go first, then a round-robin order whose start moves
  // by one port every cycle, then the lowest entry of the port.
  logic [5:0] first_port;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_port <= 6'd1;
    end else begin
      first_port <= {first_port[4:0], first_port[5]};
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [5:0]       port_request;
      logic [5:0]       urgent_request;
      logic [5:0]       choice;
      logic [5:0]       port_grant;
      logic [5:0][DEPTH-1:0] entry_request;
      logic [5:0][DEPTH-1:0] entry_grant;

      for (int port = 0; port < 6; port++) begin
        for (int slot = 0; slot < DEPTH; slot++) begin
          entry_request[port][slot] = entry_valid[port * DEPTH + slot] && entry_bank[port * DEPTH + slot][b];
        end
        port_request[port] = |entry_request[port];
        entry_grant[port] = entry_request[port] & ~(entry_request[port] - DEPTH'(1));
      end

      urgent_request = port_request & urgent;
      choice = |urgent_request ? urgent_request : port_request;

      port_grant = '0;
      for (int start = 0; start < 6; start++) begin
        logic [5:0] ordered;
        logic       taken;
        ordered = '0;
        taken = 1'b0;
        for (int offset = 0; offset < 6; offset++) begin
          if (!taken && choice[(start + offset) % 6]) begin
            ordered[(start + offset) % 6] = 1'b1;
            taken = 1'b1;
          end
        end
        port_grant = port_grant | (ordered & {6{first_port[start]}});
      end

      for (int port = 0; port < 6; port++) begin
        winner[b][port * DEPTH +: DEPTH] = entry_grant[port] & {DEPTH{port_grant[port]}};
      end
    end

    entry_won = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      entry_won = entry_won | winner[b];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      winner_q <= '0;
      bank_write_next <= '0;
    end else begin
      winner_q <= winner;
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_write_next[b] <= |winner[b];
      end
    end
  end

  // write stage, the entry is read in the cycle after it won, before any reuse lands
  logic [NUM_BANKS-1:0][7:0]   select_row;
  logic [NUM_BANKS-1:0][127:0] select_data;
  logic [NUM_BANKS-1:0][5:0]   select_cell;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      select_row[b] = '0;
      select_data[b] = '0;
      select_cell[b] = '0;
      for (int index = 0; index < ENTRIES; index++) begin
        select_row[b] = select_row[b] | (entry_row[index] & {8{winner_q[b][index]}});
        select_data[b] = select_data[b] | (entry_data[index] & {128{winner_q[b][index]}});
        select_cell[b] = select_cell[b] | (entry_cell[index] & {6{winner_q[b][index]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_write <= '0;
    end else begin
      bank_write <= bank_write_next;
    end
  end

  always_ff @(posedge clk) begin
    bank_write_row <= select_row;
    bank_write_data <= select_data;
    bank_write_cell <= select_cell;
  end

endmodule

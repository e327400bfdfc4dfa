module bank_allocator #(
  parameter int NUM_BANKS = 8
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             initialize,
  input  logic [63:0][10:0]                cell_base,
  input  logic [63:0][10:0]                cell_expected,
  input  logic                             allocating,
  input  logic [5:0]                       candidate,
  input  logic [5:0]                       taken,
  input  logic [5:0]                       waited,
  input  logic [5:0]                       urgent,
  input  logic [5:0]                       head_region,
  input  logic [5:0][5:0]                  head_cell,
  input  logic [5:0][1:0][5:0]             fifo_cell,
  input  logic [5:0][1:0][5:0]             next_cell,
  input  logic [5:0]                       bound_valid,
  input  logic [5:0][NUM_BANKS-1:0]        bound_bank,
  input  logic [5:0][5:0]                  bound_cell,
  input  logic [5:0]                       bound_room,
  output logic [63:0]                      cell_granted,
  output logic [5:0]                       grant,
  output logic [5:0]                       cell_full,
  output logic [5:0]                       move_aside,
  output logic [5:0][NUM_BANKS-1:0]        move_bank,
  output logic [5:0]                       bound_grant,
  output logic [5:0]                       bound_full,
  output logic [NUM_BANKS-1:0]             bank_granted,
  output logic [NUM_BANKS-1:0]             bank_announce,
  output logic [NUM_BANKS-1:0][5:0]        bank_fifo_port,
  output logic [NUM_BANKS-1:0][5:0]        bank_bound_port,
  output logic [NUM_BANKS-1:0][5:0]        bank_cell,
  output logic [NUM_BANKS-1:0][7:0]        bank_row
);

  localparam int K = NUM_BANKS / 2;
  localparam int BANK_BITS = $clog2(K);

  // Slot k of a cell, counted from its base, lies in round k / K. A round holds one slot
  // of the cell in every bank of its region, except the cell's last round, which may be
  // partial. Records take the free slots of the cell's current round and of the round
  // after it, in any bank, and the round moves on when its slots are taken. A cell thus
  // keeps a round count and two flags per bank instead of a count per bank.
  logic [63:0][9:0]        rounds_ahead;
  logic [63:0][7:0]        row;
  logic [63:0][1:0][K-1:0] taken_rounds;

  // grants of the cycle before, applied to the rounds in this cycle
  logic [NUM_BANKS-1:0][63:0] bank_cell_select;
  logic [63:0][K-1:0]         granted;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_cell_select[b] = moorea_pkg::cell_select(bank_cell[b]) & {64{bank_granted[b]}};
    end
    for (int c = 0; c < 64; c++) begin
      for (int j = 0; j < K; j++) begin
        granted[c][j] = bank_cell_select[j][c] | bank_cell_select[K + j][c];
      end
    end
  end

  // free slots of every cell, from its state with the grants of the cycle before applied
  // A bank is open once if the cell has one free slot in it within its two rounds, and
  // twice if it has two. Only the grants of this cycle are then missing, and each of them
  // takes one slot, so K free slots are in view for a cell that gets K records in every
  // cycle.
  logic [63:0][K-1:0]        open_once;
  logic [63:0][K-1:0]        open_twice;
  logic [63:0]               last_rounds;
  logic [63:0][K-1:0]        row_carry;
  logic [63:0]               complete;
  logic [63:0][1:0][K-1:0]   taken_next;

  always_comb begin
    for (int c = 0; c < 64; c++) begin
      logic [BANK_BITS:0] last_slots;
      logic [BANK_BITS:0] base_bank;
      logic [9:0]         ahead;
      logic               full;
      logic               full_next;
      logic               last_next;
      logic [K-1:0]       in_last;
      logic [2:0][K-1:0]  slot;
      logic [1:0][K-1:0]  slot_next;
      logic [1:0][K-1:0]  taken_after;
      logic [1:0][K-1:0]  free;

      // rounds_ahead counts the whole rounds from the current one, and goes below zero
      // when the cell is complete
      last_slots = (BANK_BITS+1)'(cell_expected[c] % 11'(K));
      base_bank = (BANK_BITS+1)'(cell_base[c] % 11'(K));
      ahead = rounds_ahead[c];
      for (int j = 0; j < K; j++) begin
        in_last[j] = (BANK_BITS+1)'((j + K - 32'(base_bank)) % K) < last_slots;
        for (int r = 0; r < 3; r++) begin
          slot[r][j] = (!ahead[9] && ahead > 10'(r)) || (ahead == 10'(r) && in_last[j]);
        end
        row_carry[c][j] = (BANK_BITS+1)'(j) < base_bank;
      end
      full = ahead[9] || (ahead == '0 && last_slots == '0);

      // a grant takes the first round with a free slot in its bank, and the round moves
      // on when every slot of it is taken
      taken_after[0] = taken_rounds[c][0] | granted[c];
      taken_after[1] = taken_rounds[c][1] | (granted[c] & taken_rounds[c][0]);
      complete[c] = (taken_after[0] | ~slot[0]) == '1 && !full;

      if (complete[c]) begin
        slot_next = slot[2:1];
        taken_next[c] = {K'(0), taken_after[1]};
        full_next = ahead == '0 || (ahead == 10'd1 && last_slots == '0);
      end else begin
        slot_next = slot[1:0];
        taken_next[c] = taken_after;
        full_next = full;
      end

      // the last-rounds flag is taken before the round moves on, which holds a cell back
      // from binding for one cycle at most and keeps the round move out of the lookup
      last_next = ahead[9] || ahead <= (last_slots == '0 ? 10'd2 : 10'd1);

      free = slot_next & ~taken_next[c];
      open_once[c] = free[0] | free[1];
      open_twice[c] = free[0] & free[1];
      last_rounds[c] = last_next;

      // every slot granted once the grants of this cycle are applied
      cell_granted[c] = full_next || (last_next && free == '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 64; c++) begin
      // the active counts and bases are zero by the third edge of a reset, so a reset
      // loads the cells like an activation, without a reset term of its own
      if (reset || initialize) begin
        rounds_ahead[c] <= 10'(cell_expected[c] / 11'(K));
        row[c] <= 8'(cell_base[c] / 11'(K));
        taken_rounds[c] <= '0;
      end else begin
        rounds_ahead[c] <= rounds_ahead[c] - 10'(complete[c]);
        row[c] <= row[c] + 8'(complete[c]);
        taken_rounds[c] <= taken_next[c];
      end
    end
  end

  // row of each granted record, from the round state before the grant is applied
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [7:0] base;
      logic       carry;
      logic       later;
      base = '0;
      carry = 1'b0;
      later = 1'b0;
      for (int c = 0; c < 64; c++) begin
        base = base | (row[c] & {8{bank_cell_select[b][c]}});
        carry = carry | (row_carry[c][b % K] & bank_cell_select[b][c]);
        later = later | (taken_rounds[c][0][b % K] & bank_cell_select[b][c]);
      end
      bank_row[b] = base + 8'(carry) + 8'(later);
    end
  end

  // lookup of the two entries that can be at each fifo head in the next cycle, registered
  // so that the grant starts from flops; the last-rounds flag is looked up for the first
  // entry only, so the entry behind a taken head can move aside a cycle later at most
  logic [5:0][1:0][K-1:0] look_once;
  logic [5:0][1:0][K-1:0] look_twice;
  logic [5:0]             look_last;

  always_ff @(posedge clk) begin
    for (int port = 0; port < 6; port++) begin
      for (int head = 0; head < 2; head++) begin
        logic [63:0]  select;
        logic [K-1:0] once;
        logic [K-1:0] twice;
        logic         is_last;
        select = moorea_pkg::cell_select(next_cell[port][head]);
        once = '0;
        twice = '0;
        is_last = 1'b0;
        for (int c = 0; c < 64; c++) begin
          once = once | (open_once[c] & {K{select[c]}});
          twice = twice | (open_twice[c] & {K{select[c]}});
          is_last = is_last | (last_rounds[c] & select[c]);
        end
        look_once[port][head] <= once;
        look_twice[port][head] <= twice;
        if (head == 0) begin
          look_last[port] <= is_last;
        end
      end
    end
  end

  // banks open to each head
  // The lookup trails the grants by a cycle, so a bank granted to the same cell in the
  // cycle before stays open only if it was open twice.
  logic [5:0][K-1:0] open_bank;
  logic [5:0]        last_head;

  always_comb begin
    for (int port = 0; port < 6; port++) begin
      logic [K-1:0] once;
      logic [K-1:0] twice;
      once = look_once[port][taken[port]];
      twice = look_twice[port][taken[port]];
      last_head[port] = look_last[port] && !taken[port];

      // with no free slot in its last rounds the cell is complete once the grants in
      // flight are written, so the head holds a surplus record
      cell_full[port] = last_head[port] && once == '0;
      for (int j = 0; j < K; j++) begin
        logic pending;
        logic [1:0] same;
        // both fifo entries are compared, and the take register only picks the result
        for (int head = 0; head < 2; head++) begin
          same[head] = (bank_granted[j] && bank_cell[j] == fifo_cell[port][head]) ||
                       (bank_granted[K + j] && bank_cell[K + j] == fifo_cell[port][head]);
        end
        pending = same[taken[port]];
        open_bank[port][j] = twice[j] || (once[j] && !pending);
      end
    end
  end

  // bound queue heads hold their banks against fifo heads
  logic [NUM_BANKS-1:0] bound_busy;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bound_busy[b] = 1'b0;
      for (int port = 0; port < 6; port++) begin
        bound_busy[b] = bound_busy[b] | (bound_valid[port] & bound_bank[port][b]);
      end
    end
  end

  // A head with one open bank in the cell's last two rounds has its slots in that bank
  // only. It asks for the bank once. If that bank is held by a bound queue head, or the
  // head has already waited a cycle, it moves to its port's bound queue instead, so that
  // it holds up neither the records behind it nor the other banks. Before the last two
  // rounds a single open bank means that the round ends with that slot, and the head
  // waits for it.
  logic [5:0] single_bank;

  always_comb begin
    for (int port = 0; port < 6; port++) begin
      single_bank[port] = open_bank[port] != '0 && (open_bank[port] & (open_bank[port] - 1'b1)) == '0;
      move_bank[port] = '0;
      for (int j = 0; j < K; j++) begin
        move_bank[port][K * 32'(head_region[port]) + j] = open_bank[port][j];
      end
      move_aside[port] = candidate[port] && single_bank[port] && last_head[port] && bound_room[port] &&
                         (waited[port] || (move_bank[port] & bound_busy) != '0);
    end
  end

  // bound queue heads, each asking for its own bank
  // A bound record is in its cell's last two rounds, so its slot flags are exact, and a
  // closed bank means that its cell is complete. The lookup of a queue head is registered
  // like that of a fifo head, so a record asks from its second cycle at the queue head.
  logic [5:0]                bound_once;
  logic [5:0]                bound_twice;
  logic [5:0]                bound_looked;
  logic [NUM_BANKS-1:0][5:0] bound_request;

  always_ff @(posedge clk) begin
    for (int port = 0; port < 6; port++) begin
      logic [63:0]  select;
      logic [K-1:0] bank;
      logic         once;
      logic         twice;
      select = moorea_pkg::cell_select(bound_cell[port]);
      for (int j = 0; j < K; j++) begin
        bank[j] = bound_bank[port][j] | bound_bank[port][K + j];
      end
      once = 1'b0;
      twice = 1'b0;
      for (int c = 0; c < 64; c++) begin
        once = once | (select[c] & (open_once[c] & bank) != '0);
        twice = twice | (select[c] & (open_twice[c] & bank) != '0);
      end
      bound_once[port] <= once;
      bound_twice[port] <= twice;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bound_looked <= '0;
    end else begin
      bound_looked <= bound_valid;
    end
  end

  always_comb begin
    for (int port = 0; port < 6; port++) begin
      logic pending;
      logic open;
      logic asking;
      pending = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        pending = pending | (bound_bank[port][b] & bank_granted[b] & bank_cell[b] == bound_cell[port]);
      end
      open = bound_twice[port] || (bound_once[port] && !pending);
      asking = bound_valid[port] && bound_looked[port] && allocating;
      bound_full[port] = asking && !open;
      for (int b = 0; b < NUM_BANKS; b++) begin
        bound_request[b][port] = asking && open && bound_bank[port][b];
      end
    end
  end

  // port order: urgent ports first, then a round robin whose start moves every cycle
  logic [5:0][5:0]      rotation_ahead;
  logic [BANK_BITS-1:0] first_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_bank <= '0;
      for (int p = 0; p < 6; p++) begin
        for (int q = 0; q < 6; q++) begin
          rotation_ahead[q][p] <= q < p;
        end
      end
    end else begin
      first_bank <= first_bank == BANK_BITS'(K - 1) ? '0 : first_bank + 1'b1;
      for (int p = 0; p < 6; p++) begin
        for (int q = 0; q < 6; q++) begin
          rotation_ahead[q][p] <= rotation_ahead[(q + 5) % 6][(p + 5) % 6];
        end
      end
    end
  end

  logic [5:0][5:0] ahead;

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      for (int q = 0; q < 6; q++) begin
        ahead[q][p] = q != p && ((urgent[q] && !urgent[p]) || (urgent[q] == urgent[p] && rotation_ahead[q][p]));
      end
    end
  end

  // bank choice
  // Each head takes the first open bank from a start spread by its rank among the heads
  // of its region, so up to K heads with all banks open choose different banks.
  logic [5:0][2:0]           rank;
  logic [5:0][K-1:0]         usable;
  logic [5:0][K-1:0]         choice;

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      logic [BANK_BITS:0] start;
      logic               found;
      rank[p] = '0;
      for (int q = 0; q < 6; q++) begin
        rank[p] = rank[p] + 3'(candidate[q] && head_region[q] == head_region[p] && ahead[q][p]);
      end
      start = (BANK_BITS+1)'((32'(first_bank) + 32'(rank[p])) % K);
      usable[p] = '0;
      for (int j = 0; j < K; j++) begin
        usable[p][j] = open_bank[p][j] && !bound_busy[K * 32'(head_region[p]) + j];
      end
      choice[p] = '0;
      found = 1'b0;
      for (int offset = 0; offset < K; offset++) begin
        if (!found && usable[p][(32'(start) + offset) % K]) begin
          choice[p][(32'(start) + offset) % K] = 1'b1;
          found = 1'b1;
        end
      end
    end
  end

  // each bank takes the first bound queue head that asks for it, or else the first of the
  // fifo heads that chose it; a fifo head never chooses a bank that a bound head holds
  logic [NUM_BANKS-1:0][5:0] chosen;
  logic [NUM_BANKS-1:0][5:0] fifo_winner;
  logic [NUM_BANKS-1:0][5:0] bound_winner;
  logic [NUM_BANKS-1:0][5:0] winner;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int p = 0; p < 6; p++) begin
        chosen[b][p] = candidate[p] && !move_aside[p] && head_region[p] == 1'(b / K) && choice[p][b % K];
      end
      for (int p = 0; p < 6; p++) begin
        fifo_winner[b][p] = chosen[b][p];
        bound_winner[b][p] = bound_request[b][p];
        for (int q = 0; q < 6; q++) begin
          if (chosen[b][q] && ahead[q][p]) begin
            fifo_winner[b][p] = 1'b0;
          end
          if (bound_request[b][q] && ahead[q][p]) begin
            bound_winner[b][p] = 1'b0;
          end
        end
      end
      winner[b] = fifo_winner[b] | bound_winner[b];
    end
    for (int p = 0; p < 6; p++) begin
      grant[p] = 1'b0;
      bound_grant[p] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        grant[p] = grant[p] | fifo_winner[b][p];
        bound_grant[p] = bound_grant[p] | bound_winner[b][p];
      end
    end
  end

  // grant registers, one cycle ahead of the bank write
  logic [NUM_BANKS-1:0][5:0] winner_cell;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      winner_cell[b] = '0;
      for (int p = 0; p < 6; p++) begin
        winner_cell[b] = winner_cell[b] | (head_cell[p] & {6{fifo_winner[b][p]}}) | (bound_cell[p] & {6{bound_winner[b][p]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_granted <= '0;
      bank_fifo_port <= '0;
      bank_bound_port <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_granted[b] <= |winner[b];
      end
      bank_fifo_port <= fifo_winner;
      bank_bound_port <= bound_winner;
    end
  end

  always_ff @(posedge clk) begin
    bank_cell <= winner_cell;
  end

  // the scheduler's copy of the grants is a register of its own, so that the many loads
  // of the grant registers stay off the scheduler's pick
  (* keep *) logic [NUM_BANKS-1:0] announce;

  always_ff @(posedge clk) begin
    if (reset) begin
      announce <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        announce[b] <= |fifo_winner[b] || |bound_winner[b];
      end
    end
  end

  assign bank_announce = announce;

endmodule

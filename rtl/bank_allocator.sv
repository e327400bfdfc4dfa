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
  // partial. Records take the free slots of the cell's current round and of the two rounds
  // after it, in any bank, and the round moves on when its slots are taken. A granted
  // record takes the next slot of its bank, so a cell keeps a round count and, per bank,
  // one flag for each of its three rounds, set from the current round on.
  logic [63:0][9:0]        rounds_ahead;
  logic [63:0][7:0]        row;
  logic [63:0][2:0][K-1:0] taken_rounds;

  // grants of the cycle before, applied to the flags in this cycle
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

  // free slots of every cell, from its flags with the grants of the cycle before applied
  // and the round moved on where those grants complete it
  // A round that enters the window counts only where it is a whole round. A bank is open
  // once if the cell has a free slot in it within its three rounds, twice if it has two,
  // and at the front if the slot of the first round is free and a whole round follows
  // the window. The lookup carries the three in two bits, since a bank at the front has
  // three free slots.
  logic [63:0][K-1:0]        open_once;
  logic [63:0][K-1:0]        open_twice;
  logic [63:0][K-1:0]        open_front;
  logic [63:0][K-1:0]        count_low;
  logic [63:0]               last_rounds;
  logic [63:0][K-1:0]        row_carry;
  logic [63:0]               complete;
  logic [63:0][2:0][K-1:0]   taken_next;

  always_comb begin
    for (int c = 0; c < 64; c++) begin
      logic [BANK_BITS:0] last_slots;
      logic [BANK_BITS:0] base_bank;
      logic [9:0]         ahead;
      logic               full;
      logic [K-1:0]       in_last;
      logic [2:0][K-1:0]  slot;
      logic [2:0][K-1:0]  taken_after;
      logic [2:0][K-1:0]  free;
      logic               enter;
      logic               follow;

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

      // a grant takes the first round whose slot in its bank is free
      taken_after[0] = taken_rounds[c][0] | granted[c];
      taken_after[1] = taken_rounds[c][1] | (granted[c] & taken_rounds[c][0]);
      taken_after[2] = taken_rounds[c][2] | (granted[c] & taken_rounds[c][1]);
      free = slot & ~taken_after;

      // the round moves on when every slot of it is taken
      complete[c] = (taken_after[0] | ~slot[0]) == '1 && !full;
      taken_next[c] = complete[c] ? {K'(0), taken_after[2:1]} : taken_after;

      // free slots after the move
      enter = complete[c] && !ahead[9] && ahead > 10'd3;
      follow = !ahead[9] && (complete[c] ? ahead > 10'd4 : ahead > 10'd3);
      open_once[c] = free[0] | free[1] | free[2] | {K{enter}};
      open_twice[c] = (free[0] & slot[1]) | (free[1] & slot[2]) | ((free[1] | free[2]) & {K{enter}});
      open_front[c] = (complete[c] ? free[1] : free[0]) & {K{follow}};
      count_low[c] = (open_once[c] & ~open_twice[c]) | open_front[c];

      // every slot of the cell lies within its three rounds
      last_rounds[c] = ahead[9] || ahead <= (last_slots == '0 ? 10'd3 : 10'd2);

      // every slot granted once the grants of this cycle are applied
      cell_granted[c] = last_rounds[c] && open_once[c] == '0;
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

  // row of each granted record, from the flags before the grant is applied
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [7:0] base;
      logic       carry;
      logic [1:0] later;
      base = '0;
      carry = 1'b0;
      later = '0;
      for (int c = 0; c < 64; c++) begin
        base = base | (row[c] & {8{bank_cell_select[b][c]}});
        carry = carry | (row_carry[c][b % K] & bank_cell_select[b][c]);
        later = later | ({taken_rounds[c][1][b % K], taken_rounds[c][0][b % K] & !taken_rounds[c][1][b % K]} &
                         {2{bank_cell_select[b][c]}});
      end
      bank_row[b] = base + 8'(carry) + 8'(later);
    end
  end

  // lookup of the two entries that can be at each fifo head in the next cycle, registered
  // so that the grant starts from flops; the last-rounds flag is looked up for the first
  // entry only, so the entry behind a taken head can move aside a cycle later at most
  logic [5:0][1:0][K-1:0] look_high;
  logic [5:0][1:0][K-1:0] look_low;
  logic [5:0]             look_last;

  always_ff @(posedge clk) begin
    for (int port = 0; port < 6; port++) begin
      for (int head = 0; head < 2; head++) begin
        logic [63:0]  select;
        logic [K-1:0] high;
        logic [K-1:0] low;
        logic         is_last;
        select = moorea_pkg::cell_select(next_cell[port][head]);
        high = '0;
        low = '0;
        is_last = 1'b0;
        for (int c = 0; c < 64; c++) begin
          high = high | (open_twice[c] & {K{select[c]}});
          low = low | (count_low[c] & {K{select[c]}});
          is_last = is_last | (last_rounds[c] & select[c]);
        end
        look_high[port][head] <= high;
        look_low[port][head] <= low;
        if (head == 0) begin
          look_last[port] <= is_last;
        end
      end
    end
  end

  // a copy of the grant registers for the pending compares, so that the compares start
  // from flops without the load of the cell decode
  (* keep *) logic [NUM_BANKS-1:0]      pending_granted;
  (* keep *) logic [NUM_BANKS-1:0][5:0] pending_cell;

  // banks open to each head
  // The lookup trails the grants by a cycle. A bank granted to the same cell in the cycle
  // before stays open if it had two free slots, and every bank opens where those grants
  // take every free slot of the first round and a whole round follows the window.
  logic [5:0][K-1:0] open_bank;
  logic [5:0]        last_head;

  always_comb begin
    for (int port = 0; port < 6; port++) begin
      logic [K-1:0] high;
      logic [K-1:0] low;
      logic [K-1:0] once;
      logic [K-1:0] first_round;
      logic [K-1:0] pending;
      logic         move;
      high = look_high[port][taken[port]];
      low = look_low[port][taken[port]];
      once = high | low;
      first_round = high & low;
      last_head[port] = look_last[port] && !taken[port];

      // with no free slot in its last rounds the cell is complete once the grants in
      // flight are written, so the head holds a surplus record
      cell_full[port] = last_head[port] && once == '0;
      for (int j = 0; j < K; j++) begin
        logic [1:0] same;
        // both fifo entries are compared, and the take register only picks the result
        for (int head = 0; head < 2; head++) begin
          same[head] = (pending_granted[j] && pending_cell[j] == fifo_cell[port][head]) ||
                       (pending_granted[K + j] && pending_cell[K + j] == fifo_cell[port][head]);
        end
        pending[j] = same[taken[port]];
      end
      move = first_round != '0 && (first_round & ~pending) == '0;
      for (int j = 0; j < K; j++) begin
        open_bank[port][j] = high[j] || (low[j] && !pending[j]) || move;
      end
    end
  end

  // bound queue heads hold their banks against fifo heads
  // At K = 3 a region has no spare write, so only a head that asks holds its bank, and a
  // head that waits a cycle for its lookup leaves the bank to the fifo heads. With a spare
  // write, a head holds its bank from the cycle in which it looks up.
  logic [5:0]                bound_looked;
  logic [NUM_BANKS-1:0][5:0] bound_request;
  logic [NUM_BANKS-1:0]      bound_busy;

  generate
    if (K == 3) begin : g_busy_asking
      always_comb begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          bound_busy[b] = |bound_request[b];
        end
      end
    end else begin : g_busy_looked
      always_comb begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          bound_busy[b] = 1'b0;
          for (int port = 0; port < 6; port++) begin
            bound_busy[b] = bound_busy[b] | (bound_valid[port] & bound_looked[port] & bound_bank[port][b]);
          end
        end
      end
    end
  endgenerate

  // A head with one open bank in the cell's last three rounds has its slots in that bank
  // only. If that bank is held by a bound queue head, or the head has already waited a
  // cycle and is not granted now, it moves to its port's bound queue, so that it holds up
  // neither the records behind it nor the other banks. Before the last three rounds a
  // single open bank means that the other banks are a whole window ahead, and the head
  // waits for it.
  logic [5:0] single_bank;
  logic [5:0] move_wanted;

  always_comb begin
    for (int port = 0; port < 6; port++) begin
      single_bank[port] = open_bank[port] != '0 && (open_bank[port] & (open_bank[port] - 1'b1)) == '0;
      move_bank[port] = '0;
      for (int j = 0; j < K; j++) begin
        move_bank[port][K * 32'(head_region[port]) + j] = open_bank[port][j];
      end
      move_wanted[port] = candidate[port] && single_bank[port] && last_head[port] && bound_room[port] &&
                          (waited[port] || (move_bank[port] & bound_busy) != '0);
    end
  end

  // bound queue heads, each asking for its own bank
  // A record moves aside only in its cell's last three rounds and with one open bank, and
  // no round enters after it, so the cell's free slots stay in that bank and the record
  // looks up only whether any slot of its cell is free. The lookup of a queue head is
  // registered like that of a fifo head, so a record asks from its second cycle at the
  // queue head, and a head whose bank was granted to its cell in the cycle before waits a
  // cycle for the lookup to catch up.
  logic [5:0]                bound_once;

  always_ff @(posedge clk) begin
    for (int port = 0; port < 6; port++) begin
      bound_once[port] <= (cell_granted & moorea_pkg::cell_select(bound_cell[port])) == '0;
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
      logic asking;
      pending = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        pending = pending | (bound_bank[port][b] & pending_granted[b] & pending_cell[b] == bound_cell[port]);
      end
      asking = bound_valid[port] && bound_looked[port] && allocating;
      bound_full[port] = asking && !bound_once[port];
      for (int b = 0; b < NUM_BANKS; b++) begin
        bound_request[b][port] = asking && bound_once[port] && !pending && bound_bank[port][b];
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

  logic [NUM_BANKS-1:0][5:0] fifo_winner;

  generate
    if (K == 3) begin : g_matching
      // free slots of the cell of each head in each bank, from the lookup with the grants
      // in flight applied; both fifo entries are worked out and the take register picks one
      logic [5:0][1:0][K-1:0][1:0] entry_free;
      logic [5:0][K-1:0][1:0]      free;

      always_comb begin
        for (int port = 0; port < 6; port++) begin
          for (int head = 0; head < 2; head++) begin
            logic [K-1:0] high;
            logic [K-1:0] low;
            logic [K-1:0] pending;
            logic         move;
            high = look_high[port][head];
            low = look_low[port][head];
            for (int j = 0; j < K; j++) begin
              pending[j] = (pending_granted[j] && pending_cell[j] == fifo_cell[port][head]) ||
                           (pending_granted[K + j] && pending_cell[K + j] == fifo_cell[port][head]);
            end
            move = (high & low) != '0 && (high & low & ~pending) == '0;
            for (int j = 0; j < K; j++) begin
              logic [1:0] code;
              code = {high[j], low[j]};
              if (move) begin
                entry_free[port][head][j] = (pending[j] && code != 2'd0) || code == 2'd3 ? code : code + 2'd1;
              end else begin
                entry_free[port][head][j] = pending[j] && code != 2'd0 ? code - 2'd1 : code;
              end
            end
          end
          free[port] = entry_free[port][taken[port]];
        end
      end

      // bank choice, a maximum matching of the heads of each region to its three banks
      // At K = 3 six ports at full link load bring as many records to a region as it
      // writes, so a bank left idle while a head could have used it is never made up. The
      // banks take their heads one after the other, from a first bank that moves every
      // cycle. Each takes only heads that leave the most writes to the banks after it, and
      // among those the first in service order.
      logic [5:0][K-1:0]      usable;
      logic [K-1:0][5:0][5:0] served_before;

      always_comb begin
        for (int p = 0; p < 6; p++) begin
          for (int j = 0; j < K; j++) begin
            usable[p][j] = open_bank[p][j] && !bound_busy[K * 32'(head_region[p]) + j];
          end
        end

        // service order at a bank: urgent ports, then the head whose cell has more free slots
        // in the bank, so that a cell fills its first round before its later ones, then the
        // round robin
        for (int j = 0; j < K; j++) begin
          for (int p = 0; p < 6; p++) begin
            for (int q = 0; q < 6; q++) begin
              served_before[j][q][p] = q != p && ((urgent[q] && !urgent[p]) ||
                                       (urgent[q] == urgent[p] && free[q][j] > free[p][j]) ||
                                       (urgent[q] == urgent[p] && free[q][j] == free[p][j] &&
                                        rotation_ahead[q][p]));
            end
          end
        end
      end

      function automatic logic [5:0] first_in_order(input logic [5:0] heads, input logic [5:0][5:0] order);
        for (int p = 0; p < 6; p++) begin
          first_in_order[p] = heads[p];
          for (int q = 0; q < 6; q++) begin
            if (heads[q] && order[q][p]) begin
              first_in_order[p] = 1'b0;
            end
          end
        end
      endfunction

      always_comb begin
        for (int r = 0; r < 2; r++) begin
          logic [K-1:0][5:0]      asking;
          logic [K-1:0][5:0]      ordered;
          logic [K-1:0][5:0][5:0] ordered_before;
          logic [K-1:0][5:0]      taken_by;
          logic [5:0]             leaves_two;
          logic [5:0]             leaves_one;
          logic [5:0]             first_heads;
          logic [5:0]             second_heads;
          logic [5:0]             third_heads;
          logic [5:0]             keeps_third;

          for (int j = 0; j < K; j++) begin
            for (int p = 0; p < 6; p++) begin
              asking[j][p] = candidate[p] && head_region[p] == 1'(r) && usable[p][j];
            end
          end
          for (int k = 0; k < K; k++) begin
            ordered[k] = asking[(32'(first_bank) + k) % K];
            ordered_before[k] = served_before[(32'(first_bank) + k) % K];
          end

          // first bank: heads that leave two writes to the other banks, else one
          for (int p = 0; p < 6; p++) begin
            logic [5:0] second_rest;
            logic [5:0] third_rest;
            logic [5:0] either;
            second_rest = ordered[1] & ~(6'd1 << p);
            third_rest = ordered[2] & ~(6'd1 << p);
            either = second_rest | third_rest;
            leaves_two[p] = second_rest != '0 && third_rest != '0 && (either & (either - 6'd1)) != '0;
            leaves_one[p] = either != '0;
          end
          if ((ordered[0] & leaves_two) != '0) begin
            first_heads = ordered[0] & leaves_two;
          end else if ((ordered[0] & leaves_one) != '0) begin
            first_heads = ordered[0] & leaves_one;
          end else begin
            first_heads = ordered[0];
          end
          taken_by[0] = first_in_order(first_heads, ordered_before[0]);

          // second bank: heads that leave a write to the third
          second_heads = ordered[1] & ~taken_by[0];
          third_heads = ordered[2] & ~taken_by[0];
          for (int p = 0; p < 6; p++) begin
            keeps_third[p] = (third_heads & ~(6'd1 << p)) != '0;
          end
          if ((second_heads & keeps_third) != '0) begin
            second_heads = second_heads & keeps_third;
          end
          taken_by[1] = first_in_order(second_heads, ordered_before[1]);
          taken_by[2] = first_in_order(third_heads & ~taken_by[1], ordered_before[2]);

          for (int k = 0; k < K; k++) begin
            fifo_winner[K * r + (32'(first_bank) + k) % K] = taken_by[k];
          end
        end
      end
    end else begin : g_choice
      // bank choice
      // Each head takes the first open bank from a start spread by its rank among the heads
      // of its region, so up to K heads with all banks open choose different banks. Each
      // head also names a second choice for a bank that no head chose first. A bank serves the heads that have some
      // banks closed before those with every bank open, and a head with every bank open
      // names second a bank that no restricted head of its region can take, where there is
      // one, so that a head with a free choice does not take the only banks of the others.
      logic [5:0][2:0]           rank;
      logic [5:0][K-1:0]         usable;
      logic [5:0]                unrestricted;
      logic [1:0][K-1:0]         restricted_banks;
      logic [5:0][K-1:0]         second_usable;
      logic [5:0][K-1:0]         choice;
      logic [5:0][K-1:0]         second;

      always_comb begin
        for (int p = 0; p < 6; p++) begin
          rank[p] = '0;
          for (int q = 0; q < 6; q++) begin
            rank[p] = rank[p] + 3'(candidate[q] && head_region[q] == head_region[p] && ahead[q][p]);
          end
          usable[p] = '0;
          for (int j = 0; j < K; j++) begin
            usable[p][j] = open_bank[p][j] && !bound_busy[K * 32'(head_region[p]) + j];
          end
          unrestricted[p] = open_bank[p] == '1;
        end

        for (int r = 0; r < 2; r++) begin
          restricted_banks[r] = '0;
          for (int p = 0; p < 6; p++) begin
            restricted_banks[r] = restricted_banks[r] |
                                  (open_bank[p] & {K{candidate[p] && head_region[p] == 1'(r) && !unrestricted[p]}});
          end
        end

        for (int p = 0; p < 6; p++) begin
          logic [K-1:0] spare;
          spare = usable[p] & ~restricted_banks[head_region[p]];
          second_usable[p] = unrestricted[p] && spare != '0 ? spare : usable[p];
        end

        for (int p = 0; p < 6; p++) begin
          logic [BANK_BITS:0] start;
          logic               found;
          start = (BANK_BITS+1)'((32'(first_bank) + 32'(rank[p])) % K);
          choice[p] = '0;
          found = 1'b0;
          for (int offset = 0; offset < K; offset++) begin
            if (!found && usable[p][(32'(start) + offset) % K]) begin
              choice[p][(32'(start) + offset) % K] = 1'b1;
              found = 1'b1;
            end
          end

          // the second choice is the first bank found the other way round from the start
          second[p] = '0;
          found = 1'b0;
          for (int offset = 1; offset <= K; offset++) begin
            if (!found && second_usable[p][(32'(start) + K - offset) % K]) begin
              second[p][(32'(start) + K - offset) % K] = 1'b1;
              found = 1'b1;
            end
          end
          second[p] = second[p] & ~choice[p];
        end
      end

      // service order of the fifo heads at a bank: urgent ports first, then heads with some
      // banks closed, then the round robin
      logic [5:0][5:0] served_before;

      always_comb begin
        for (int p = 0; p < 6; p++) begin
          for (int q = 0; q < 6; q++) begin
            served_before[q][p] = q != p && ((urgent[q] && !urgent[p]) ||
                                             (urgent[q] == urgent[p] && !unrestricted[q] && unrestricted[p]) ||
                                             (urgent[q] == urgent[p] && unrestricted[q] == unrestricted[p] &&
                                              rotation_ahead[q][p]));
          end
        end
      end

      // each bank takes the first of the fifo heads that chose it
      // A bank that no head chose first takes the last in rank of the heads that chose it
      // second, which is the one least likely to have won its first choice. A head that wins
      // both takes its first choice, and its second bank stays idle as it would have without
      // second choices.
      logic [NUM_BANKS-1:0][5:0] chosen;
      logic [NUM_BANKS-1:0][5:0] chosen_second;
      logic [NUM_BANKS-1:0][5:0] first_winner;
      logic [NUM_BANKS-1:0][5:0] second_winner;
      logic [5:0]                first_won;

      always_comb begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          for (int p = 0; p < 6; p++) begin
            chosen[b][p] = candidate[p] && head_region[p] == 1'(b / K) && choice[p][b % K];
            chosen_second[b][p] = candidate[p] && head_region[p] == 1'(b / K) && second[p][b % K];
          end
          for (int p = 0; p < 6; p++) begin
            first_winner[b][p] = chosen[b][p];
            second_winner[b][p] = chosen_second[b][p] && chosen[b] == '0;
            for (int q = 0; q < 6; q++) begin
              if (chosen[b][q] && served_before[q][p]) begin
                first_winner[b][p] = 1'b0;
              end
              if (chosen_second[b][q] && ahead[p][q]) begin
                second_winner[b][p] = 1'b0;
              end
            end
          end
        end
        for (int p = 0; p < 6; p++) begin
          first_won[p] = 1'b0;
          for (int b = 0; b < NUM_BANKS; b++) begin
            first_won[p] = first_won[p] | first_winner[b][p];
          end
        end
        for (int b = 0; b < NUM_BANKS; b++) begin
          for (int p = 0; p < 6; p++) begin
            fifo_winner[b][p] = first_winner[b][p] || (second_winner[b][p] && !first_won[p]);
          end
        end
      end
    end
  endgenerate

  // each bank takes the first bound queue head that asks for it, or else its fifo head; a
  // fifo head never takes a bank that a bound head holds
  logic [NUM_BANKS-1:0][5:0] bound_winner;
  logic [NUM_BANKS-1:0][5:0] winner;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int p = 0; p < 6; p++) begin
        bound_winner[b][p] = bound_request[b][p];
        for (int q = 0; q < 6; q++) begin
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
      move_aside[p] = move_wanted[p] && !grant[p];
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
    pending_cell <= winner_cell;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_granted <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        pending_granted[b] <= |winner[b];
      end
    end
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

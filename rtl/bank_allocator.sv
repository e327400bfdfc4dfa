module bank_allocator #(
  parameter int NUM_BANKS = 8
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                initialize,
  input  logic [63:0][9:0]                    cell_base,
  input  logic [5:0]                          request,
  input  logic [5:0][63:0]                    request_cell_select,
  input  logic [5:0]                          pop,
  input  logic [5:0][1:0]                     next_region,
  input  logic [5:0][1:0][5:0]                next_cell,
  output logic [5:0]                          grant,
  output logic [5:0][$clog2(NUM_BANKS/2)-1:0] grant_bank,
  output logic [5:0][2:0]                     grant_rank
);

  localparam int K = NUM_BANKS / 2;
  localparam int BANK_BITS = $clog2(K);

  logic [63:0][BANK_BITS-1:0] mod_slot;
  logic [5:0][5:0]            ahead;
  logic [5:0][5:0]            same_cell;
  logic [5:0][5:0]            same_region;
  logic [5:0][5:0][3:0]       cell_match;
  logic [5:0][5:0][3:0]       region_match;
  logic [5:0][BANK_BITS-1:0]  start_bank;
  logic [5:0][2:0]            rank;
  logic [5:0][BANK_BITS-1:0]  bank;
  logic [5:0][BANK_BITS-1:0]  next_bank;
  logic [5:0]                 conflict;
  logic [5:0]                 blocked;
  logic [5:0]                 stop;
  logic [5:0]                 last;
  logic [63:0]                stopped;
  logic [63:0]                requested;
  logic [63:0][BANK_BITS-1:0] stop_bank;
  logic [63:0][BANK_BITS-1:0] tail_bank;

  // arbitration order, ahead[j][i] is set when port j goes ahead of port i
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int j = 0; j < 6; j++) begin
        for (int i = 0; i < 6; i++) begin
          ahead[j][i] <= j < i;
        end
      end
    end else begin
      for (int j = 0; j < 6; j++) begin
        for (int i = 0; i < 6; i++) begin
          ahead[j][i] <= ahead[(j + 5) % 6][(i + 5) % 6];
        end
      end
    end
  end

  // cell and region matches between heads, registered from the candidates that each head
  // loads next, so only the pop select remains after the grant
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      for (int j = 0; j < 6; j++) begin
        for (int choice = 0; choice < 4; choice++) begin
          cell_match[i][j][choice] = next_cell[i][choice / 2] == next_cell[j][choice % 2];
          region_match[i][j][choice] = next_region[i][choice / 2] == next_region[j][choice % 2];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      for (int j = 0; j < 6; j++) begin
        same_cell[i][j] <= cell_match[i][j][{pop[i], pop[j]}];
        same_region[i][j] <= region_match[i][j][{pop[i], pop[j]}];
      end
    end
  end

  // bank of each head, from its cell's next slot and its rank among heads of that cell
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      start_bank[i] = '0;
      for (int c = 0; c < 64; c++) begin
        start_bank[i] = start_bank[i] | (mod_slot[c] & {BANK_BITS{request_cell_select[i][c]}});
      end
    end

    for (int i = 0; i < 6; i++) begin
      rank[i] = '0;
      for (int j = 0; j < 6; j++) begin
        rank[i] = rank[i] + 3'(ahead[j][i] && request[j] && same_cell[i][j]);
      end
      bank[i] = BANK_BITS'((4'(start_bank[i]) + 4'(rank[i])) % 4'(K));
      next_bank[i] = BANK_BITS'((4'(start_bank[i]) + 4'(rank[i]) + 4'd1) % 4'(K));
    end
  end

  // one write per bank, and the heads of one cell are granted as an unbroken prefix
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      conflict[i] = 1'b0;
      for (int j = 0; j < 6; j++) begin
        if (ahead[j][i] && request[j] && same_region[i][j] && bank[j] == bank[i]) begin
          conflict[i] = 1'b1;
        end
      end
    end

    for (int i = 0; i < 6; i++) begin
      blocked[i] = 1'b0;
      last[i] = request[i];
      for (int j = 0; j < 6; j++) begin
        if (ahead[j][i] && request[j] && same_cell[i][j] && conflict[j]) begin
          blocked[i] = 1'b1;
        end
        if (ahead[i][j] && request[j] && same_cell[i][j]) begin
          last[i] = 1'b0;
        end
      end
      grant[i] = request[i] && !conflict[i] && !blocked[i];
      stop[i] = request[i] && conflict[i] && !blocked[i];
    end
  end

  assign grant_bank = bank;
  assign grant_rank = rank;

  // next slot of each cell, mod K. The first refused head of a cell names it directly,
  // otherwise it follows the cell's last requesting head, which keeps the grant count
  // out of this loop.
  always_comb begin
    for (int c = 0; c < 64; c++) begin
      stopped[c] = 1'b0;
      requested[c] = 1'b0;
      stop_bank[c] = '0;
      tail_bank[c] = '0;
      for (int i = 0; i < 6; i++) begin
        if (request_cell_select[i][c] && stop[i]) begin
          stopped[c] = 1'b1;
          stop_bank[c] = stop_bank[c] | bank[i];
        end
        if (request_cell_select[i][c] && last[i]) begin
          requested[c] = 1'b1;
          tail_bank[c] = tail_bank[c] | next_bank[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 64; c++) begin
      if (reset) begin
        mod_slot[c] <= '0;
      end else if (initialize) begin
        mod_slot[c] <= BANK_BITS'(cell_base[c] % 10'(K));
      end else if (stopped[c]) begin
        mod_slot[c] <= stop_bank[c];
      end else if (requested[c]) begin
        mod_slot[c] <= tail_bank[c];
      end
    end
  end

endmodule

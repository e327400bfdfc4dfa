module pair_sweep #(
  parameter int NUM_BANKS = 8
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        pending_valid,
  input  logic [10:0]                 pending_tower_base,
  input  logic [10:0]                 pending_tower_count,
  input  logic [10:0]                 pending_plate_base,
  input  logic [10:0]                 pending_plate_count,
  output logic                        pending_taken,
  input  logic                        space,
  input  logic [NUM_BANKS-1:0]        bank_write_next,
  output logic                        issue,
  output logic                        write_stall,
  output logic                        active,
  output logic [NUM_BANKS-1:0]        bank_read,
  output logic [NUM_BANKS-1:0][7:0]   bank_read_row,
  input  logic [NUM_BANKS-1:0][127:0] bank_read_data,
  output logic                        result_valid,
  output logic [127:0]                result_tower,
  output logic [127:0]                result_plate
);

  localparam int K = NUM_BANKS / 2;
  localparam int BANK_BITS = $clog2(K);

  typedef struct packed {
    logic [BANK_BITS-1:0] tower_bank;
    logic [7:0]           tower_row;
    logic [10:0]          tower_left;
    logic [BANK_BITS-1:0] plate_bank;
    logic [7:0]           plate_row;
    logic [10:0]          plate_left;
    logic [BANK_BITS-1:0] plate_first_bank;
    logic [7:0]           plate_first_row;
    logic [10:0]          plate_count;
    logic                 tower_fresh;
  } sweep_t;

  sweep_t state;
  sweep_t start;
  sweep_t source;
  sweep_t advanced;

  logic source_valid;
  logic last;
  logic conflict;
  logic [K-1:0] tower_select;
  logic [K-1:0] plate_select;

  // addresses of the first pair
  // Slot s of a region lies in bank s mod K at row s / K. For K = 4 this is a bit
  // split; for 3 and 5 it is a small constant divider in this cycle.
  always_comb begin
    start.tower_bank = BANK_BITS'(pending_tower_base % 11'(K));
    start.tower_row = 8'(pending_tower_base / 11'(K));
    start.tower_left = pending_tower_count;
    start.plate_bank = BANK_BITS'(pending_plate_base % 11'(K));
    start.plate_row = 8'(pending_plate_base / 11'(K));
    start.plate_left = pending_plate_count;
    start.plate_first_bank = start.plate_bank;
    start.plate_first_row = start.plate_row;
    start.plate_count = pending_plate_count;
    start.tower_fresh = 1'b1;
  end

  assign pending_taken = pending_valid & ~active;
  assign source_valid = active | pending_valid;
  assign source = active ? state : start;

  // issue check
  always_comb begin
    for (int b = 0; b < K; b++) begin
      tower_select[b] = source.tower_bank == BANK_BITS'(b);
      plate_select[b] = source.plate_bank == BANK_BITS'(b);
    end
  end

  assign conflict = |(plate_select & bank_write_next[NUM_BANKS-1:K]) | (source.tower_fresh & |(tower_select & bank_write_next[K-1:0]));
  assign issue = source_valid & space & ~conflict;
  assign write_stall = source_valid & conflict;
  assign last = (source.plate_left == 11'd1) & (source.tower_left == 11'd1);

  // next pair of the sweep
  // The inner loop runs over the plate atoms, and the tower atom is fetched
  // again only when the plate cell starts over.
  always_comb begin
    advanced = source;
    advanced.tower_fresh = 1'b0;
    if (source.plate_left != 11'd1) begin
      advanced.plate_left = source.plate_left - 11'd1;
      if (source.plate_bank == BANK_BITS'(K - 1)) begin
        advanced.plate_bank = '0;
        advanced.plate_row = source.plate_row + 8'd1;
      end else begin
        advanced.plate_bank = source.plate_bank + 1'b1;
      end
    end else begin
      advanced.tower_left = source.tower_left - 11'd1;
      advanced.plate_bank = source.plate_first_bank;
      advanced.plate_row = source.plate_first_row;
      advanced.plate_left = source.plate_count;
      advanced.tower_fresh = 1'b1;
      if (source.tower_bank == BANK_BITS'(K - 1)) begin
        advanced.tower_bank = '0;
        advanced.tower_row = source.tower_row + 8'd1;
      end else begin
        advanced.tower_bank = source.tower_bank + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (issue & last) begin
      active <= 1'b0;
    end else if (source_valid) begin
      active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      state <= advanced;
    end else if (source_valid) begin
      state <= source;
    end
  end

  // bank reads
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_read <= '0;
    end else begin
      bank_read[K-1:0] <= (issue & source.tower_fresh) ? tower_select : '0;
      bank_read[NUM_BANKS-1:K] <= issue ? plate_select : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < K; b++) begin
      if (issue & source.tower_fresh & tower_select[b]) begin
        bank_read_row[b] <= source.tower_row;
      end
      if (issue & plate_select[b]) begin
        bank_read_row[K + b] <= source.plate_row;
      end
    end
  end

  // read return
  // Bank data is valid only in the cycle after the read, so the bank selects travel
  // with the read and the held tower atom is refreshed exactly then.
  logic         read_pins;
  logic         read_returning;
  logic         tower_pins;
  logic         tower_returning;
  logic [K-1:0] tower_select_pins;
  logic [K-1:0] tower_select_returning;
  logic [K-1:0] plate_select_pins;
  logic [K-1:0] plate_select_returning;
  logic [127:0] tower_hold;
  logic [127:0] tower_read_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pins <= 1'b0;
      read_returning <= 1'b0;
      tower_pins <= 1'b0;
      tower_returning <= 1'b0;
    end else begin
      read_pins <= issue;
      read_returning <= read_pins;
      tower_pins <= issue & source.tower_fresh;
      tower_returning <= tower_pins;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      tower_select_pins <= tower_select;
      plate_select_pins <= plate_select;
    end
    if (read_pins) begin
      tower_select_returning <= tower_select_pins;
      plate_select_returning <= plate_select_pins;
    end
  end

  always_comb begin
    tower_read_word = '0;
    result_plate = '0;
    for (int b = 0; b < K; b++) begin
      tower_read_word = tower_read_word | ({128{tower_select_returning[b]}} & bank_read_data[b]);
      result_plate = result_plate | ({128{plate_select_returning[b]}} & bank_read_data[K + b]);
    end
  end

  assign result_valid = read_returning;
  assign result_tower = tower_returning ? tower_read_word : tower_hold;

  always_ff @(posedge clk) begin
    if (tower_returning) begin
      tower_hold <= tower_read_word;
    end
  end

endmodule

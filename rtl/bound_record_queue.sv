module bound_record_queue #(
  parameter int NUM_BANKS = 8,
  parameter int DEPTH = 3
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 flush,
  input  logic                 push,
  input  logic [NUM_BANKS-1:0] push_bank,
  input  logic [5:0]           push_cell,
  input  logic [127:0]         push_data,
  input  logic                 pop,
  output logic                 room,
  output logic                 head_valid,
  output logic [NUM_BANKS-1:0] head_bank,
  output logic [5:0]           head_cell,
  output logic [127:0]         head_data
);

  // a pop moves only the one-hot read pointer, so the grant that pops drives few loads
  logic [DEPTH-1:0]                write_select;
  logic [DEPTH-1:0]                read_select;
  logic [$clog2(DEPTH):0]          count;
  logic [DEPTH-1:0][NUM_BANKS-1:0] bank;
  logic [DEPTH-1:0][5:0]           cell_index;
  logic [DEPTH-1:0][127:0]         data;

  // room is judged from the registered count and the push of this cycle, so a pop in the
  // same cycle frees no entry
  assign room = count + ($clog2(DEPTH)+1)'(push) < ($clog2(DEPTH)+1)'(DEPTH);
  assign head_valid = count != '0;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + ($clog2(DEPTH)+1)'(push) - ($clog2(DEPTH)+1)'(pop);
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_select[index]),
      .test_enable (1'b0),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bank[index] <= push_bank;
      cell_index[index] <= push_cell;
      data[index] <= push_data;
    end
  end

  always_comb begin
    head_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_data = head_data | (data[index] & {128{read_select[index]}});
    end
  end

  // the bank and cell of the head are registers of their own, because they start the
  // allocator's bank choice; a push into a queue that is empty after this cycle's pop
  // is the next head
  logic [DEPTH-1:0]     head_select;
  logic [NUM_BANKS-1:0] next_bank;
  logic [5:0]           next_cell;

  assign head_select = pop ? {read_select[DEPTH-2:0], read_select[DEPTH-1]} : read_select;

  always_comb begin
    next_bank = '0;
    next_cell = '0;
    for (int index = 0; index < DEPTH; index++) begin
      next_bank = next_bank | (bank[index] & {NUM_BANKS{head_select[index]}});
      next_cell = next_cell | (cell_index[index] & {6{head_select[index]}});
    end
    if (push && count == ($clog2(DEPTH)+1)'(pop)) begin
      next_bank = push_bank;
      next_cell = push_cell;
    end
  end

  always_ff @(posedge clk) begin
    head_bank <= next_bank;
    head_cell <= next_cell;
  end

endmodule

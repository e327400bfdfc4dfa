module record_fifo (
  input  logic             clk,
  input  logic             reset,
  input  logic             port_reset,
  input  logic             half_valid,
  input  logic             half_second,
  input  logic [64:0]      half_data,
  input  logic             half_commit,
  input  logic             half_rewind,
  input  logic             step_activate,
  input  logic             mark_stale,
  input  logic             advance,
  input  logic             advance_lookup,
  output logic [1:0]       head_valid,
  output logic [1:0]       head_stale,
  output logic [1:0]       head_commit,
  output logic [1:0]       head_parity,
  output logic [1:0]       head_count_ok,
  output logic [1:0]       head_region,
  output logic [1:0][5:0]  head_cell,
  output logic [1:0][5:0]  next_cell,
  output logic [127:0]     head_data,
  output logic             filling
);

  logic [15:0][128:0] entry;
  logic [64:0]        assembly_data;
  logic               assembly_valid;
  logic [4:0]         write_pointer;
  logic [4:0]         commit_pointer;
  logic [4:0]         read_pointer;
  logic [15:0]        read_select;
  logic [15:0]        read_select_next;
  logic [15:0]        read_select_after;
  logic [15:0]        stale;
  logic [4:0]         written_pointer;
  logic               overflow;
  logic               second_arrives;
  logic               full;
  logic               write;
  logic               overflow_now;
  logic               void_packet;
  logic [15:0]        entry_write;
  logic [128:0]       write_entry;
  logic [15:0][9:0]   entry_control;
  logic [1:0][9:0]    next_control;
  logic [1:0]         next_stale;

  // reassembly of the two halves
  assign second_arrives = half_valid && half_second && assembly_valid && !port_reset;
  // the first half is written inverted, since the library's flip-flops have an inverted
  // output only and the entries then need no inverter behind the assembly register
  assign write_entry = {half_data[63:0], ~assembly_data[64:0]};

  always_ff @(posedge clk) begin
    if (half_valid && !half_second) begin
      assembly_data <= half_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || port_reset) begin
      assembly_valid <= 1'b0;
    end else if (half_valid) begin
      assembly_valid <= !half_second;
    end
  end

  // write side
  assign full = (write_pointer - read_pointer - 5'(advance)) == 5'd16;
  assign write = second_arrives && !full && !overflow;
  assign overflow_now = second_arrives && full;
  assign written_pointer = write_pointer + 5'(write);
  assign void_packet = overflow || overflow_now;

  for (genvar index = 0; index < 16; index++) begin : g_entry
    logic         gated_clk;
    logic [128:0] value;

    assign entry_write[index] = write && write_pointer[3:0] == 4'(index);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[index]),
      .test_enable (1'b0),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= write_entry;
    end

    assign entry[index] = {value[128:65], ~value[64:0]};
  end

  // packet strobes, the overflowed packet is voided by its own commit
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      commit_pointer <= '0;
      overflow <= 1'b0;
    end else if (port_reset) begin
      write_pointer <= commit_pointer;
      overflow <= 1'b0;
    end else if (half_rewind || (half_commit && void_packet)) begin
      write_pointer <= commit_pointer;
      overflow <= 1'b0;
    end else if (half_commit) begin
      write_pointer <= written_pointer;
      commit_pointer <= written_pointer;
      overflow <= 1'b0;
    end else begin
      write_pointer <= written_pointer;
      overflow <= void_packet;
    end
  end

  // fill level for the bank arbitration, which serves fuller ports first. It is taken from
  // the registered pointers and lags a write by a cycle, which keeps the port reset and
  // the write decision out of its path.
  always_ff @(posedge clk) begin
    if (reset) begin
      filling <= 1'b0;
    end else begin
      filling <= (write_pointer - read_pointer) >= 5'd10;
    end
  end

  // records that arrived before an activation belong to the step that it ended
  always_ff @(posedge clk) begin
    for (int index = 0; index < 16; index++) begin
      if (entry_write[index]) begin
        stale[index] <= mark_stale;
      end else if (step_activate) begin
        stale[index] <= 1'b1;
      end
    end
  end

  // read side
  // The crossbar takes the head or, in the cycle after it took the head, the entry behind
  // it, so the pointer moves by the registered take and no grant reaches the head decode.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      read_select <= 16'd1;
      read_select_next <= 16'd2;
      read_select_after <= 16'd4;
    end else if (advance) begin
      read_pointer <= read_pointer + 5'd1;
      read_select <= read_select_next;
      read_select_next <= read_select_after;
      read_select_after <= {read_select_after[14:0], read_select_after[15]};
    end
  end

  // the two entries at the head in the next cycle
  // The control fields of the head, the next and the one after it are selected before
  // the take, so that the take register passes one mux on the way to the allocator's
  // lookup.
  for (genvar index = 0; index < 16; index++) begin : g_control
    assign entry_control[index] = {entry[index][128:121], entry[index][1:0]};
  end

  logic [2:0][9:0] position_control;
  logic [2:0]      position_stale;

  always_comb begin
    position_control = '0;
    position_stale = '0;
    for (int index = 0; index < 16; index++) begin
      position_control[0] = position_control[0] | (entry_control[index] & {10{read_select[index]}});
      position_control[1] = position_control[1] | (entry_control[index] & {10{read_select_next[index]}});
      position_control[2] = position_control[2] | (entry_control[index] & {10{read_select_after[index]}});
      position_stale[0] = position_stale[0] | (stale[index] & read_select[index]);
      position_stale[1] = position_stale[1] | (stale[index] & read_select_next[index]);
      position_stale[2] = position_stale[2] | (stale[index] & read_select_after[index]);
    end
    for (int head = 0; head < 2; head++) begin
      next_control[head] = advance ? position_control[head + 1] : position_control[head];
      next_stale[head] = advance ? position_stale[head + 1] : position_stale[head];
      next_cell[head] = advance_lookup ? position_control[head + 1][7:2] : position_control[head][7:2];
    end
  end

  // data of the head entry, which the crossbar reads in the cycle after taking it
  always_comb begin
    head_data = '0;
    for (int index = 0; index < 16; index++) begin
      head_data = head_data | (entry[index][127:0] & {128{read_select[index]}});
    end
  end

  // a committed entry reaches the head one cycle after its commit, which keeps the head away
  // from an entry that is still being written
  logic [4:0] committed;

  assign committed = commit_pointer - read_pointer - 5'(advance);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= '0;
    end else begin
      head_valid[0] <= committed != '0;
      head_valid[1] <= committed[4:1] != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int head = 0; head < 2; head++) begin
      {head_commit[head], head_region[head], head_cell[head], head_count_ok[head], head_parity[head]} <= next_control[head];
      head_stale[head] <= next_stale[head] || step_activate;
    end
  end

endmodule

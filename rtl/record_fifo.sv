module record_fifo (
  input  logic             clk,
  input  logic             reset,
  input  logic             port_reset,
  input  logic             half_valid,
  input  logic             half_second,
  input  logic [64:0]      half_data,
  input  logic             half_commit,
  input  logic             half_rewind,
  input  logic             pop,
  input  logic             step_activate,
  output logic             head_valid,
  output logic             head_stale,
  output logic             head_commit,
  output logic             head_parity,
  output logic             head_count_ok,
  output logic             head_region,
  output logic [5:0]       head_cell,
  output logic [63:0]      head_cell_select,
  output logic [127:0]     head_data,
  output logic             filling
);

  logic [15:0][128:0] entry;
  logic [64:0]        assembly_data;
  logic               assembly_valid;
  logic [4:0]         write_pointer;
  logic [4:0]         commit_pointer;
  logic [4:0]         read_pointer;
  logic [4:0]         read_pointer_next;
  logic [15:0]        read_select;
  logic [15:0]        read_select_next;
  logic [4:0]         written_pointer;
  logic               overflow;
  logic               second_arrives;
  logic               full;
  logic               write;
  logic               overflow_now;
  logic               void_packet;
  logic [15:0]        entry_write;
  logic [128:0]       write_entry;
  logic [15:0]        entry_stale;
  logic [3:0]         stale_window;
  logic               write_stale;
  logic [15:0][9:0]   entry_control;
  logic [9:0]         current_control;
  logic [9:0]         following_control;

  // reassembly of the two halves
  assign second_arrives = half_valid && half_second && assembly_valid && !port_reset;
  assign write_entry = {half_data[63:0], assembly_data};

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
  assign full = (write_pointer - read_pointer) == 5'd16;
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

    assign entry[index] = value;
  end

  // stale marks
  // Activation marks every entry stale, and a record written in the activation cycle or
  // in the 15 cycles after it is written stale. A record whose last lane word was sampled
  // in the activation cycle is written here at most 15 cycles later.
  always_ff @(posedge clk) begin
    if (reset) begin
      stale_window <= '0;
    end else if (step_activate) begin
      stale_window <= 4'd15;
    end else if (stale_window != '0) begin
      stale_window <= stale_window - 4'd1;
    end
  end

  assign write_stale = step_activate || stale_window != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_stale <= '0;
    end else if (step_activate) begin
      entry_stale <= '1;
    end else begin
      for (int index = 0; index < 16; index++) begin
        if (entry_write[index]) begin
          entry_stale[index] <= write_stale;
        end
      end
    end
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

  // read side
  // the following pointer is kept in its own register, so no increment precedes the
  // head decode
  // One-hot copies select the head and the following entry, so that no pointer bit fans
  // out to every bit of a 16-way mux tree.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      read_pointer_next <= 5'd1;
      read_select <= 16'd1;
      read_select_next <= 16'd2;
    end else if (pop) begin
      read_pointer <= read_pointer_next;
      read_pointer_next <= read_pointer_next + 5'd1;
      read_select <= read_select_next;
      read_select_next <= {read_select_next[14:0], read_select_next[15]};
    end
  end

  // head decode. The current and the following entry are both decoded, so pop only selects
  // between them. A committed entry reaches the head one cycle after its commit, which keeps
  // the head away from an entry that is still being written.
  for (genvar index = 0; index < 16; index++) begin : g_control
    assign entry_control[index] = {entry[index][128:121], entry[index][1:0]};
  end

  always_comb begin
    current_control = '0;
    following_control = '0;
    head_data = '0;
    for (int index = 0; index < 16; index++) begin
      current_control = current_control | (entry_control[index] & {10{read_select[index]}});
      following_control = following_control | (entry_control[index] & {10{read_select_next[index]}});
      head_data = head_data | (entry[index][127:0] & {128{read_select[index]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= read_pointer_next != commit_pointer;
    end else begin
      head_valid <= read_pointer != commit_pointer;
    end
  end

  // the head after activation is stale whichever entry it is
  always_ff @(posedge clk) begin
    if (step_activate) begin
      head_stale <= 1'b1;
    end else if (pop) begin
      head_stale <= |(entry_stale & read_select_next);
    end else begin
      head_stale <= |(entry_stale & read_select);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {head_commit, head_region, head_cell, head_count_ok, head_parity} <= following_control;
      head_cell_select <= moorea_pkg::cell_select(following_control[7:2]);
    end else begin
      {head_commit, head_region, head_cell, head_count_ok, head_parity} <= current_control;
      head_cell_select <= moorea_pkg::cell_select(current_control[7:2]);
    end
  end

endmodule

module pair_stream_buffer #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         reserve,
  output logic         space,
  output logic         empty,
  input  logic         write,
  input  logic [127:0] write_data,
  output logic [127:0] out_data,
  output logic         out_valid,
  input  logic         out_ready
);

  // The port register is the head entry, so DEPTH counts it. DEPTH = 4 covers the
  // four-cycle loop from a read decision to the return of its credit, which keeps
  // one transfer per cycle with ready held high.
  localparam int QUEUE_DEPTH = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [QUEUE_DEPTH-1:0][127:0] queue;
  logic [POINTER_BITS-1:0]       head;
  logic [POINTER_BITS-1:0]       tail;
  logic [COUNT_BITS-1:0]         queue_count;
  logic [COUNT_BITS-1:0]         reserved;

  logic transfer;
  logic load_port;
  logic queue_empty;
  logic pop;
  logic push;

  assign transfer = out_valid & out_ready;
  assign load_port = ~out_valid | out_ready;
  assign queue_empty = queue_count == '0;
  assign pop = load_port & ~queue_empty;
  assign push = write & ~(load_port & queue_empty);

  // credits, reads in flight included
  // both outcomes are formed ahead of the ready input, which then only selects
  logic [COUNT_BITS-1:0] reserved_kept;
  logic [COUNT_BITS-1:0] reserved_returned;

  assign reserved_kept = reserved + COUNT_BITS'(reserve);
  assign reserved_returned = reserved + COUNT_BITS'(reserve) - 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
    end else if (transfer) begin
      reserved <= reserved_returned;
    end else begin
      reserved <= reserved_kept;
    end
  end

  assign space = reserved < COUNT_BITS'(DEPTH);
  assign empty = reserved == '0;

  // port register
  // The ready input reaches only the clock gate enables and a few counters, so a late
  // ready pin never drives the 128-bit selects.
  logic         port_clk;
  logic [127:0] port_next;

  assign port_next = queue_empty ? write_data : queue[head];

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (load_port) begin
      out_valid <= ~queue_empty | write;
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (load_port & (~queue_empty | write)),
    .test_enable (1'b0),
    .gated_clk   (port_clk)
  );

  // the port register keeps the inverted word, because the library's flip-flops have an
  // inverted output only and the pins then need no inverters
  logic [127:0] out_inverted;

  always_ff @(posedge port_clk) begin
    out_inverted <= ~port_next;
  end

  assign out_data = ~out_inverted;

  // queue behind the port register
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && tail == POINTER_BITS'(index)),
      .test_enable (1'b0),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue[index] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      queue_count <= '0;
    end else begin
      if (pop) begin
        head <= (head == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : head + 1'b1;
      end
      if (push) begin
        tail <= (tail == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      queue_count <= queue_count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

endmodule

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
  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + COUNT_BITS'(reserve) - COUNT_BITS'(transfer);
    end
  end

  assign space = reserved < COUNT_BITS'(DEPTH);
  assign empty = reserved == '0;

  // port register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (load_port) begin
      out_valid <= ~queue_empty | write;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_data <= queue[head];
    end else if (load_port & write) begin
      out_data <= write_data;
    end
  end

  // queue behind the port register
  always_ff @(posedge clk) begin
    if (push) begin
      queue[tail] <= write_data;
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

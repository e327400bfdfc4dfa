module lane_buffer (
  input  logic        write_clk,
  input  logic        write_reset,
  input  logic        write_enable,
  input  logic [32:0] write_word,
  output logic        write_full,
  input  logic        read_clk,
  input  logic        read_reset,
  input  logic        read_enable,
  output logic        read_available,
  output logic [32:0] read_word
);

  logic [5:0]  write_pointer;
  logic [5:0]  write_pointer_next;
  logic [5:0]  write_gray;
  logic [5:0]  write_gray_next;
  logic [5:0]  write_gray_synced;
  logic [5:0]  read_pointer;
  logic [5:0]  read_pointer_next;
  logic [5:0]  read_gray;
  logic [5:0]  read_gray_next;
  logic [5:0]  read_gray_synced;
  logic [5:0]  full_gray;
  // verilator lint_off UNUSEDSIGNAL
  logic [45:0] read_data;
  // verilator lint_on UNUSEDSIGNAL

  // write pointer
  assign write_pointer_next = write_pointer + 6'd1;
  assign write_gray_next = write_pointer_next ^ (write_pointer_next >> 1);

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_gray_next;
    end
  end

  // full check
  // the write offered in this cycle is counted, because the lane decides its next write
  // one cycle ahead and must see a buffer that this write fills
  bit_sync #(
    .WIDTH (6)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .reset (write_reset),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  assign full_gray = {~read_gray_synced[5:4], read_gray_synced[3:0]};
  assign write_full = write_enable ? (write_gray_next == full_gray) : (write_gray == full_gray);

  // read pointer
  assign read_pointer_next = read_pointer + 6'd1;
  assign read_gray_next = read_pointer_next ^ (read_pointer_next >> 1);

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_gray_next;
    end
  end

  bit_sync #(
    .WIDTH (6)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .reset (read_reset),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign read_available = write_gray_synced != read_gray;

  // storage
  fakeregfile_32x46 u_regfile (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_pointer[4:0]),
    .wdata_in  ({13'd0, write_word}),
    .wmask_in  ({46{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_pointer[4:0]),
    .rdata_out (read_data)
  );

  assign read_word = read_data[32:0];

endmodule

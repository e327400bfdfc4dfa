module lane_receive #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  input  logic        buffer_full,
  output logic        buffer_write,
  output logic [32:0] buffer_word
);

  import moorea_pkg::*;

  localparam logic [23:0] MARKER_HEADER = {MARKER_PATTERN, 4'(LANE), 4'h0};

  logic        capture_valid;
  logic [31:0] capture_data;
  logic [89:0] line_bits;
  logic [31:0] descrambled;
  logic [57:0] history;
  logic        word_valid;
  logic [31:0] word;
  logic        word_marker;
  logic        locked;
  logic        candidate;
  logic [10:0] position;
  logic [1:0]  misses;
  logic        frame_start;
  logic        skip_position;
  logic        write_next;
  logic        flag_next;
  logic        locked_next;
  logic        candidate_next;
  logic [10:0] position_next;
  logic [1:0]  misses_next;

  // pin capture
  // these 33 flops take the pins with no reset and no logic in front, so that their hold
  // fix against the pin stays one or two delay cells; words are qualified in the next stage
  always_ff @(posedge clk) begin
    capture_valid <= rx_valid;
    capture_data <= rx_data;
  end

  // descrambler
  // line_bits holds the last 58 line bits below the current word, oldest at bit 0, so that
  // d[n] = s[n] ^ s[n-39] ^ s[n-58] reads bits 58+j, 19+j and j for word bit j
  assign line_bits = {capture_data, history};

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      descrambled[j] = line_bits[58 + j] ^ line_bits[19 + j] ^ line_bits[j];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      word_marker <= 1'b0;
      history <= '0;
    end else begin
      word_valid <= capture_valid;
      word_marker <= descrambled[31:8] == MARKER_HEADER;
      if (capture_valid) begin
        history <= line_bits[89:32];
      end
    end
  end

  always_ff @(posedge clk) begin
    word <= descrambled;
  end

  // lock and frame position
  assign frame_start = position == 11'd0;
  assign skip_position = position == 11'd1;

  always_comb begin
    write_next = 1'b0;
    flag_next = 1'b0;
    locked_next = locked;
    candidate_next = candidate;
    position_next = position;
    misses_next = misses;
    if (word_valid) begin
      position_next = position + 11'd1;
      if (locked) begin
        if (frame_start) begin
          flag_next = 1'b1;
          if (word_marker) begin
            misses_next = 2'd0;
            write_next = 1'b1;
          end else begin
            misses_next = misses + 2'd1;
            write_next = misses != 2'(LOCK_MISSES - 1);
            locked_next = misses != 2'(LOCK_MISSES - 1);
          end
        end else begin
          write_next = !skip_position;
        end
        if (write_next && buffer_full) begin
          write_next = 1'b0;
          locked_next = 1'b0;
        end
      end else if (candidate) begin
        if (frame_start) begin
          // a marker that finds the buffer full starts a new candidate, because the deskew
          // may still be waiting here for the partner lane and a dropped marker costs a frame
          candidate_next = word_marker && buffer_full;
          if (word_marker && !buffer_full) begin
            locked_next = 1'b1;
            write_next = 1'b1;
            flag_next = 1'b1;
            misses_next = 2'd0;
          end
        end
      end else if (word_marker) begin
        candidate_next = 1'b1;
        position_next = 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      locked <= 1'b0;
      candidate <= 1'b0;
      position <= '0;
      misses <= '0;
      buffer_write <= 1'b0;
    end else begin
      locked <= locked_next;
      candidate <= candidate_next;
      position <= position_next;
      misses <= misses_next;
      buffer_write <= write_next;
    end
  end

  // buffer word
  // The library's flip-flops have an inverted output only, so a register that copies
  // another one keeps the inverted value and needs no inverter in between.
  logic [32:0] buffer_word_inverted;

  always_ff @(posedge clk) begin
    buffer_word_inverted <= ~{flag_next, word};
  end

  assign buffer_word = ~buffer_word_inverted;

endmodule

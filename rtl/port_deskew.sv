// verilator lint_off UNUSEDPARAM
module port_deskew #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         lane_a_available,
  output logic         lane_a_read,
  input  logic [32:0]  lane_a_word,
  input  logic         lane_b_available,
  output logic         lane_b_read,
  input  logic [32:0]  lane_b_word,
  output logic         slot_valid,
  output logic [127:0] slot_data,
  output logic         slot_count_ok,
  output logic         packet_commit,
  output logic         packet_rewind,
  output logic         config_write,
  output logic [7:0]   config_address,
  output logic [31:0]  config_data
);

  // verilator lint_on UNUSEDPARAM
  import moorea_pkg::*;

  localparam int QUEUE_DEPTH = 3;
  localparam int HOLD_LIMIT = 16;
  localparam int STARVE_CYCLES = 4;
  localparam int PACKET_SLOTS = 8;

  function automatic logic [31:0] crc_serial(input logic [31:0] state, input logic [63:0] data);
    logic [31:0] next;
    next = state;
    for (int i = 63; i >= 0; i--) begin
      next = {next[30:0], 1'b0} ^ (CRC_POLY & {32{next[31] ^ data[i]}});
    end
    return next;
  endfunction

  // column j of the crc step matrix is the response to input bit j of {data, state}
  function automatic logic [31:0][95:0] crc_matrix();
    logic [31:0][95:0] matrix;
    logic [95:0] unit;
    logic [31:0] response;
    matrix = '0;
    for (int j = 0; j < 96; j++) begin
      unit = 96'd1 << j;
      response = crc_serial(unit[31:0], unit[95:32]);
      for (int b = 0; b < 32; b++) begin
        matrix[b][j] = response[b];
      end
    end
    return matrix;
  endfunction

  localparam logic [31:0][95:0] CRC_MATRIX = crc_matrix();

  logic [1:0]                         lane_available;
  logic [1:0][32:0]                   lane_word;
  logic [1:0]                         lane_read;
  logic [1:0]                         read_pending;
  logic [1:0][1:0]                    queue_count;
  logic [1:0][QUEUE_DEPTH-1:0][32:0]  queue_entry;
  logic [1:0]                         head_valid;
  logic [1:0]                         head_marker;
  logic [1:0][7:0]                    head_sequence;
  logic [1:0]                         pop;
  logic                               aligned;
  logic [4:0]                         hold_count;
  logic                               hold_drop;
  logic [1:0]                         starve_count;
  logic                               one_lane_empty;
  logic                               starved;
  logic                               phase;
  logic                               both_valid;
  logic                               both_marker;
  logic                               sequence_equal;
  logic                               marker_held;
  logic                               hold_expired;
  logic                               misaligned;
  logic                               pair_marker;
  logic                               pair_data;
  logic [63:0]                        low_half;
  logic [127:0]                       slot_reg;
  logic                               slot_new;
  logic                               restart_new;
  logic                               in_packet;
  logic [2:0]                         packet_index;
  logic                               packet_config;
  logic                               packet_has_commit;
  logic                               slot_first;
  logic [1:0]                         slot_kind;
  logic                               slot_member;
  logic [2:0]                         slot_index;
  logic                               slot_config_class;
  logic                               slot_forward;
  logic                               slot_commit;
  logic                               slot_last;
  logic                               slot_has_commit;
  logic                               packet_abort;
  logic [31:0]                        crc;
  logic [31:0]                        crc_state_in;
  logic [63:0]                        crc_data_in;
  logic [31:0]                        crc_next;
  logic [31:0]                        crc_shares;
  logic                               high_valid;
  logic                               high_member;
  logic                               high_config_class;
  logic [2:0]                         high_index;
  logic                               high_last;
  logic                               high_has_commit;
  logic                               check_valid;
  logic                               check_config_class;
  logic                               check_has_commit;
  logic                               packet_good;
  logic [7:0]                         config_count;
  logic [7:0]                         config_count_now;
  logic                               count_clear;
  logic                               count_increment;
  logic [PACKET_SLOTS-1:0]            stage_valid;
  logic [PACKET_SLOTS-1:0][7:0]       stage_address;
  logic [PACKET_SLOTS-1:0][31:0]      stage_data;
  logic                               drain_active;
  logic [2:0]                         drain_index;

  assign lane_available = {lane_b_available, lane_a_available};
  assign lane_word = {lane_b_word, lane_a_word};
  assign lane_a_read = lane_read[0];
  assign lane_b_read = lane_read[1];

  // prefetch queues
  // a read is issued from registered state only, so the macro enable does not wait for the
  // pop decision; three entries then sustain one word per cycle with the read latency
  for (genvar lane = 0; lane < 2; lane++) begin : g_queue
    logic [1:0] write_index;

    assign lane_read[lane] = lane_available[lane] && !reset && ({1'b0, queue_count[lane]} + {2'b0, read_pending[lane]} <= 3'd2);
    assign write_index = queue_count[lane] - {1'b0, pop[lane]};
    assign head_valid[lane] = queue_count[lane] != 2'd0;
    assign head_marker[lane] = queue_entry[lane][0][32];
    assign head_sequence[lane] = queue_entry[lane][0][7:0];

    always_ff @(posedge clk) begin
      if (reset) begin
        read_pending[lane] <= 1'b0;
        queue_count[lane] <= '0;
      end else begin
        read_pending[lane] <= lane_read[lane];
        queue_count[lane] <= queue_count[lane] - {1'b0, pop[lane]} + {1'b0, read_pending[lane]};
      end
    end

    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
      always_ff @(posedge clk) begin
        if (read_pending[lane] && write_index == 2'(entry)) begin
          queue_entry[lane][entry] <= lane_word[lane];
        end else if (pop[lane]) begin
          queue_entry[lane][entry] <= queue_entry[lane][(entry + 1) % QUEUE_DEPTH];
        end
      end
    end
  end

  // lane alignment
  assign both_valid = head_valid[0] && head_valid[1];
  assign both_marker = both_valid && head_marker[0] && head_marker[1];
  assign sequence_equal = head_sequence[0] == head_sequence[1];
  assign marker_held = (head_valid[0] && head_marker[0]) != (head_valid[1] && head_marker[1]);
  assign hold_expired = hold_count == 5'(HOLD_LIMIT);
  assign hold_drop = marker_held && both_valid && hold_expired;
  assign one_lane_empty = head_valid[0] != head_valid[1];
  assign starved = aligned && one_lane_empty && starve_count == 2'(STARVE_CYCLES - 1);
  assign misaligned = both_valid && ((head_marker[0] != head_marker[1]) || (both_marker && !sequence_equal));
  assign pair_marker = both_marker && sequence_equal;
  assign pair_data = aligned && both_valid && !head_marker[0] && !head_marker[1];

  // while aligning, a lane whose head is not a marker is discarded, and a marker waits for its
  // partner for 16 discarded words and is dropped when a seventeenth would be needed
  // a held marker also waits while the partner lane has no words. A drop on a timeout would
  // leave the holding lane with a backlog that only skip words drain, and the partner's next
  // marker or an overflow of the holding lane ends the wait anyway.
  // two markers with unequal sequence are both consumed, aligned or not: the older one is
  // stale or corrupt, and the partner of the newer one lies behind stale words or was already
  // read, so holding it would fail and leave its lane up to 16 words behind, which only the
  // skip words drain
  always_comb begin
    if (aligned) begin
      pop[0] = both_valid && head_marker[0] == head_marker[1];
      pop[1] = both_valid && head_marker[0] == head_marker[1];
    end else begin
      pop[0] = head_valid[0] && (!head_marker[0] || both_marker || hold_drop);
      pop[1] = head_valid[1] && (!head_marker[1] || both_marker || hold_drop);
    end
  end

  // an aligned port restarts when one lane has had no word for 4 cycles, so that the other
  // lane is drained instead of overflowing and unlocking as well
  always_ff @(posedge clk) begin
    if (reset) begin
      aligned <= 1'b0;
      hold_count <= '0;
      starve_count <= '0;
      phase <= 1'b0;
      slot_new <= 1'b0;
      restart_new <= 1'b0;
    end else begin
      slot_new <= pair_data && phase;
      restart_new <= aligned && (misaligned || starved);
      if (aligned && one_lane_empty) begin
        starve_count <= starve_count + 2'd1;
      end else begin
        starve_count <= '0;
      end
      if (aligned) begin
        if (misaligned || starved) begin
          aligned <= 1'b0;
          phase <= 1'b0;
        end else if (pair_marker) begin
          phase <= 1'b0;
        end else if (pair_data) begin
          phase <= !phase;
        end
      end else begin
        if (pair_marker) begin
          aligned <= 1'b1;
          phase <= 1'b0;
        end
        if (!marker_held || hold_drop) begin
          hold_count <= '0;
        end else if (both_valid) begin
          hold_count <= hold_count + 5'd1;
        end
      end
    end
  end

  // slot assembly
  // a slot stays in slot_reg for the two cycles that the crc, the outputs and the staging
  // buffer need, because the next slot cannot complete sooner
  always_ff @(posedge clk) begin
    if (pair_data && !phase) begin
      low_half <= {queue_entry[1][0][31:0], queue_entry[0][0][31:0]};
    end
    if (pair_data && phase) begin
      slot_reg <= {queue_entry[1][0][31:0], queue_entry[0][0][31:0], low_half};
    end
  end

  // packet framing
  assign slot_first = slot_reg[125];
  assign slot_kind = slot_reg[127:126];
  assign slot_member = slot_new && (slot_first || in_packet);
  assign slot_index = slot_first ? 3'd0 : packet_index;
  assign slot_config_class = slot_first ? (slot_kind == KIND_CONFIG) : packet_config;
  assign slot_commit = slot_kind == KIND_COMMIT;
  assign slot_forward = slot_member && !slot_config_class && (slot_kind == KIND_ATOM || slot_commit);
  assign slot_last = slot_member && slot_index == 3'(PACKET_SLOTS - 1);
  assign slot_has_commit = (slot_first ? 1'b0 : packet_has_commit) || (slot_forward && slot_commit);
  assign packet_abort = in_packet && !packet_config && ((slot_new && slot_first) || restart_new);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet <= 1'b0;
      packet_index <= '0;
      packet_config <= 1'b0;
      packet_has_commit <= 1'b0;
    end else if (restart_new) begin
      in_packet <= 1'b0;
    end else if (slot_member) begin
      in_packet <= !slot_last;
      packet_index <= slot_index + 3'd1;
      packet_config <= slot_config_class;
      packet_has_commit <= slot_has_commit;
    end
  end

  // crc share gathering
  // each share nibble gets its own constant-index write, because a variable part-select
  // into crc_shares is read back from the yosys netlist as an out-of-range select
  for (genvar share = 0; share < PACKET_SLOTS; share++) begin : g_share
    always_ff @(posedge clk) begin
      if (slot_member && slot_index == 3'(share)) begin
        crc_shares[share*4 +: 4] <= slot_reg[124:121];
      end
    end
  end

  // crc, low half in the slot's first cycle and high half in its second
  assign crc_state_in = (slot_new && slot_first) ? CRC_INIT : crc;
  assign crc_data_in = high_valid ? {slot_reg[127:125], 4'd0, slot_reg[120:64]} : slot_reg[63:0];

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      crc_next[b] = ^(CRC_MATRIX[b] & {crc_data_in, crc_state_in});
    end
  end

  always_ff @(posedge clk) begin
    if (slot_new || high_valid) begin
      crc <= crc_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      high_valid <= 1'b0;
      high_member <= 1'b0;
      high_last <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      high_valid <= slot_new;
      high_member <= slot_member;
      high_last <= slot_last;
      check_valid <= high_last;
    end
  end

  always_ff @(posedge clk) begin
    high_config_class <= slot_config_class;
    high_index <= slot_index;
    high_has_commit <= slot_has_commit;
    check_config_class <= high_config_class;
    check_has_commit <= high_has_commit;
  end

  // packet check
  assign packet_good = crc == crc_shares;
  assign count_clear = check_valid && packet_good && !check_config_class && check_has_commit;
  assign count_increment = check_valid && packet_good && check_config_class;

  // a commit slot can reach the output in the cycle that the previous packet is checked,
  // so the compare sees the count as updated by that check
  always_comb begin
    if (count_clear) begin
      config_count_now = 8'd0;
    end else if (count_increment) begin
      config_count_now = config_count + 8'd1;
    end else begin
      config_count_now = config_count;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      config_count <= '0;
    end else begin
      config_count <= config_count_now;
    end
  end

  // forwarded slots and packet strobes
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
      slot_count_ok <= 1'b0;
      packet_commit <= 1'b0;
      packet_rewind <= 1'b0;
    end else begin
      slot_valid <= slot_forward;
      slot_count_ok <= slot_forward && slot_commit && (slot_reg[15:8] == config_count_now);
      packet_commit <= check_valid && !check_config_class && packet_good;
      packet_rewind <= packet_abort || (check_valid && !check_config_class && !packet_good);
    end
  end

  assign slot_data = slot_reg;

  // config staging
  // entries are written in the slot's second cycle, so a following packet never overwrites
  // an entry before the drain has read it
  always_ff @(posedge clk) begin
    if (high_valid && high_member && high_config_class) begin
      stage_valid[high_index] <= slot_reg[127:126] == KIND_CONFIG;
      stage_address[high_index] <= slot_reg[39:32];
      stage_data[high_index] <= slot_reg[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_active <= 1'b0;
      drain_index <= '0;
      config_write <= 1'b0;
    end else begin
      config_write <= drain_active && stage_valid[drain_index];
      if (count_increment) begin
        drain_active <= 1'b1;
        drain_index <= '0;
      end else if (drain_active) begin
        drain_active <= drain_index != 3'(PACKET_SLOTS - 1);
        drain_index <= drain_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    config_address <= stage_address[drain_index];
    config_data <= stage_data[drain_index];
  end

endmodule

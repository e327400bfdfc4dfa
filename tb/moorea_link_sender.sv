`timescale 1ns / 1ps

package moorea_link_pkg;

  localparam int FRAME_WORDS = 2048;
  localparam int FRAME_SLOTS = 1023;
  localparam int PACKET_SLOTS = 8;
  localparam logic [15:0] MARKER_PATTERN = 16'hF0C3;
  localparam logic [31:0] SKIP_WORD = 32'h0F0F0F0F;
  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;

  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_ATOM = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam logic [1:0] KIND_COMMIT = 2'd3;

  localparam int FIRST_BIT = 125;

  typedef logic [127:0] slot_t;

  typedef struct {
    slot_t  slot [PACKET_SLOTS];
    slot_t  error_mask [PACKET_SLOTS];
    int     probe [PACKET_SLOTS];
    bit     is_config;
    int     cut_slots;
    longint start_cycle;
  } packet_t;

  typedef struct {
    logic [31:0] word;
    int          probe;
    bit          is_marker;
  } lane_word_t;

  // xorshift generator, so that runs repeat on every simulator
  class bench_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [31:0] word();
      return next() >> 16;
    endfunction
  endclass

  function automatic logic [31:0] crc_update(logic [31:0] crc, logic [63:0] data);
    logic feedback;
    for (int bit_index = 63; bit_index >= 0; bit_index--) begin
      feedback = crc[31] ^ data[bit_index];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc ^= CRC_POLY;
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc_update_byte(logic [31:0] crc, logic [7:0] data);
    logic feedback;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      feedback = crc[31] ^ data[bit_index];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc ^= CRC_POLY;
    end
    return crc;
  endfunction

  // the crc runs over both port words of every slot with the share bits at zero
  function automatic logic [31:0] packet_crc(const ref slot_t slot [PACKET_SLOTS]);
    logic [31:0] crc;
    slot_t cleared;
    crc = CRC_INIT;
    for (int index = 0; index < PACKET_SLOTS; index++) begin
      cleared = slot[index];
      cleared[124:121] = 4'h0;
      crc = crc_update(crc, cleared[63:0]);
      crc = crc_update(crc, cleared[127:64]);
    end
    return crc;
  endfunction

  function automatic slot_t idle_slot();
    return '0;
  endfunction

  function automatic slot_t atom_slot(logic [31:0] x, logic [31:0] y, logic [31:0] z,
                                      logic [15:0] index, logic [8:0] atom_type);
    slot_t slot;
    slot = '0;
    slot[31:0] = x;
    slot[63:32] = y;
    slot[95:64] = z;
    slot[111:96] = index;
    slot[120:112] = atom_type;
    slot[127:126] = KIND_ATOM;
    return slot;
  endfunction

  function automatic slot_t config_slot(logic [7:0] address, logic [31:0] data);
    slot_t slot;
    slot = '0;
    slot[31:0] = data;
    slot[39:32] = address;
    slot[127:126] = KIND_CONFIG;
    return slot;
  endfunction

  function automatic slot_t commit_slot(bit parity, int config_packets);
    slot_t slot;
    slot = '0;
    slot[0] = parity;
    slot[15:8] = config_packets[7:0];
    slot[127:126] = KIND_COMMIT;
    return slot;
  endfunction

  function automatic logic [31:0] marker_word(int lane, logic [7:0] frame_sequence);
    return {MARKER_PATTERN, 4'(lane), 4'h0, frame_sequence};
  endfunction

  // self-synchronous scrambler, bit 0 of a word goes first on the line
  class lane_scrambler;
    logic [57:0] history;

    function new(logic [57:0] seed);
      history = seed;
    endfunction

    function logic [31:0] scramble(logic [31:0] data);
      logic [31:0] line;
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        line[bit_index] = data[bit_index] ^ history[38] ^ history[57];
        history = {history[56:0], line[bit_index]};
      end
      return line;
    endfunction

    function logic [31:0] descramble(logic [31:0] line);
      logic [31:0] data;
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        data[bit_index] = line[bit_index] ^ history[38] ^ history[57];
        history = {history[56:0], line[bit_index]};
      end
      return data;
    endfunction
  endclass

  // a push into an array of queues at a variable index goes wrong in Verilator 5.046,
  // so every list that is picked by an index is an object of its own
  class slot_list;
    slot_t items [$];

    function void add(slot_t item);
      items.push_back(item);
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  class int_list;
    int items [$];

    function void add(int item);
      items.push_back(item);
    endfunction

    function int take();
      return items.pop_front();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  class port_lists;
    slot_list slots [6];
    int_list  cells [6];

    function new();
      for (int port = 0; port < 6; port++) begin
        slots[port] = new();
        cells[port] = new();
      end
    endfunction
  endclass

  // one neighbour: packets to slots, slots to the frames of two lanes
  class link_sender;
    int port;
    bench_random random;

    packet_t packets [$];
    packet_t current;
    bit      in_packet;
    int      packet_slot;
    slot_t   slot_word;
    int      slot_probe;

    int          position;
    logic [7:0]  frame_sequence;
    lane_word_t  queue_a [$];
    lane_word_t  queue_b [$];
    lane_scrambler scrambler [2];
    int          markers_sent [2];
    longint      words_sent [2];
    int          frames_started;
    int          corrupt_sequence [2];
    int          idle_sequence;
    bit          pattern_error [2][256];

    bit          parity;
    int          config_since_commit;
    int          packets_sent;
    int          slots_sent;
    longint      now;

    longint      probe_first [int];
    longint      probe_last [int];

    function new(int port_number, longint unsigned seed);
      port = port_number;
      random = new(seed);
      scrambler[0] = new({random.word(), random.word()});
      scrambler[1] = new({random.word(), random.word()});
      frame_sequence = random.word();
      position = 0;
      in_packet = 0;
      parity = 0;
      config_since_commit = 0;
      packets_sent = 0;
      slots_sent = 0;
      now = 0;
      markers_sent = '{0, 0};
      words_sent = '{0, 0};
      frames_started = 0;
      corrupt_sequence = '{-1, -1};
      idle_sequence = -1;
    endfunction

    // start a new frame on both lanes after two words that fill the descrambler history;
    // a positive skew delays lane b, a negative one lane a
    function void restart(int skew);
      queue_a.delete();
      queue_b.delete();
      repeat (2 + (skew < 0 ? -skew : 0)) queue_a.push_back('{random.word(), 0, 0});
      repeat (2 + (skew > 0 ? skew : 0)) queue_b.push_back('{random.word(), 0, 0});
      position = 0;
      frame_sequence = frame_sequence + 8'd1;
      in_packet = 0;
      frames_started = 0;
    endfunction

    // the link carries packets from the payload of the second frame after a restart
    function bit link_up();
      return frames_started >= 2;
    endfunction

    function void forget_packets();
      packets.delete();
    endfunction

    function int lane_number(int lane);
      return 2 * port + lane;
    endfunction

    function bit busy();
      return in_packet || packets.size() != 0;
    endfunction

    function int queued_packets();
      return packets.size() + (in_packet ? 1 : 0);
    endfunction

    function void seal(ref packet_t packet);
      logic [31:0] crc;
      for (int index = 0; index < PACKET_SLOTS; index++) begin
        packet.slot[index][FIRST_BIT] = (index == 0);
        packet.slot[index][124:121] = 4'h0;
      end
      crc = packet_crc(packet.slot);
      for (int index = 0; index < PACKET_SLOTS; index++) begin
        packet.slot[index][124:121] = crc[4 * index +: 4];
      end
    endfunction

    function packet_t make_packet(slot_t slots [$], int probes [$]);
      packet_t packet;
      for (int index = 0; index < PACKET_SLOTS; index++) begin
        packet.slot[index] = index < slots.size() ? slots[index] : idle_slot();
        packet.probe[index] = index < probes.size() ? probes[index] : 0;
        packet.error_mask[index] = '0;
      end
      packet.is_config = packet.slot[0][127:126] == KIND_CONFIG;
      packet.cut_slots = 0;
      packet.start_cycle = 0;
      seal(packet);
      return packet;
    endfunction

    function void send_packet(packet_t packet);
      packets.push_back(packet);
      if (packet.is_config) config_since_commit++;
    endfunction

    function void send_commit(int probe);
      slot_t slots [$];
      int probes [$];
      slots.push_back(commit_slot(parity, config_since_commit));
      probes.push_back(probe);
      send_packet(make_packet(slots, probes));
      config_since_commit = 0;
    endfunction

    // slots of the current frame from this one to its end
    function int slots_to_marker();
      return FRAME_SLOTS - (position - 2) / 2;
    endfunction

    // a packet with cut_slots set starts exactly that many slots before a marker pair whose
    // lane a sequence is corrupted, and the frame behind that marker carries idle slots only,
    // so the packet's tail follows the next marker pair. A packet with start_cycle set begins
    // at the first slot whose first word is pulled in or after that cycle.
    function void next_slot();
      if (!in_packet && packets.size() != 0 && int'(frame_sequence) != idle_sequence &&
          (packets[0].cut_slots == 0 || packets[0].cut_slots == slots_to_marker()) &&
          packets[0].start_cycle <= now) begin
        current = packets.pop_front();
        in_packet = 1;
        packet_slot = 0;
        if (current.cut_slots != 0) begin
          idle_sequence = (int'(frame_sequence) + 1) % 256;
          corrupt_sequence[0] = idle_sequence;
        end
      end
      if (in_packet && int'(frame_sequence) != idle_sequence) begin
        slot_word = current.slot[packet_slot] ^ current.error_mask[packet_slot];
        slot_probe = current.probe[packet_slot];
        packet_slot++;
        slots_sent++;
        if (packet_slot == PACKET_SLOTS) begin
          in_packet = 0;
          packets_sent++;
        end
      end else begin
        slot_word = idle_slot();
        slot_probe = 0;
      end
    endfunction

    function void next_port_word();
      logic [31:0] word_a;
      logic [31:0] word_b;
      int probe;
      bit marker;
      probe = 0;
      marker = 0;
      if (position == 0) begin
        word_a = marker_word(lane_number(0), frame_sequence);
        word_b = marker_word(lane_number(1), frame_sequence);
        if (corrupt_sequence[0] == int'(frame_sequence)) word_a[7:0] = ~frame_sequence;
        if (corrupt_sequence[1] == int'(frame_sequence)) word_b[7:0] = ~frame_sequence;
        if (pattern_error[0][frame_sequence]) word_a[20] = ~word_a[20];
        if (pattern_error[1][frame_sequence]) word_b[20] = ~word_b[20];
        marker = 1;
        frames_started++;
      end else if (position == 1) begin
        word_a = SKIP_WORD;
        word_b = SKIP_WORD;
      end else if (position[0] == 0) begin
        next_slot();
        word_a = slot_word[31:0];
        word_b = slot_word[63:32];
        probe = slot_probe;
      end else begin
        word_a = slot_word[95:64];
        word_b = slot_word[127:96];
        probe = slot_probe;
      end
      queue_a.push_back('{word_a, probe, marker});
      queue_b.push_back('{word_b, probe, marker});
      position++;
      if (position == FRAME_WORDS) begin
        position = 0;
        frame_sequence = frame_sequence + 8'd1;
      end
    endfunction

    // next line word of one lane, already scrambled
    function logic [31:0] pull(int lane, longint cycle);
      lane_word_t entry;
      now = cycle;
      if (lane == 0) begin
        if (queue_a.size() == 0) next_port_word();
        entry = queue_a.pop_front();
      end else begin
        if (queue_b.size() == 0) next_port_word();
        entry = queue_b.pop_front();
      end
      if (entry.is_marker) markers_sent[lane]++;
      words_sent[lane]++;
      if (entry.probe != 0) begin
        if (!probe_first.exists(entry.probe)) probe_first[entry.probe] = cycle;
        probe_last[entry.probe] = cycle;
      end
      return scrambler[lane].scramble(entry.word);
    endfunction

    // words of the current frame still to go before the next marker
    function int words_to_marker();
      return (FRAME_WORDS - position) % FRAME_WORDS;
    endfunction
  endclass

endpackage

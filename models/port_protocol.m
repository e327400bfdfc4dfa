const
  FRAME_WORDS: 6;
  SEQS: 4;
  SKEW_MAX: 2;
  HOLD_LIMIT: 2;
  MISS_LIMIT: 2;
  LANE_DEPTH: 3;
  PACKET_SLOTS: 2;
  MAX_PACKETS: 8;
  PIPE_DEPTH: 3;
  FIFO_DEPTH: 2;
  STEPS: 2;
  FAULTS: 1;
  REALIGN_FRAMES: 4;

type
  lane_t: 0..1;
  pos_t: 0..FRAME_WORDS-1;
  seq_t: 0..SEQS;
  packet_id_t: 0..MAX_PACKETS-1;
  slot_id_t: 0..PACKET_SLOTS*MAX_PACKETS;
  half_t: 0..1;
  step_t: 0..STEPS;
  count_t: 0..3;
  lane_level_t: 0..LANE_DEPTH;
  pipe_level_t: 0..PIPE_DEPTH;
  pointer_t: 0..2*FIFO_DEPTH-1;
  fifo_index_t: 0..FIFO_DEPTH-1;

  packet_kind_t: enum { CONFIG_PACKET, COMMIT_PACKET, DATA_PACKET };
  slot_kind_t: enum { IDLE_SLOT, ATOM_SLOT, CONFIG_SLOT, COMMIT_SLOT };

  packet_t: record
    kind: packet_kind_t;
    step: step_t;
    count: count_t;
  end;

  -- a lane word; in a lane buffer, marker is the marker flag
  word_t: record
    marker: boolean;
    seq: seq_t;
    slot: slot_id_t;
    half: half_t;
    corrupt: boolean;
    flip: boolean;
  end;

  lane_state_t: record
    in_reset: boolean;
    locked: boolean;
    candidate: boolean;
    count: pos_t;
    position: pos_t;
    misses: 0..MISS_LIMIT;
    core_seen: boolean;
  end;

  lane_buffer_t: record
    level: lane_level_t;
    words: array [0..LANE_DEPTH-1] of word_t;
  end;

  sender_phase_t: enum { SEND_CONFIG, SEND_COMMIT, WAIT_BARRIER, SEND_DATA, FINISHED };

  sender_t: record
    started: boolean;
    step: step_t;
    phase: sender_phase_t;
    packets: 0..MAX_PACKETS;
    slot: 0..PACKET_SLOTS;
    current: slot_id_t;
    position: pos_t;
    seq: 0..SEQS-1;
    configs: count_t;
  end;

  -- the lagging lane sees the leading lane's words skew words later
  skew_line_t: record
    lagging: lane_t;
    skew: 0..SKEW_MAX;
    level: 0..SKEW_MAX;
    words: array [0..SKEW_MAX-1] of word_t;
  end;

  deskew_mode_t: enum { SEARCH, ALIGNED };

  deskew_t: record
    in_reset: boolean;
    mode: deskew_mode_t;
    held: boolean;
    held_lane: lane_t;
    discarded: 0..HOLD_LIMIT;
    have_half: boolean;
    half_a: word_t;
    half_b: word_t;
    in_packet: boolean;
    packet_kind: packet_kind_t;
    slots: 0..PACKET_SLOTS;
    intact: boolean;
    packet: packet_id_t;
    counted: count_t;
  end;

  item_kind_t: enum { RECORD_ITEM, COMMIT_ITEM, REWIND_ITEM };

  -- fifo entry with its ghost owner
  entry_t: record
    is_commit: boolean;
    parity: 0..1;
    count_ok: boolean;
    intact: boolean;
    packet: packet_id_t;
    slot: slot_id_t;
  end;

  item_t: record
    kind: item_kind_t;
    entry: entry_t;
  end;

  pipe_t: record
    level: pipe_level_t;
    items: array [0..PIPE_DEPTH-1] of item_t;
  end;

  fifo_t: record
    write: pointer_t;
    commit: pointer_t;
    read: pointer_t;
    overflow: boolean;
    entries: array [fifo_index_t] of entry_t;
  end;

  register_file_t: record
    shadow: step_t;
    active: step_t;
    recompute: boolean;
    start_pending: boolean;
    starts: step_t;
    region_done: boolean;
    parity: 0..1;
    steps: step_t;
    stored: 0..PACKET_SLOTS;
    other_port_commit: boolean;
    other_port_commits: step_t;
  end;

var
  sender: sender_t;
  sent: array [packet_id_t] of packet_t;
  skew_line: skew_line_t;
  lane: array [lane_t] of lane_state_t;
  buffer: array [lane_t] of lane_buffer_t;
  deskew: deskew_t;
  pipe: pipe_t;
  fifo: fifo_t;
  registers: register_file_t;

  -- ghost state
  faults: 0..FAULTS;
  passed: array [packet_id_t] of boolean;
  last_visible: slot_id_t;
  last_stored: slot_id_t;
  atoms_stored: 0..PACKET_SLOTS*STEPS;
  unaligned_frames: 0..REALIGN_FRAMES+1;

function idle_id(): slot_id_t;
begin
  return PACKET_SLOTS * MAX_PACKETS;
end;

function slot_kind(id: slot_id_t): slot_kind_t;
var kind: packet_kind_t;
begin
  if id = idle_id() then return IDLE_SLOT; endif;
  kind := sent[id / PACKET_SLOTS].kind;
  if kind = DATA_PACKET then return ATOM_SLOT; endif;
  if id % PACKET_SLOTS != 0 then return IDLE_SLOT; endif;
  if kind = CONFIG_PACKET then return CONFIG_SLOT; endif;
  return COMMIT_SLOT;
end;

function slot_first(id: slot_id_t; flip: boolean): boolean;
begin
  if id = idle_id() then return flip; endif;
  return (id % PACKET_SLOTS = 0) != flip;
end;

function records_of(p: packet_id_t): 0..PACKET_SLOTS;
begin
  switch sent[p].kind
    case DATA_PACKET: return PACKET_SLOTS;
    case COMMIT_PACKET: return 1;
    else return 0;
  endswitch;
end;

function fifo_index(p: pointer_t): fifo_index_t;
begin
  return p % FIFO_DEPTH;
end;

function distance(origin: pointer_t; target: pointer_t): 0..2*FIFO_DEPTH-1;
begin
  return (target + 2*FIFO_DEPTH - origin) % (2*FIFO_DEPTH);
end;

-- lane buffers

procedure buffer_push(l: lane_t; w: word_t);
begin
  buffer[l].words[buffer[l].level] := w;
  buffer[l].level := buffer[l].level + 1;
end;

procedure buffer_pop(l: lane_t);
begin
  for n: 0..LANE_DEPTH-2 do
    if n + 1 < buffer[l].level then buffer[l].words[n] := buffer[l].words[n + 1]; endif;
  endfor;
  buffer[l].level := buffer[l].level - 1;
  undefine buffer[l].words[buffer[l].level];
end;

procedure buffer_clear(l: lane_t);
begin
  buffer[l].level := 0;
  undefine buffer[l].words;
end;

procedure lane_unlock(l: lane_t);
begin
  lane[l].locked := false;
  lane[l].candidate := false;
  undefine lane[l].count;
  undefine lane[l].position;
  lane[l].misses := 0;
end;

-- lane receive: lock, skip drop, buffer write
procedure lane_receive(l: lane_t; w: word_t);
var entry: word_t;
begin
  if lane[l].in_reset then return; endif;
  if !lane[l].locked then
    if lane[l].candidate then
      if lane[l].count = FRAME_WORDS - 1 then
        if w.marker then
          lane[l].locked := true;
          lane[l].candidate := false;
          undefine lane[l].count;
          lane[l].position := 1;
          lane[l].misses := 0;
          if buffer[l].level = LANE_DEPTH then
            lane_unlock(l);
          else
            buffer_push(l, w);
          endif;
        else
          lane[l].candidate := false;
          undefine lane[l].count;
        endif;
      else
        lane[l].count := lane[l].count + 1;
      endif;
    elsif w.marker then
      lane[l].candidate := true;
      lane[l].count := 0;
    endif;
    return;
  endif;

  entry := w;
  if lane[l].position = 0 then
    if w.marker then
      lane[l].misses := 0;
    else
      lane[l].misses := lane[l].misses + 1;
      if lane[l].misses = MISS_LIMIT then
        lane_unlock(l);
        return;
      endif;
      entry.marker := true;
      entry.seq := SEQS;
      undefine entry.slot;
      undefine entry.half;
    endif;
  elsif lane[l].position = 1 then
    lane[l].position := 2;
    return;
  endif;
  lane[l].position := (lane[l].position + 1) % FRAME_WORDS;
  if buffer[l].level = LANE_DEPTH then
    lane_unlock(l);
  else
    buffer_push(l, entry);
  endif;
end;

-- sender

procedure start_packet(kind: packet_kind_t);
var p: packet_id_t;
begin
  p := sender.packets;
  sent[p].kind := kind;
  sent[p].step := sender.step;
  if kind = COMMIT_PACKET then
    sent[p].count := sender.configs;
    sender.configs := 0;
  else
    sent[p].count := 0;
  endif;
  if kind = CONFIG_PACKET then sender.configs := sender.configs + 1; endif;
  sender.packets := sender.packets + 1;
  sender.slot := 1;
  sender.current := p * PACKET_SLOTS;
end;

procedure next_slot();
begin
  if sender.slot < PACKET_SLOTS then
    sender.current := sender.current + 1;
    sender.slot := sender.slot + 1;
    return;
  endif;
  sender.current := idle_id();
  if !sender.started then return; endif;
  -- only idle slots between the commit and the fall of region_done
  if sender.phase = WAIT_BARRIER & registers.steps >= sender.step then
    sender.phase := SEND_DATA;
  endif;
  switch sender.phase
    case SEND_CONFIG:
      start_packet(CONFIG_PACKET);
      sender.phase := SEND_COMMIT;
    case SEND_COMMIT:
      start_packet(COMMIT_PACKET);
      sender.phase := WAIT_BARRIER;
    case SEND_DATA:
      start_packet(DATA_PACKET);
      if sender.step < STEPS then
        sender.step := sender.step + 1;
        sender.phase := SEND_CONFIG;
      else
        sender.phase := FINISHED;
      endif;
  else
  endswitch;
end;

function sender_word(): word_t;
var w: word_t;
begin
  w.corrupt := false;
  w.flip := false;
  if sender.position = 0 then
    w.marker := true;
    w.seq := sender.seq;
    undefine w.slot;
    undefine w.half;
  else
    w.marker := false;
    undefine w.seq;
    if sender.position = 1 then
      w.slot := idle_id();
      w.half := 0;
    else
      w.slot := sender.current;
      w.half := (sender.position - 2) % 2;
    endif;
  endif;
  return w;
end;

procedure sender_advance();
begin
  if sender.position = FRAME_WORDS - 1 then
    sender.position := 0;
    sender.seq := (sender.seq + 1) % SEQS;
    if deskew.mode = ALIGNED | deskew.in_reset | lane[0].in_reset | lane[1].in_reset then
      unaligned_frames := 0;
    elsif sender.started & unaligned_frames <= REALIGN_FRAMES then
      unaligned_frames := unaligned_frames + 1;
    endif;
  else
    sender.position := sender.position + 1;
  endif;
  if sender.position >= 2 & (sender.position - 2) % 2 = 0 then
    next_slot();
  endif;
end;

-- word time on both lanes; the lagging lane takes the word from skew words ago
procedure emit(w: word_t; w_lag: word_t);
var
  late: word_t;
  lead: lane_t;
begin
  lead := 1 - skew_line.lagging;
  lane_receive(lead, w);
  if skew_line.skew = 0 then
    lane_receive(1 - lead, w_lag);
  elsif skew_line.level < skew_line.skew then
    skew_line.words[skew_line.level] := w_lag;
    skew_line.level := skew_line.level + 1;
  else
    late := skew_line.words[0];
    for n: 0..SKEW_MAX-2 do
      if n + 1 < skew_line.skew then skew_line.words[n] := skew_line.words[n + 1]; endif;
    endfor;
    skew_line.words[skew_line.skew - 1] := w_lag;
    lane_receive(1 - lead, late);
  endif;
end;

-- transport to the record fifo

procedure pipe_push(kind: item_kind_t; e: entry_t);
begin
  assert pipe.level < PIPE_DEPTH "transport overrun";
  pipe.items[pipe.level].kind := kind;
  if kind = RECORD_ITEM then
    pipe.items[pipe.level].entry := e;
  else
    undefine pipe.items[pipe.level].entry;
  endif;
  pipe.items[pipe.level].entry.packet := e.packet;
  pipe.level := pipe.level + 1;
end;

procedure strobe(kind: item_kind_t);
var e: entry_t;
begin
  undefine e;
  e.packet := deskew.packet;
  pipe_push(kind, e);
end;

procedure packet_end_rewind();
begin
  if deskew.in_packet then
    if deskew.packet_kind != CONFIG_PACKET then strobe(REWIND_ITEM); endif;
    deskew.in_packet := false;
    undefine deskew.packet_kind;
    deskew.slots := 0;
    undefine deskew.intact;
    undefine deskew.packet;
  endif;
end;

procedure deskew_restart();
begin
  packet_end_rewind();
  deskew.mode := SEARCH;
  deskew.held := false;
  undefine deskew.held_lane;
  deskew.discarded := 0;
  deskew.have_half := false;
  undefine deskew.half_a;
  undefine deskew.half_b;
end;

-- one slot from four lane words
procedure deskew_slot(second_a: word_t; second_b: word_t; crc_error: boolean);
var
  clean: boolean;
  id: slot_id_t;
  kind: slot_kind_t;
  first: boolean;
  e: entry_t;
begin
  id := second_b.slot;
  clean := !deskew.half_a.corrupt & !deskew.half_b.corrupt & !second_a.corrupt & !second_b.corrupt
           & deskew.half_a.slot = id & deskew.half_b.slot = id & second_a.slot = id
           & deskew.half_a.half = 0 & deskew.half_b.half = 0 & second_a.half = 1 & second_b.half = 1;
  kind := slot_kind(id);
  first := slot_first(id, second_b.flip);

  if first then
    packet_end_rewind();
    deskew.in_packet := true;
    if kind = CONFIG_SLOT then
      deskew.packet_kind := CONFIG_PACKET;
    elsif kind = COMMIT_SLOT then
      deskew.packet_kind := COMMIT_PACKET;
    else
      deskew.packet_kind := DATA_PACKET;
    endif;
    deskew.slots := 0;
    deskew.intact := clean & id != idle_id() & id % PACKET_SLOTS = 0;
    if id != idle_id() then deskew.packet := id / PACKET_SLOTS; else deskew.packet := 0; endif;
  elsif !deskew.in_packet then
    return;
  else
    deskew.intact := deskew.intact & clean & id = deskew.packet * PACKET_SLOTS + deskew.slots;
  endif;

  -- data packets forward their atom and commit slots
  if deskew.packet_kind != CONFIG_PACKET & (kind = ATOM_SLOT | kind = COMMIT_SLOT) then
    e.is_commit := kind = COMMIT_SLOT;
    e.intact := clean;
    if id != idle_id() then e.packet := id / PACKET_SLOTS; else e.packet := 0; endif;
    e.slot := id;
    if kind = COMMIT_SLOT then
      e.parity := (sent[id / PACKET_SLOTS].step + 1) % 2;
      e.count_ok := sent[id / PACKET_SLOTS].count = deskew.counted;
    else
      undefine e.parity;
      undefine e.count_ok;
    endif;
    pipe_push(RECORD_ITEM, e);
  endif;
  deskew.slots := deskew.slots + 1;

  -- packet end: crc
  if deskew.slots = PACKET_SLOTS then
    if deskew.intact & !crc_error then
      passed[deskew.packet] := true;
      if deskew.packet_kind = CONFIG_PACKET then
        registers.shadow := sent[deskew.packet].step;
        registers.recompute := true;
        if deskew.counted < 3 then deskew.counted := deskew.counted + 1; endif;
      else
        if deskew.packet_kind = COMMIT_PACKET then deskew.counted := 0; endif;
        strobe(COMMIT_ITEM);
      endif;
      deskew.in_packet := false;
      undefine deskew.packet_kind;
      deskew.slots := 0;
      undefine deskew.intact;
      undefine deskew.packet;
    else
      packet_end_rewind();
    endif;
  endif;
end;

function marker_older(a: seq_t; b: seq_t): boolean;
begin
  if a = SEQS then return true; endif;
  if b = SEQS then return false; endif;
  return (a + SEQS - b) % SEQS >= SEQS / 2;
end;

function deskew_can_act(): boolean;
begin
  if deskew.in_reset then return false; endif;
  if deskew.mode = ALIGNED then
    return buffer[0].level > 0 & buffer[1].level > 0;
  endif;
  if deskew.held then
    return buffer[1 - deskew.held_lane].level > 0 | buffer[deskew.held_lane].level = LANE_DEPTH;
  endif;
  return buffer[0].level > 0 | buffer[1].level > 0;
end;

function crc_check_next(): boolean;
begin
  return deskew.mode = ALIGNED & deskew.have_half & deskew.in_packet
         & deskew.slots = PACKET_SLOTS - 1
         & buffer[0].level > 0 & buffer[1].level > 0
         & !buffer[0].words[0].marker & !buffer[1].words[0].marker;
end;

-- fifo side

procedure fifo_rewind();
var p: pointer_t;
begin
  while fifo.write != fifo.commit do
    p := (fifo.write + 2*FIFO_DEPTH - 1) % (2*FIFO_DEPTH);
    undefine fifo.entries[fifo_index(p)];
    fifo.write := p;
  endwhile;
  fifo.overflow := false;
end;

procedure fifo_commit(p: packet_id_t);
var n: 0..FIFO_DEPTH;
begin
  n := distance(fifo.commit, fifo.write);
  for k: 0..2*FIFO_DEPTH-1 do
    if k < n then
      assert fifo.entries[fifo_index((fifo.commit + k) % (2*FIFO_DEPTH))].packet = p "record of another packet committed";
    endif;
  endfor;
  assert passed[p] "record of a failed packet committed";
  assert n = records_of(p) "cut packet committed";
  if n > 0 then
    assert fifo.entries[fifo_index(fifo.commit)].slot > last_visible | last_visible = idle_id() "records visible out of order";
    last_visible := fifo.entries[fifo_index((fifo.commit + n - 1) % (2*FIFO_DEPTH))].slot;
  endif;
  fifo.commit := fifo.write;
end;

function head_commit_valid(): boolean;
var e: entry_t;
begin
  if fifo.read = fifo.commit then return false; endif;
  e := fifo.entries[fifo_index(fifo.read)];
  return e.is_commit & e.parity = registers.parity & e.count_ok;
end;

procedure fifo_pop();
begin
  undefine fifo.entries[fifo_index(fifo.read)];
  fifo.read := (fifo.read + 1) % (2*FIFO_DEPTH);
end;

function config_ready(): boolean;
begin
  return !registers.recompute;
end;

-- start states: skew of the lagging lane

ruleset skew: 0..SKEW_MAX do
startstate "power up"
  sender.started := false;
  sender.step := 1;
  sender.phase := SEND_CONFIG;
  sender.packets := 0;
  sender.slot := PACKET_SLOTS;
  sender.current := idle_id();
  sender.position := 0;
  sender.seq := 0;
  sender.configs := 0;
  undefine sent;
  skew_line.lagging := 1;
  skew_line.skew := skew;
  skew_line.level := 0;
  undefine skew_line.words;
  for l: lane_t do
    lane[l].in_reset := false;
    lane[l].core_seen := false;
    lane_unlock(l);
    buffer_clear(l);
  endfor;
  deskew.in_reset := false;
  deskew.in_packet := false;
  deskew.counted := 0;
  deskew.slots := 0;
  undefine deskew.packet_kind;
  undefine deskew.intact;
  undefine deskew.packet;
  deskew_restart();
  pipe.level := 0;
  undefine pipe.items;
  fifo.write := 0;
  fifo.commit := 0;
  fifo.read := 0;
  fifo.overflow := false;
  undefine fifo.entries;
  registers.shadow := 0;
  registers.active := 0;
  registers.recompute := false;
  registers.start_pending := false;
  registers.starts := 0;
  registers.region_done := true;
  registers.parity := 0;
  registers.steps := 0;
  registers.stored := 0;
  registers.other_port_commit := false;
  registers.other_port_commits := 0;
  faults := 0;
  for p: packet_id_t do passed[p] := false; endfor;
  last_visible := idle_id();
  last_stored := idle_id();
  atoms_stored := 0;
  unaligned_frames := 0;
endstartstate;
endruleset;

-- link

-- the core drains the lane buffers and the transport faster than the link fills them
rule "word time"
  !deskew_can_act() & (pipe.level = 0 | deskew.in_reset)
==>
var w: word_t;
begin
  w := sender_word();
  emit(w, w);
  sender_advance();
end;

-- faults

ruleset l: lane_t; flip: boolean do
rule "bit error in a payload word"
  faults < FAULTS & sender.position >= 2 & !deskew_can_act() & (pipe.level = 0 | deskew.in_reset)
 
==>
var
  w: word_t;
  bad: word_t;
begin
  faults := faults + 1;
  w := sender_word();
  bad := w;
  bad.corrupt := true;
  bad.flip := flip;
  if l = skew_line.lagging then
    emit(w, bad);
  else
    emit(bad, w);
  endif;
  sender_advance();
end;
endruleset;

ruleset l: lane_t do
rule "bit error in a marker"
  faults < FAULTS & sender.position = 0 & !deskew_can_act() & (pipe.level = 0 | deskew.in_reset)
 
==>
var
  w: word_t;
  bad: word_t;
begin
  faults := faults + 1;
  w := sender_word();
  bad := w;
  bad.marker := false;
  bad.corrupt := true;
  undefine bad.seq;
  bad.slot := idle_id();
  bad.half := 0;
  if l = skew_line.lagging then
    emit(w, bad);
  else
    emit(bad, w);
  endif;
  sender_advance();
end;
endruleset;

-- rx side first, then the two-stage synchronizer into the core
ruleset l: lane_t do
rule "lane reset asserted"
  faults < FAULTS & !lane[l].in_reset
==>
begin
  faults := faults + 1;
  lane[l].in_reset := true;
  lane[l].core_seen := false;
  lane_unlock(l);
end;

rule "lane reset reaches the core"
  lane[l].in_reset & !lane[l].core_seen
==>
begin
  lane[l].core_seen := true;
  deskew_restart();
  deskew.in_reset := true;
  buffer_clear(l);

  -- the port reset clears every stage between deskew and fifo; a commit strobe that
  -- outlived the flush would commit the rest of a packet whose head was rewound
  pipe.level := 0;
  undefine pipe.items;
  fifo_rewind();
end;

rule "lane reset released, rx side"
  lane[l].in_reset & lane[l].core_seen
==>
begin
  lane[l].in_reset := false;
end;
endruleset;

rule "lane reset released, core side"
  deskew.in_reset
==>
begin
  deskew.in_reset := false;
end;

-- deskew and packets

ruleset crc_error: boolean do
rule "deskew"
  !deskew.in_reset & deskew_can_act()
  & (crc_error -> (faults < FAULTS & crc_check_next()))
==>
var
  a: word_t;
  b: word_t;
  marker_a: boolean;
  marker_b: boolean;
  hold: lane_t;
begin
  if crc_error then faults := faults + 1; endif;

  if deskew.mode = ALIGNED then
    a := buffer[0].words[0];
    b := buffer[1].words[0];
    buffer_pop(0);
    buffer_pop(1);
    if a.marker & b.marker & a.seq = b.seq & a.seq != SEQS then
      deskew.have_half := false;
      undefine deskew.half_a;
      undefine deskew.half_b;
    elsif a.marker | b.marker then
      deskew_restart();
    elsif !deskew.have_half then
      deskew.have_half := true;
      deskew.half_a := a;
      deskew.half_b := b;
    else
      deskew_slot(a, b, crc_error);
      deskew.have_half := false;
      undefine deskew.half_a;
      undefine deskew.half_b;
    endif;
    return;
  endif;

  -- search
  if deskew.held then
    hold := deskew.held_lane;
    a := buffer[hold].words[0];
    -- a marker is held no longer than its own lane takes to fill, so a lane that waits
    -- for a partner that is relocking stays locked itself
    if buffer[1 - hold].level = 0 then
      buffer_pop(hold);
      deskew.held := false;
      undefine deskew.held_lane;
      deskew.discarded := 0;
      return;
    endif;
    b := buffer[1 - hold].words[0];
    if b.marker then
      if a.seq = b.seq & a.seq != SEQS then
        buffer_pop(0);
        buffer_pop(1);
        deskew.mode := ALIGNED;
        sender.started := true;
      elsif marker_older(a.seq, b.seq) then
        buffer_pop(hold);
      else
        buffer_pop(1 - hold);
      endif;
      deskew.held := false;
      undefine deskew.held_lane;
      deskew.discarded := 0;
    -- the limit counts discards already made, so a skew of exactly HOLD_LIMIT still aligns
    elsif deskew.discarded = HOLD_LIMIT then
      buffer_pop(hold);
      deskew.held := false;
      undefine deskew.held_lane;
      deskew.discarded := 0;
    else
      buffer_pop(1 - hold);
      deskew.discarded := deskew.discarded + 1;
    endif;
    return;
  endif;

  marker_a := buffer[0].level > 0 & buffer[0].words[0].marker;
  marker_b := buffer[1].level > 0 & buffer[1].words[0].marker;
  if marker_a | marker_b then
    deskew.held := true;
    if marker_a then deskew.held_lane := 0; else deskew.held_lane := 1; endif;
    deskew.discarded := 0;
  else
    if buffer[0].level > 0 then buffer_pop(0); endif;
    if buffer[1].level > 0 then buffer_pop(1); endif;
  endif;
end;
endruleset;

rule "transport"
  pipe.level > 0
==>
var item: item_t;
begin
  item := pipe.items[0];
  for n: 0..PIPE_DEPTH-2 do
    if n + 1 < pipe.level then pipe.items[n] := pipe.items[n + 1]; endif;
  endfor;
  pipe.level := pipe.level - 1;
  undefine pipe.items[pipe.level];

  -- a port in reset drops what reaches its fifo
  if deskew.in_reset then return; endif;

  switch item.kind
    case RECORD_ITEM:
      if distance(fifo.read, fifo.write) = FIFO_DEPTH then
        fifo.overflow := true;
        if faults < FAULTS then faults := faults + 1; endif;
      else
        fifo.entries[fifo_index(fifo.write)] := item.entry;
        fifo.write := (fifo.write + 1) % (2*FIFO_DEPTH);
      endif;
    case COMMIT_ITEM:
      -- a packet that lost a slot to a full fifo is rewound, never committed short
      if fifo.overflow then
        fifo_rewind();
      else
        fifo_commit(item.entry.packet);
      endif;
    case REWIND_ITEM:
      fifo_rewind();
  endswitch;
end;

-- register file and step control

rule "base recompute done"
  registers.recompute
==>
begin
  registers.recompute := false;
end;

rule "step_start"
  registers.region_done & !registers.start_pending & registers.starts < STEPS
==>
begin
  registers.start_pending := true;
  registers.starts := registers.starts + 1;
end;

rule "other port commits"
  !registers.other_port_commit & registers.other_port_commits <= registers.steps
  & registers.other_port_commits < STEPS
==>
begin
  registers.other_port_commit := true;
  registers.other_port_commits := registers.other_port_commits + 1;
end;

rule "refused commit"
  fifo.read != fifo.commit & fifo.entries[fifo_index(fifo.read)].is_commit & !head_commit_valid()
==>
begin
  fifo_pop();
end;

rule "step_activate"
  registers.start_pending & config_ready() & head_commit_valid() & registers.other_port_commit
==>
var e: entry_t;
begin
  e := fifo.entries[fifo_index(fifo.read)];
  assert sent[e.packet].step = registers.steps + 1 "stale commit activates a step";
  assert registers.shadow = sent[e.packet].step "step activated with a stale configuration";
  fifo_pop();
  registers.other_port_commit := false;
  registers.active := registers.shadow;
  registers.parity := 1 - registers.parity;
  registers.start_pending := false;
  registers.region_done := false;
  registers.steps := registers.steps + 1;
  registers.stored := 0;
end;

rule "bank write"
  !registers.region_done & fifo.read != fifo.commit & !fifo.entries[fifo_index(fifo.read)].is_commit
==>
var e: entry_t;
begin
  e := fifo.entries[fifo_index(fifo.read)];
  assert e.intact & passed[e.packet] "record of a failed packet stored";
  assert sent[e.packet].step = registers.steps "record stored in the wrong step";
  assert last_stored = idle_id() | e.slot > last_stored "records stored out of order";
  last_stored := e.slot;
  fifo_pop();
  atoms_stored := atoms_stored + 1;
  registers.stored := registers.stored + 1;
  if registers.stored = PACKET_SLOTS then
    registers.region_done := true;
  endif;
end;

invariant "the port realigns within a few frames of a fault"
  unaligned_frames <= REALIGN_FRAMES;

invariant "fifo pointers never pass each other"
  distance(fifo.read, fifo.commit) <= distance(fifo.read, fifo.write)
  & distance(fifo.read, fifo.write) <= FIFO_DEPTH;

invariant "visible records belong to whole good packets"
  forall k: 0..2*FIFO_DEPTH-1 do
    k < distance(fifo.read, fifo.commit)
    -> (fifo.entries[fifo_index((fifo.read + k) % (2*FIFO_DEPTH))].intact
        & passed[fifo.entries[fifo_index((fifo.read + k) % (2*FIFO_DEPTH))].packet])
  endforall;

liveness "every record is stored in a fault-free run"
  faults > 0 | (sender.phase = FINISHED & atoms_stored = PACKET_SLOTS * STEPS & registers.region_done);

const
  TOWER_CELLS: 2;
  CELLS: 4;
  BANKS_PER_REGION: 2;
  MIN_ATOMS: 0;
  MAX_ATOMS: 2;
  FIFO_DEPTH: 4;
  COMPLETION_LIMIT: 4;

type
  cell_t: 0..CELLS-1;
  tower_t: 0..TOWER_CELLS-1;
  plate_t: TOWER_CELLS..CELLS-1;
  atom_t: 0..MAX_ATOMS-1;
  count_t: 0..MAX_ATOMS;
  bank_t: 0..2*BANKS_PER_REGION-1;
  slot_t: 0..TOWER_CELLS*MAX_ATOMS-1;
  row_t: 0..(TOWER_CELLS*MAX_ATOMS-1)/BANKS_PER_REGION;
  depth_t: 0..FIFO_DEPTH;
  index_t: 0..FIFO_DEPTH-1;
  age_t: 0..COMPLETION_LIMIT+1;

  pair_t: record
    tower: tower_t;
    tower_atom: atom_t;
    plate: plate_t;
    plate_atom: atom_t;
  end;

  sweep_t: record
    valid: boolean;
    pair: pair_t;
  end;

  read_t: record
    valid: boolean;
    tower_read: boolean;
    tower_bank: bank_t;
    tower_row: row_t;
    plate_bank: bank_t;
    plate_row: row_t;
    pair: pair_t;
  end;

  atom_ref_t: record
    cell: cell_t;
    atom: atom_t;
  end;

  entry_t: record
    data: atom_ref_t;
    pair: pair_t;
  end;

  fifo_t: record
    count: depth_t;
    entries: array [index_t] of entry_t;
  end;

  cell_set_t: array [cell_t] of boolean;

  pair_flags_t: array [tower_t] of array [atom_t] of array [plate_t] of array [atom_t] of boolean;

  watch_t: record
    active: boolean;
    cell: cell_t;
    age: age_t;
  end;

var
  -- configuration, fixed at activation
  expected: array [cell_t] of count_t;
  base: array [cell_t] of slot_t;

  -- completion tracker
  received: array [cell_t] of count_t;
  write_now: array [cell_t] of count_t;
  write_next: array [cell_t] of count_t;
  complete: array [cell_t] of boolean;

  -- scheduler sets
  swept: array [cell_t] of boolean;
  partners: cell_set_t;
  current_cell: cell_t;

  -- read pipeline
  sweep: sweep_t;
  read_request: read_t;
  read_return: read_t;
  tower_hold: atom_ref_t;

  -- output buffers, head is the port register
  tower_fifo: fifo_t;
  plate_fifo: fifo_t;

  region_done: boolean;

  -- ghost state
  written: array [cell_t] of array [atom_t] of boolean;
  issued: pair_flags_t;
  tower_sent: pair_flags_t;
  plate_sent: pair_flags_t;
  watch: watch_t;

function is_tower(c: cell_t): boolean;
begin
  return c < TOWER_CELLS;
end;

function region_of(c: cell_t): 0..1;
begin
  if c < TOWER_CELLS then return 0; else return 1; endif;
end;

function bank_of(c: cell_t; k: count_t): bank_t;
begin
  return region_of(c) * BANKS_PER_REGION + (base[c] + k) % BANKS_PER_REGION;
end;

function row_of(c: cell_t; k: count_t): row_t;
begin
  return (base[c] + k) / BANKS_PER_REGION;
end;

-- bank words that a write mask covers
function bank_in_writes(b: bank_t; w0: count_t; w1: count_t; w2: count_t; w3: count_t;
                        first0: count_t; first1: count_t; first2: count_t; first3: count_t): boolean;
var hit: boolean;
begin
  hit := false;
  for k: 0..MAX_ATOMS-1 do
    if k < w0 then if bank_of(0, first0 + k) = b then hit := true; endif; endif;
    if k < w1 then if bank_of(1, first1 + k) = b then hit := true; endif; endif;
    if k < w2 then if bank_of(2, first2 + k) = b then hit := true; endif; endif;
    if k < w3 then if bank_of(3, first3 + k) = b then hit := true; endif; endif;
  endfor;
  return hit;
end;

function bank_write_next(b: bank_t): boolean;
begin
  return bank_in_writes(b, write_next[0], write_next[1], write_next[2], write_next[3],
                        received[0] + write_now[0], received[1] + write_now[1],
                        received[2] + write_now[2], received[3] + write_now[3]);
end;

function bank_write_now(b: bank_t): boolean;
begin
  return bank_in_writes(b, write_now[0], write_now[1], write_now[2], write_now[3],
                        received[0], received[1], received[2], received[3]);
end;

-- one write per bank per cycle, atoms of a cell in slot order
function writes_legal(w0: count_t; w1: count_t; w2: count_t; w3: count_t): boolean;
var
  first: array [cell_t] of count_t;
  w: array [cell_t] of count_t;
  hits: 0..CELLS*MAX_ATOMS;
begin
  w[0] := w0; w[1] := w1; w[2] := w2; w[3] := w3;
  for c: cell_t do
    if received[c] + write_now[c] + write_next[c] + w[c] > expected[c] then return false; endif;
    first[c] := received[c] + write_now[c] + write_next[c];
  endfor;
  for b: bank_t do
    hits := 0;
    for c: cell_t do
      for k: 0..MAX_ATOMS-1 do
        if k < w[c] then
          if bank_of(c, first[c] + k) = b then hits := hits + 1; endif;
        endif;
      endfor;
    endfor;
    if hits > 1 then return false; endif;
  endfor;
  return true;
end;

function partners_empty(set: cell_set_t): boolean;
begin
  return forall c: cell_t do !set[c] endforall;
end;

procedure push(var fifo: fifo_t; data: atom_ref_t; pair: pair_t);
begin
  assert fifo.count < FIFO_DEPTH "output buffer overflow";
  fifo.entries[fifo.count].data := data;
  fifo.entries[fifo.count].pair := pair;
  fifo.count := fifo.count + 1;
end;

procedure pop(var fifo: fifo_t);
begin
  for n: 0..FIFO_DEPTH-2 do
    if n + 1 < fifo.count then
      fifo.entries[n] := fifo.entries[n + 1];
    endif;
  endfor;
  fifo.count := fifo.count - 1;
  undefine fifo.entries[fifo.count];
end;

-- contents of a bank word, only after its write
function bank_word(b: bank_t; r: row_t): atom_ref_t;
var
  slot: 0..2*TOWER_CELLS*MAX_ATOMS;
  result: atom_ref_t;
  found: boolean;
begin
  slot := r * BANKS_PER_REGION + b % BANKS_PER_REGION;
  found := false;
  for c: cell_t do
    if region_of(c) = b / BANKS_PER_REGION & slot >= base[c] & slot < base[c] + expected[c] then
      assert written[c][slot - base[c]] "bank read before the atom was written";
      result.cell := c;
      result.atom := slot - base[c];
      found := true;
    endif;
  endfor;
  assert found "bank read outside every cell";
  return result;
end;

function all_pairs_sent(): boolean;
begin
  return forall t: tower_t do forall i: atom_t do forall p: plate_t do forall j: atom_t do
    (i < expected[t] & j < expected[p]) -> (tower_sent[t][i][p][j] & plate_sent[t][i][p][j])
  endforall endforall endforall endforall;
end;

function scheduler_idle(): boolean;
begin
  return partners_empty(partners) & !sweep.valid & !read_request.valid & !read_return.valid
         & tower_fifo.count = 0 & plate_fifo.count = 0;
end;

ruleset e0: MIN_ATOMS..MAX_ATOMS; e1: MIN_ATOMS..MAX_ATOMS; e2: MIN_ATOMS..MAX_ATOMS; e3: MIN_ATOMS..MAX_ATOMS do
startstate "activation"
  expected[0] := e0;
  expected[1] := e1;
  expected[2] := e2;
  expected[3] := e3;
  base[0] := 0;
  base[1] := e0;
  base[2] := 0;
  base[3] := e2;
  for c: cell_t do
    received[c] := 0;
    write_now[c] := 0;
    write_next[c] := 0;
    complete[c] := false;
    swept[c] := false;
    partners[c] := false;
    for k: atom_t do written[c][k] := false; endfor;
  endfor;
  undefine current_cell;
  sweep.valid := false;
  undefine sweep.pair;
  read_request.valid := false;
  undefine read_request.tower_read;
  undefine read_request.tower_bank;
  undefine read_request.tower_row;
  undefine read_request.plate_bank;
  undefine read_request.plate_row;
  undefine read_request.pair;
  read_return := read_request;
  undefine tower_hold;
  tower_fifo.count := 0;
  undefine tower_fifo.entries;
  plate_fifo.count := 0;
  undefine plate_fifo.entries;
  region_done := false;
  for t: tower_t do for i: atom_t do for p: plate_t do for j: atom_t do
    issued[t][i][p][j] := false;
    tower_sent[t][i][p][j] := false;
    plate_sent[t][i][p][j] := false;
  endfor endfor endfor endfor;
  watch.active := false;
  undefine watch.cell;
  undefine watch.age;
endstartstate;
endruleset;

-- inputs of the cycle: writes chosen for two cycles ahead, ready of both streams
ruleset w0: 0..1; w1: 0..1; w2: 0..1; w3: 0..1;
        tower_ready: boolean; plate_ready: boolean do
rule "cycle"
  writes_legal(w0, w1, w2, w3)
==>
var
  received_next: array [cell_t] of count_t;
  complete_next: array [cell_t] of boolean;
  swept_next: array [cell_t] of boolean;
  partners_next: cell_set_t;
  sweep_next: sweep_t;
  request_next: read_t;
  done_next: boolean;
  stall: boolean;
  tower_bank: bank_t;
  plate_bank: bank_t;
  data: atom_ref_t;
  tower_data: atom_ref_t;
  plate_data: atom_ref_t;
  pick_found: boolean;
  pick: cell_t;
  partner_found: boolean;
  partner: cell_t;
  pair: pair_t;
  in_flight: 0..2;
  tower_level: depth_t;
  plate_level: depth_t;
begin
  -- region_done from this cycle's registers
  done_next := region_done
    | ((forall c: cell_t do complete[c] & swept[c] endforall)
       & partners_empty(partners) & !sweep.valid & !read_request.valid & !read_return.valid
       & tower_fifo.count = 0 & plate_fifo.count = 0);

  if watch.active & watch.age < COMPLETION_LIMIT + 1 then
    watch.age := watch.age + 1;
  endif;

  -- bank writes of this cycle
  for b: bank_t do
    assert !(bank_write_now(b) & read_request.valid
             & ((read_request.tower_read & read_request.tower_bank = b) | read_request.plate_bank = b))
      "bank written and read in one cycle";
  endfor;

  -- bank reads of this cycle
  if read_request.valid then
    if read_request.tower_read then
      data := bank_word(read_request.tower_bank, read_request.tower_row);
      assert data.cell = read_request.pair.tower & data.atom = read_request.pair.tower_atom "wrong tower word";
    endif;
    data := bank_word(read_request.plate_bank, read_request.plate_row);
    assert data.cell = read_request.pair.plate & data.atom = read_request.pair.plate_atom "wrong plate word";
    if watch.active & (watch.cell = read_request.pair.tower | watch.cell = read_request.pair.plate) then
      assert watch.age <= COMPLETION_LIMIT "completion to first read over its bound";
      watch.active := false;
      undefine watch.cell;
      undefine watch.age;
    endif;
  endif;

  for c: cell_t do
    for k: 0..MAX_ATOMS-1 do
      if k < write_now[c] then written[c][received[c] + k] := true; endif;
    endfor;
    received_next[c] := received[c] + write_now[c];
    complete_next[c] := received_next[c] = expected[c];
  endfor;

  -- start of a completion measurement
  if !watch.active then
    for c: cell_t do
      if !watch.active & write_now[c] > 0 & received_next[c] = expected[c] & scheduler_idle()
         & (forall other: cell_t do other = c | swept[other] | !complete_next[other] endforall)
         & (exists other: cell_t do region_of(other) != region_of(c) & swept[other] & expected[other] > 0 endexists)
      then
        watch.active := true;
        watch.cell := c;
        watch.age := 0;
      endif;
    endfor;
  endif;

  -- credits from the registered buffer levels, no bypass of this cycle's pops
  tower_level := tower_fifo.count;
  plate_level := plate_fifo.count;
  in_flight := 0;
  if read_request.valid then in_flight := in_flight + 1; endif;
  if read_return.valid then in_flight := in_flight + 1; endif;

  -- output ports
  if tower_fifo.count > 0 & tower_ready then
    pair := tower_fifo.entries[0].pair;
    assert !tower_sent[pair.tower][pair.tower_atom][pair.plate][pair.plate_atom] "tower atom sent twice";
    tower_sent[pair.tower][pair.tower_atom][pair.plate][pair.plate_atom] := true;
    pop(tower_fifo);
  endif;
  if plate_fifo.count > 0 & plate_ready then
    pair := plate_fifo.entries[0].pair;
    assert !plate_sent[pair.tower][pair.tower_atom][pair.plate][pair.plate_atom] "plate atom sent twice";
    plate_sent[pair.tower][pair.tower_atom][pair.plate][pair.plate_atom] := true;
    pop(plate_fifo);
  endif;

  -- read data into the output buffers
  if read_return.valid then
    if read_return.tower_read then
      tower_hold.cell := read_return.pair.tower;
      tower_hold.atom := read_return.pair.tower_atom;
    endif;
    tower_data := tower_hold;
    assert tower_data.cell = read_return.pair.tower & tower_data.atom = read_return.pair.tower_atom "held tower atom stale";
    plate_data.cell := read_return.pair.plate;
    plate_data.atom := read_return.pair.plate_atom;
    push(tower_fifo, tower_data, read_return.pair);
    push(plate_fifo, plate_data, read_return.pair);
  endif;
  read_return := read_request;

  -- cycle 3: addresses, stall on a pending write or missing credit
  sweep_next := sweep;
  request_next.valid := false;
  undefine request_next.tower_read;
  undefine request_next.tower_bank;
  undefine request_next.tower_row;
  undefine request_next.plate_bank;
  undefine request_next.plate_row;
  undefine request_next.pair;
  if sweep.valid then
    pair := sweep.pair;
    tower_bank := bank_of(pair.tower, pair.tower_atom);
    plate_bank := bank_of(pair.plate, pair.plate_atom);
    stall := (pair.plate_atom = 0 & bank_write_next(tower_bank))
             | bank_write_next(plate_bank)
             | tower_level + in_flight >= FIFO_DEPTH
             | plate_level + in_flight >= FIFO_DEPTH;
    if stall then
      if watch.active then watch.active := false; undefine watch.cell; undefine watch.age; endif;
    else
      assert complete[pair.tower] & complete[pair.plate] "pair issued before both cells are complete";
      assert !issued[pair.tower][pair.tower_atom][pair.plate][pair.plate_atom] "pair issued twice";
      issued[pair.tower][pair.tower_atom][pair.plate][pair.plate_atom] := true;
      request_next.valid := true;
      request_next.tower_read := pair.plate_atom = 0;
      if pair.plate_atom = 0 then
        request_next.tower_bank := tower_bank;
        request_next.tower_row := row_of(pair.tower, pair.tower_atom);
      endif;
      request_next.plate_bank := plate_bank;
      request_next.plate_row := row_of(pair.plate, pair.plate_atom);
      request_next.pair := pair;
      if pair.plate_atom + 1 < expected[pair.plate] then
        sweep_next.pair.plate_atom := pair.plate_atom + 1;
      elsif pair.tower_atom + 1 < expected[pair.tower] then
        sweep_next.pair.plate_atom := 0;
        sweep_next.pair.tower_atom := pair.tower_atom + 1;
      else
        sweep_next.valid := false;
        undefine sweep_next.pair;
      endif;
    endif;
  endif;

  -- cycle 2: partner pick
  partners_next := partners;
  if !partners_empty(partners) then
    if sweep_next.valid then
      if watch.active then watch.active := false; undefine watch.cell; undefine watch.age; endif;
    else
      partner_found := false;
      for c: cell_t do
        if !partner_found & partners[c] & expected[c] > 0 then
          partner_found := true;
          partner := c;
        endif;
      endfor;
      assert partner_found "partner set holds only empty cells";
      partners_next[partner] := false;
      sweep_next.valid := true;
      if is_tower(current_cell) then
        sweep_next.pair.tower := current_cell;
        sweep_next.pair.plate := partner;
      else
        sweep_next.pair.tower := partner;
        sweep_next.pair.plate := current_cell;
      endif;
      sweep_next.pair.tower_atom := 0;
      sweep_next.pair.plate_atom := 0;
    endif;
  endif;

  -- cycle 1: ready cell pick
  swept_next := swept;
  if partners_empty(partners_next) then
    pick_found := false;
    for c: cell_t do
      if !pick_found & complete[c] & !swept[c] then
        if expected[c] > 0 & bank_write_next(bank_of(c, 0)) then
          if watch.active & watch.cell = c then
            watch.active := false; undefine watch.cell; undefine watch.age;
          endif;
        else
          pick_found := true;
          pick := c;
        endif;
      endif;
    endfor;
    if pick_found then
      if watch.active & watch.cell != pick then
        watch.active := false; undefine watch.cell; undefine watch.age;
      endif;
      swept_next[pick] := true;
      current_cell := pick;
      -- empty cells never join a partner set, because the partner pick skips them and
      -- the set would never drain
      for c: cell_t do
        partners_next[c] := region_of(c) != region_of(pick) & swept[c] & expected[c] > 0 & expected[pick] > 0;
      endfor;
    endif;
  endif;
  if partners_empty(partners_next) & !pick_found then
    undefine current_cell;
  endif;

  -- register updates
  for c: cell_t do
    received[c] := received_next[c];
    complete[c] := complete_next[c];
    swept[c] := swept_next[c];
    partners[c] := partners_next[c];
  endfor;
  write_now := write_next;
  write_next[0] := w0;
  write_next[1] := w1;
  write_next[2] := w2;
  write_next[3] := w3;
  sweep := sweep_next;
  read_request := request_next;
  region_done := done_next;
end;
endruleset;

invariant "region_done only after every pair has left both streams"
  region_done -> all_pairs_sent();

invariant "partner set holds only the other region"
  forall c: cell_t do
    partners[c] -> (!isundefined(current_cell) & region_of(c) != region_of(current_cell))
  endforall;

liveness "region_done is reached"
  region_done;

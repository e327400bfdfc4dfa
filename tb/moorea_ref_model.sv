`timescale 1ns / 1ps

package moorea_ref_model_pkg;

  import moorea_link_pkg::*;

`ifdef MOOREA_NUM_BANKS
  localparam int NUM_BANKS = `MOOREA_NUM_BANKS;
`else
  localparam int NUM_BANKS = 8;
`endif
  localparam int REGION_BANKS = NUM_BANKS / 2;
  localparam int REGION_CAPACITY = REGION_BANKS * 256;
  localparam int NUM_CELLS = 64;
  localparam int NUM_PORTS = 6;
  localparam int MAX_CELL_ATOMS = 2047;

  localparam logic [7:0] ADDR_TOWER_BOX = 8'h00;
  localparam logic [7:0] ADDR_PLATE_BOX = 8'h08;
  localparam logic [7:0] ADDR_ORIGIN_X = 8'h10;
  localparam logic [7:0] ADDR_ORIGIN_Y = 8'h11;
  localparam logic [7:0] ADDR_ORIGIN_Z = 8'h12;
  localparam logic [7:0] ADDR_CELL_SHIFT = 8'h13;
  localparam logic [7:0] ADDR_TOWER_CELLS = 8'h14;
  localparam logic [7:0] ADDR_PLATE_NX = 8'h15;
  localparam logic [7:0] ADDR_PLATE_NY = 8'h16;
  localparam logic [7:0] ADDR_PORT_MASK = 8'h17;
  localparam logic [7:0] ADDR_EXPECTED = 8'h40;

  typedef struct {
    logic [127:0] word;
    int           cell_id;
    int           port;
  } atom_entry_t;

  class moorea_ref_model;

    // configuration
    logic [31:0] shadow [256];
    logic [31:0] active [256];
    int          base [NUM_CELLS];
    int          expected [NUM_CELLS];
    int          tower_cells;
    bit          step_running;
    int          steps_activated;
    int          atoms_expected;

    // expected bank contents of the running step
    bit          known [65536];
    atom_entry_t atom [65536];
    int          cell_atoms [NUM_CELLS];

    // atoms that arrived after their step and must never be stored
    bit          late [65536];

    // pair stream state
    bit          seen [NUM_CELLS];
    bit          block_done [NUM_CELLS][NUM_CELLS];
    int_list     order [NUM_CELLS];
    bit          placed [65536];
    bit          in_block;
    int          block_tower;
    int          block_plate;
    longint      block_pairs;
    int          group_cell;
    int          partners [$];
    longint      pairs_checked;
    longint      pairs_expected;

    int          errors;

    function new();
      for (int address = 0; address < 256; address++) begin
        shadow[address] = '0;
        active[address] = '0;
      end
      errors = 0;
      steps_activated = 0;
      atoms_expected = 0;
      step_running = 0;
      clear_late();
      clear_step();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 20) $display("BENCH FAIL model: %s", message);
    endfunction

    // shadow registers

    function logic [31:0] register_mask(logic [7:0] address);
      if (address <= 8'h05) return 32'hFFFFFFFF;
      if (address >= 8'h08 && address <= 8'h0D) return 32'hFFFFFFFF;
      if (address >= 8'h10 && address <= 8'h12) return 32'hFFFFFFFF;
      if (address == ADDR_CELL_SHIFT) return 32'h1F;
      if (address == ADDR_TOWER_CELLS) return 32'h7F;
      if (address == ADDR_PLATE_NX) return 32'hF;
      if (address == ADDR_PLATE_NY) return 32'hF;
      if (address == ADDR_PORT_MASK) return 32'h3F;
      if (address >= ADDR_EXPECTED && address <= 8'h7F) return 32'h7FF;
      return 32'h0;
    endfunction

    function void write_register(logic [7:0] address, logic [31:0] data);
      shadow[address] = data & register_mask(address);
    endfunction

    function void reset_registers();
      for (int address = 0; address < 256; address++) begin
        shadow[address] = '0;
        active[address] = '0;
      end
      step_running = 0;
      clear_late();
      clear_step();
    endfunction

    function int shadow_total(bit plate);
      int total;
      int towers;
      total = 0;
      towers = shadow[ADDR_TOWER_CELLS];
      for (int cell_id = 0; cell_id < NUM_CELLS; cell_id++) begin
        if ((cell_id >= towers) == plate) total += shadow[ADDR_EXPECTED + cell_id];
      end
      return total;
    endfunction

    function bit config_fits();
      return shadow_total(0) <= REGION_CAPACITY && shadow_total(1) <= REGION_CAPACITY;
    endfunction

    function logic [5:0] port_mask();
      return shadow[ADDR_PORT_MASK][5:0];
    endfunction

    function void clear_step();
      for (int index = 0; index < 65536; index++) begin
        known[index] = 0;
        placed[index] = 0;
      end
      for (int cell_id = 0; cell_id < NUM_CELLS; cell_id++) begin
        cell_atoms[cell_id] = 0;
        seen[cell_id] = 0;
        order[cell_id] = new();
        for (int other = 0; other < NUM_CELLS; other++) block_done[cell_id][other] = 0;
      end
      in_block = 0;
      partners.delete();
      group_cell = -1;
      pairs_checked = 0;
      pairs_expected = 0;
    endfunction

    // shadow to active at the fall of region_done
    function void activate();
      int tower_sum;
      int plate_sum;
      active = shadow;
      tower_cells = active[ADDR_TOWER_CELLS];
      tower_sum = 0;
      plate_sum = 0;
      for (int cell_id = 0; cell_id < NUM_CELLS; cell_id++) begin
        expected[cell_id] = active[ADDR_EXPECTED + cell_id];
        if (cell_id < tower_cells) begin
          base[cell_id] = tower_sum;
          tower_sum += expected[cell_id];
        end else begin
          base[cell_id] = plate_sum;
          plate_sum += expected[cell_id];
        end
      end
      clear_step();
      pairs_expected = longint'(tower_sum) * longint'(plate_sum);
      atoms_expected = tower_sum + plate_sum;
      step_running = 1;
      steps_activated++;
    endfunction

    function bit is_tower(int cell_id);
      return cell_id < tower_cells;
    endfunction

    // bank and row of atom k of a cell
    function void bank_location(int cell_id, int k, output int bank, output int row);
      int slot;
      slot = base[cell_id] + k;
      bank = slot % REGION_BANKS + (is_tower(cell_id) ? 0 : REGION_BANKS);
      row = slot / REGION_BANKS;
    endfunction

    // region classifier

    function bit in_box(logic [7:0] box, logic [31:0] x, logic [31:0] y, logic [31:0] z);
      return x >= active[box] && x <= active[box + 1] &&
             y >= active[box + 2] && y <= active[box + 3] &&
             z >= active[box + 4] && z <= active[box + 5];
    endfunction

    function int classify(slot_t slot);
      logic [31:0] x;
      logic [31:0] y;
      logic [31:0] z;
      logic [31:0] column;
      logic [31:0] row;
      logic [31:0] level;
      int shift;
      int index;
      x = slot[31:0];
      y = slot[63:32];
      z = slot[95:64];
      shift = active[ADDR_CELL_SHIFT];
      if (in_box(ADDR_TOWER_BOX, x, y, z)) begin
        level = (z - active[ADDR_ORIGIN_Z]) >> shift;
        if (level < 32'(tower_cells)) return int'(level);
        return -1;
      end
      if (in_box(ADDR_PLATE_BOX, x, y, z)) begin
        column = (x - active[ADDR_ORIGIN_X]) >> shift;
        row = (y - active[ADDR_ORIGIN_Y]) >> shift;
        if (column >= active[ADDR_PLATE_NX] || row >= active[ADDR_PLATE_NY]) return -1;
        index = tower_cells + int'(row) * int'(active[ADDR_PLATE_NX]) + int'(column);
        if (index >= NUM_CELLS) return -1;
        return index;
      end
      return -1;
    endfunction

    function logic [127:0] stored_word(slot_t slot, int cell_id);
      logic [127:0] word;
      word = slot;
      word[127] = !is_tower(cell_id);
      word[126:121] = 6'(cell_id);
      return word;
    endfunction

    // an atom that must be stored once in the running step; returns its cell or -1
    function int expect_atom(int port, slot_t slot);
      int cell_id;
      int index;
      cell_id = classify(slot);
      index = slot[111:96];
      if (cell_id < 0) return -1;
      if (known[index]) begin
        if (atom[index].word != stored_word(slot, cell_id) || atom[index].port != port)
          fail($sformatf("atom %0d registered twice with different content: %h port %0d against %h port %0d", index, stored_word(slot, cell_id), port, atom[index].word, atom[index].port));
        return cell_id;
      end
      if (cell_atoms[cell_id] >= expected[cell_id])
        fail($sformatf("bench sends more atoms to cell %0d than its expected %0d", cell_id, expected[cell_id]));
      known[index] = 1;
      atom[index].word = stored_word(slot, cell_id);
      atom[index].cell_id = cell_id;
      atom[index].port = port;
      cell_atoms[cell_id]++;
      return cell_id;
    endfunction

    // a record that reaches its fifo head while no step runs is dropped and belongs to no
    // step, so its index must stay off the streams of every later step as well
    function void late_atom(slot_t slot);
      int index;
      index = slot[111:96];
      if (known[index] && step_running)
        fail($sformatf("bench sends atom %0d late although it belongs to the running step", index));
      late[index] = 1;
    endfunction

    function void clear_late();
      for (int index = 0; index < 65536; index++) late[index] = 0;
    endfunction

    function bit cell_filled(int cell_id);
      return cell_atoms[cell_id] == expected[cell_id];
    endfunction

    // pair stream rules

    function int decode(logic [127:0] word, bit plate_stream, string stream);
      int index;
      index = word[111:96];
      if (late[index]) begin
        fail($sformatf("%s stream carries atom %0d, which arrived after its step and must have been dropped: %h",
                       stream, index, word));
        return -1;
      end
      if (!known[index]) begin
        fail($sformatf("%s stream carries atom %0d that was never to be stored: %h", stream, index, word));
        return -1;
      end
      if (atom[index].word != word) begin
        fail($sformatf("%s stream atom %0d is %h, expected %h", stream, index, word, atom[index].word));
        return -1;
      end
      if (is_tower(atom[index].cell_id) == plate_stream) begin
        fail($sformatf("%s stream carries atom %0d of cell %0d from the other region", stream, index, atom[index].cell_id));
        return -1;
      end
      return index;
    endfunction

    function void place(int cell_id, int index, int position);
      if (atom[index].cell_id != cell_id) begin
        fail($sformatf("atom %0d of cell %0d appears in place %0d of cell %0d", index, atom[index].cell_id, position, cell_id));
        return;
      end
      if (placed[index]) begin
        fail($sformatf("atom %0d of cell %0d appears twice in the order of its cell", index, cell_id));
        return;
      end
      placed[index] = 1;
      order[cell_id].add(index);
    endfunction

    function void start_block(int tower, int plate);
      int fresh;
      int other;
      if (block_done[tower][plate]) begin
        fail($sformatf("cell pair (%0d, %0d) issued a second time", tower, plate));
      end
      if (partners.size() != 0) begin
        other = partners.pop_front();
        if (!(group_cell == tower && other == plate) && !(group_cell == plate && other == tower))
          fail($sformatf("cell pair (%0d, %0d) issued while the sweep of cell %0d expects partner %0d",
                         tower, plate, group_cell, other));
      end else if (seen[tower] && seen[plate]) begin
        fail($sformatf("cell pair (%0d, %0d) issued after both cells were swept without it", tower, plate));
      end else if (!seen[tower] && !seen[plate]) begin
        for (int cell_id = 0; cell_id < NUM_CELLS; cell_id++)
          if (seen[cell_id]) begin
            fail($sformatf("cell pair (%0d, %0d) issued with neither cell picked before", tower, plate));
            break;
          end
        seen[tower] = 1;
        seen[plate] = 1;
        group_cell = -1;
      end else begin
        fresh = seen[tower] ? plate : tower;
        group_cell = fresh;
        for (int cell_id = 0; cell_id < NUM_CELLS; cell_id++)
          if (seen[cell_id] && is_tower(cell_id) != is_tower(fresh)) partners.push_back(cell_id);
        other = partners.pop_front();
        if (other != (fresh == tower ? plate : tower))
          fail($sformatf("sweep of cell %0d starts with partner %0d instead of the lowest swept partner %0d",
                         fresh, fresh == tower ? plate : tower, other));
        seen[fresh] = 1;
      end
      in_block = 1;
      block_tower = tower;
      block_plate = plate;
      block_pairs = 0;
    endfunction

    function void check_pair(logic [127:0] tower_word, logic [127:0] plate_word);
      int tower_index;
      int plate_index;
      int tower_cell;
      int plate_cell;
      longint row;
      longint column;
      if (!step_running) begin
        fail("pair transferred outside a step");
        return;
      end
      tower_index = decode(tower_word, 0, "tower");
      plate_index = decode(plate_word, 1, "plate");
      if (tower_index < 0 || plate_index < 0) return;
      tower_cell = atom[tower_index].cell_id;
      plate_cell = atom[plate_index].cell_id;
      if (!in_block) start_block(tower_cell, plate_cell);
      if (tower_cell != block_tower || plate_cell != block_plate) begin
        fail($sformatf("pair (%0d, %0d) of cells (%0d, %0d) inside the sweep of cells (%0d, %0d) after %0d pairs",
                       tower_index, plate_index, tower_cell, plate_cell, block_tower, block_plate, block_pairs));
        in_block = 0;
        return;
      end
      row = block_pairs / expected[plate_cell];
      column = block_pairs % expected[plate_cell];
      if (order[tower_cell].items.size() > row) begin
        if (order[tower_cell].items[row] != tower_index)
          fail($sformatf("tower atom %0d where atom %0d of cell %0d was stored in place %0d",
                         tower_index, order[tower_cell].items[row], tower_cell, row));
      end else if (column == 0 && order[tower_cell].items.size() == row) begin
        place(tower_cell, tower_index, int'(row));
      end else begin
        fail($sformatf("tower atom %0d changes in the middle of a plate sweep of cell %0d", tower_index, plate_cell));
      end
      if (order[plate_cell].items.size() > column) begin
        if (order[plate_cell].items[column] != plate_index)
          fail($sformatf("plate atom %0d where atom %0d of cell %0d was stored in place %0d",
                         plate_index, order[plate_cell].items[column], plate_cell, column));
      end else if (order[plate_cell].items.size() == column) begin
        place(plate_cell, plate_index, int'(column));
      end
      block_pairs++;
      pairs_checked++;
      if (block_pairs == longint'(expected[tower_cell]) * longint'(expected[plate_cell])) begin
        block_done[tower_cell][plate_cell] = 1;
        in_block = 0;
      end
    endfunction

    // every pair issued once and nothing left in flight
    function void check_step_end();
      int missing;
      missing = 0;
      if (in_block)
        fail($sformatf("step ended inside the sweep of cells (%0d, %0d)", block_tower, block_plate));
      if (partners.size() != 0)
        fail($sformatf("step ended with %0d partners of cell %0d not swept", partners.size(), group_cell));
      for (int tower = 0; tower < tower_cells; tower++)
        for (int plate = tower_cells; plate < NUM_CELLS; plate++)
          if (expected[tower] != 0 && expected[plate] != 0 && !block_done[tower][plate]) begin
            missing++;
            if (missing <= 4) fail($sformatf("cell pair (%0d, %0d) never issued", tower, plate));
          end
      if (missing > 4) fail($sformatf("%0d cell pairs never issued in all", missing));
      for (int cell_id = 0; cell_id < NUM_CELLS; cell_id++)
        if (cell_atoms[cell_id] != expected[cell_id])
          fail($sformatf("bench registered %0d atoms for cell %0d against %0d expected", cell_atoms[cell_id], cell_id, expected[cell_id]));
      if (pairs_checked != pairs_expected)
        fail($sformatf("%0d pairs seen against %0d expected", pairs_checked, pairs_expected));
      step_running = 0;
    endfunction

    // cells that hold atoms but appear in no pair yet, for a step that hangs
    function string cells_not_seen();
      string text;
      text = "";
      for (int cell_id = 0; cell_id < NUM_CELLS; cell_id++)
        if (expected[cell_id] != 0 && !seen[cell_id]) text = {text, $sformatf(" %0d", cell_id)};
      return text;
    endfunction

    function bit all_pairs_seen();
      return pairs_checked == pairs_expected && !in_block;
    endfunction

  endclass

endpackage

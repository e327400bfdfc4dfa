`timescale 1ns / 1ps

package moorea_pair_monitor_pkg;

  import moorea_ref_model_pkg::*;

  // one valid and ready stream seen at the pins
  class stream_watch;
    string        name;
    bit           held;
    logic [127:0] held_data;
    int           errors;

    function new(string stream_name);
      name = stream_name;
      held = 0;
      held_data = '0;
      errors = 0;
    endfunction

    // called once per cycle with the values that the next rising edge samples
    function bit sample(logic valid, logic ready, logic [127:0] data);
      if (held) begin
        if (valid !== 1'b1) begin
          errors++;
          $display("BENCH FAIL %s valid fell before its transfer", name);
        end else if (data !== held_data) begin
          errors++;
          $display("BENCH FAIL %s data changed from %h to %h before its transfer", name, held_data, data);
        end
      end
      if (valid !== 1'b0 && valid !== 1'b1) begin
        errors++;
        $display("BENCH FAIL %s valid is unknown", name);
      end
      held = valid === 1'b1 && ready !== 1'b1;
      held_data = data;
      return valid === 1'b1 && ready === 1'b1;
    endfunction

    function void clear();
      held = 0;
    endfunction
  endclass

  // the nth tower transfer and the nth plate transfer form the nth pair
  class pair_monitor;
    moorea_ref_model model;
    stream_watch     tower;
    stream_watch     plate;
    logic [127:0]    tower_queue [$];
    logic [127:0]    plate_queue [$];
    longint          pairs;
    longint          first_cycle;
    longint          last_cycle;
    longint          window_start;
    longint          window_pairs;
    longint          window_first;
    longint          window_last;

    function new(moorea_ref_model checker_model);
      model = checker_model;
      tower = new("pair_tower");
      plate = new("pair_plate");
      restart_window(0);
      pairs = 0;
    endfunction

    function void restart_window(longint from_cycle);
      window_start = from_cycle;
      window_pairs = 0;
      window_first = -1;
      window_last = -1;
      first_cycle = -1;
      last_cycle = -1;
    endfunction

    function void sample(longint cycle,
                         logic tower_valid, logic tower_ready, logic [127:0] tower_data,
                         logic plate_valid, logic plate_ready, logic [127:0] plate_data);
      if (tower.sample(tower_valid, tower_ready, tower_data)) tower_queue.push_back(tower_data);
      if (plate.sample(plate_valid, plate_ready, plate_data)) plate_queue.push_back(plate_data);
      while (tower_queue.size() != 0 && plate_queue.size() != 0) begin
        model.check_pair(tower_queue.pop_front(), plate_queue.pop_front());
        pairs++;
        if (first_cycle < 0) first_cycle = cycle;
        last_cycle = cycle;
        if (cycle >= window_start) begin
          if (window_first < 0) window_first = cycle;
          window_last = cycle;
          window_pairs++;
        end
      end
    endfunction

    function bit empty();
      return tower_queue.size() == 0 && plate_queue.size() == 0;
    endfunction

    function int errors();
      return tower.errors + plate.errors;
    endfunction

    function real window_rate();
      if (window_pairs == 0) return 0.0;
      return real'(window_pairs) / real'(window_last - window_first + 1);
    endfunction
  endclass

endpackage

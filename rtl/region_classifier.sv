module region_classifier (
  input  logic                          clk,
  input  logic                          reset,
  // verilator lint_off UNUSEDSIGNAL
  input  moorea_pkg::region_config_t    active_config,
  input  logic                          slot_valid,
  input  logic [127:0]                  slot_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                          slot_count_ok,
  input  logic                          packet_commit,
  input  logic                          packet_rewind,
  output logic                          record_valid,
  output logic [128:0]                  record,
  output logic                          record_commit,
  output logic                          record_rewind
);

  import moorea_pkg::*;

  logic [31:0]  position_x;
  logic [31:0]  position_y;
  logic [31:0]  position_z;
  logic [31:0]  offset_x;
  logic [31:0]  offset_y;
  logic [31:0]  offset_z;
  logic [3:0]   plate_column;
  logic [3:0]   plate_row;
  logic [6:0]   tower_cell;
  logic [31:0]  tower_range_mask;
  logic [31:0]  plate_range_mask;
  logic         tower_box_hit;
  logic         plate_box_hit;
  logic         first_valid;
  logic         first_commit;
  logic         first_count_ok;
  logic         first_packet_commit;
  logic         first_packet_rewind;
  logic [120:0] first_payload;
  logic         first_in_tower;
  logic         first_in_plate;
  logic [6:0]   first_tower_cell;
  logic         first_tower_range;
  logic [3:0]   first_plate_x;
  logic [3:0]   first_plate_y;
  logic         first_plate_x_range;
  logic         first_plate_y_range;
  logic         tower_cell_ok;
  logic         plate_cell_ok;
  logic [8:0]   plate_cell;
  logic         keep;
  logic [5:0]   cell_index;

  function automatic logic inside_box(input box_t box, input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    return x >= box.x_min && x <= box.x_max && y >= box.y_min && y <= box.y_max && z >= box.z_min && z <= box.z_max;
  endfunction

  assign position_x = slot_data[31:0];
  assign position_y = slot_data[63:32];
  assign position_z = slot_data[95:64];

  // first stage: box compares, grid offsets and cell coordinates
  // a cell coordinate (offset >> shift) is below 2^k exactly when no offset bit at or above
  // shift + k is set, so the range checks need no shifter
  assign tower_box_hit = inside_box(active_config.tower_box, position_x, position_y, position_z);
  assign plate_box_hit = inside_box(active_config.plate_box, position_x, position_y, position_z);

  assign offset_x = position_x - active_config.origin_x;
  assign offset_y = position_y - active_config.origin_y;
  assign offset_z = position_z - active_config.origin_z;
  assign plate_column = 4'(offset_x >> active_config.cell_shift);
  assign plate_row = 4'(offset_y >> active_config.cell_shift);
  assign tower_cell = 7'(offset_z >> active_config.cell_shift);
  assign tower_range_mask = 32'hFFFF_FFFF << ({1'b0, active_config.cell_shift} + 6'd7);
  assign plate_range_mask = 32'hFFFF_FFFF << ({1'b0, active_config.cell_shift} + 6'd4);

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
      first_packet_commit <= 1'b0;
      first_packet_rewind <= 1'b0;
    end else begin
      first_valid <= slot_valid;
      first_packet_commit <= packet_commit;
      first_packet_rewind <= packet_rewind;
    end
  end

  always_ff @(posedge clk) begin
    first_commit <= slot_data[127:126] == KIND_COMMIT;
    first_count_ok <= slot_count_ok;
    first_payload <= slot_data[120:0];
    first_in_tower <= tower_box_hit;
    first_in_plate <= plate_box_hit;
    first_tower_cell <= tower_cell;
    first_tower_range <= (offset_z & tower_range_mask) == 32'd0;
    first_plate_x <= plate_column;
    first_plate_y <= plate_row;
    first_plate_x_range <= (offset_x & plate_range_mask) == 32'd0;
    first_plate_y_range <= (offset_y & plate_range_mask) == 32'd0;
  end

  // second stage: cell index and drop
  // the tower box wins where the boxes overlap, and a record whose cell falls outside the grid
  // of its region is dropped rather than tried against the other region
  assign tower_cell_ok = first_tower_range && first_tower_cell < active_config.tower_cells;
  assign plate_cell = {2'd0, active_config.tower_cells} + 9'(first_plate_y * active_config.plate_nx) + {5'd0, first_plate_x};
  assign plate_cell_ok = first_plate_x_range && first_plate_y_range && first_plate_x < active_config.plate_nx && first_plate_y < active_config.plate_ny && plate_cell < 9'(NUM_CELLS);
  assign keep = first_commit || (first_in_tower ? tower_cell_ok : (first_in_plate && plate_cell_ok));
  assign cell_index = first_in_tower ? first_tower_cell[5:0] : plate_cell[5:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
      record_commit <= 1'b0;
      record_rewind <= 1'b0;
    end else begin
      record_valid <= first_valid && keep;
      record_commit <= first_packet_commit;
      record_rewind <= first_packet_rewind;
    end
  end

  always_ff @(posedge clk) begin
    if (first_commit) begin
      record <= {1'b1, 126'd0, first_count_ok, first_payload[0]};
    end else begin
      record <= {1'b0, !first_in_tower, cell_index, first_payload};
    end
  end

endmodule

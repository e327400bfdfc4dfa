module atom_bank (
  input  logic         clk,
  input  logic         write,
  input  logic [7:0]   write_row,
  input  logic [127:0] write_data,
  input  logic         read,
  input  logic [7:0]   read_row,
  output logic [127:0] read_data
);

  logic       enable;
  logic [7:0] row;

  assign enable = write || read;
  assign row = write ? write_row : read_row;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // the scheduler never reads a bank that bank_write_next marks, so a meeting is a fault
  always_ff @(posedge clk) begin
    assert (!(write === 1'b1 && read === 1'b1));
  end

endmodule

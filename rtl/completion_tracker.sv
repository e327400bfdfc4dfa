module completion_tracker (
  input  logic              clk,
  input  logic              reset,
  input  logic              step_activate,
  input  logic              initialize,
  input  logic [63:0][10:0] cell_expected,
  input  logic [63:0]       cell_granted,
  output logic [63:0]       cell_complete
);

  // A cell is complete when every slot of it has been granted and the write of the last
  // grant has happened. The allocator's round state counts the grants, so the flag only
  // trails it by the two cycles from grant to bank write. In the cycle after activation
  // the state is still being loaded, and the flag comes from the expected count.
  logic [63:0] empty;
  logic [63:0] granted_before;

  always_comb begin
    for (int c = 0; c < 64; c++) begin
      empty[c] = cell_expected[c] == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      granted_before <= '0;
      cell_complete <= '0;
    end else begin
      granted_before <= initialize ? empty : cell_granted;
      if (step_activate) begin
        cell_complete <= '0;
      end else if (initialize) begin
        cell_complete <= empty;
      end else begin
        cell_complete <= granted_before;
      end
    end
  end

endmodule

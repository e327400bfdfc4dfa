module bit_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  // the first stage takes no reset, so no gate sits between the launching flop and this flop
  always_ff @(posedge clk) begin
    stage1_q <= d;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_q <= '0;
    end else begin
      stage2_q <= stage1_q;
    end
  end

  assign q = stage2_q;

endmodule

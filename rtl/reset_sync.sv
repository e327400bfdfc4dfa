module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic stage1_q;
  logic stage2_q;

  // asserted at once, released on the second clock edge after reset_n_in rises
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage1_q <= 1'b1;
      stage2_q <= 1'b1;
    end else begin
      stage1_q <= 1'b0;
      stage2_q <= stage1_q;
    end
  end

  assign reset_out = stage2_q;

endmodule

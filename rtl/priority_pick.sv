module priority_pick #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,
  output logic             any
);

  localparam int LEVELS = $clog2(WIDTH);

  // prefix or, log depth
  // A written-out Kogge-Stone tree keeps the select at about LEVELS gate levels
  // whatever the synthesis script does with a subtract-based form.
  logic [LEVELS:0][WIDTH-1:0] prefix;

  assign prefix[0] = request;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= (1 << level)) begin : g_merge
        assign prefix[level + 1][bit_index] = prefix[level][bit_index] | prefix[level][bit_index - (1 << level)];
      end else begin : g_pass
        assign prefix[level + 1][bit_index] = prefix[level][bit_index];
      end
    end
  end

  // lowest request wins
  always_comb begin
    grant[0] = request[0];
    for (int bit_index = 1; bit_index < WIDTH; bit_index++) begin
      grant[bit_index] = request[bit_index] & ~prefix[LEVELS][bit_index - 1];
    end
  end

  assign any = prefix[LEVELS][WIDTH - 1];

endmodule

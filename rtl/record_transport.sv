module record_transport (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,
  input  logic         record_valid,
  input  logic [128:0] record,
  input  logic         record_commit,
  input  logic         record_rewind,
  output logic         half_valid,
  output logic         half_second,
  output logic [64:0]  half_data,
  output logic         half_commit,
  output logic         half_rewind
);

  logic        accept;
  logic        pending;
  logic [63:0] pending_half;
  logic        stage1_valid;
  logic        stage1_second;
  logic [64:0] stage1_data;
  logic        stage1_commit;
  logic        stage1_rewind;
  logic        stage2_valid;
  logic        stage2_second;
  logic [64:0] stage2_data_inverted;
  logic        stage2_commit;
  logic        stage2_rewind;

  // nothing is taken from the port while it is in reset
  assign accept = record_valid && !port_reset;

  // serializer
  always_ff @(posedge clk) begin
    if (accept) begin
      pending_half <= record[128:65];
    end
  end

  // the second stage keeps the inverted half, because the library's flip-flops have an
  // inverted output only and a plain copy would need an inverter per bit
  always_ff @(posedge clk) begin
    if (accept) begin
      stage1_data <= record[64:0];
    end else begin
      stage1_data <= {1'b0, pending_half};
    end
    stage2_data_inverted <= ~stage1_data;
  end

  // control, flushed by a port reset
  always_ff @(posedge clk) begin
    if (reset || port_reset) begin
      pending <= 1'b0;
      stage1_valid <= 1'b0;
      stage1_second <= 1'b0;
      stage1_commit <= 1'b0;
      stage1_rewind <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_second <= 1'b0;
      stage2_commit <= 1'b0;
      stage2_rewind <= 1'b0;
    end else begin
      pending <= accept;
      stage1_valid <= accept || pending;
      stage1_second <= !accept;
      stage1_commit <= record_commit;
      stage1_rewind <= record_rewind;
      stage2_valid <= stage1_valid;
      stage2_second <= stage1_second;
      stage2_commit <= stage1_commit;
      stage2_rewind <= stage1_rewind;
    end
  end

  // a slot takes two port words, so records never arrive in consecutive cycles
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(accept === 1'b1 && pending === 1'b1));
    end
  end

  assign half_valid = stage2_valid;
  assign half_second = stage2_second;
  assign half_data = ~stage2_data_inverted;
  assign half_commit = stage2_commit;
  assign half_rewind = stage2_rewind;

endmodule

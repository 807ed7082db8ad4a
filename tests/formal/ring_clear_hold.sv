module ring_clear_hold #(
    parameter EDGES = 8
) (
    input         core_clk,
    input         rst_next_n,
    input         core_announce_n,
    input         test_mode,
    input         mbist_start,
    input         mbist_diagnostic,
    input         mbist_acknowledge,
    input  [11:0] bist_fail
);

  // The core reset is a register of the core clock, as u_core_reset makes it in functional mode.
  reg core_rst_n;

  always @(posedge core_clk) begin
    core_rst_n <= rst_next_n;
  end

  wire ring_clear;

  mcc_mbist u_mbist (
      .core_clk          (core_clk),
      .core_rst_n        (core_rst_n),
      .core_announce_n   (core_announce_n),
      .test_mode         (test_mode),
      .mbist_start       (mbist_start),
      .mbist_diagnostic  (mbist_diagnostic),
      .mbist_acknowledge (mbist_acknowledge),
      .ring_clear        (ring_clear),
      .bist_fail         (bist_fail)
  );

  // Core edges since ring_clear rose, counted as in slot_queue_pair.sv.
  reg [3:0] ring_clear_age = 4'd0;

  always @(posedge core_clk) begin
    if (!ring_clear) begin
      ring_clear_age <= 4'd0;
    end else if (ring_clear_age != EDGES) begin
      ring_clear_age <= ring_clear_age + 4'd1;
    end
  end

  always @(*) begin
    if (ring_clear_age != 4'd0 && ring_clear_age != EDGES && core_rst_n) hold: assert (ring_clear);
  end

  // A ring clear that ends as early as the bound allows
  always @(*) begin
    shortest: cover (ring_clear_age == EDGES && core_rst_n && !ring_clear);
  end

endmodule

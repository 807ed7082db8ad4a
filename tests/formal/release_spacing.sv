module release_spacing #(
    parameter EDGES = 6
) (
    input         clk,
    input         rst_next_n,
    input         test_mode,
    input         pkt_ready,
    input         ctrl_announce_n,
    input         mbist_busy,
    input   [5:0] cfg_enable,
    input  [15:0] cfg_window,
    input         time_load,
    input  [31:0] time_load_value,
    input         advance_keep,
    input         advance_start,
    input  [11:0] q_waiting,
    input [191:0] q_timestamp,
    input  [53:0] q_start,
    input  [53:0] q_length,
    input [191:0] q_second_timestamp,
    input  [53:0] q_second_start,
    input  [53:0] q_second_length,
    input   [5:0] q_discard
);

  // The core reset is a register of the core clock, as u_core_reset makes it in functional mode.
  reg rst_n;

  always @(posedge clk) begin
    rst_n <= rst_next_n;
  end

  wire [5:0] q_release;

  mcc_scheduler u_scheduler (
      .clk                (clk),
      .rst_n              (rst_n),
      .test_mode          (test_mode),
      .pkt_ready          (pkt_ready),
      .ctrl_announce_n    (ctrl_announce_n),
      .mbist_busy         (mbist_busy),
      .cfg_enable         (cfg_enable),
      .cfg_window         (cfg_window),
      .time_load          (time_load),
      .time_load_value    (time_load_value),
      .advance_keep       (advance_keep),
      .advance_start      (advance_start),
      .q_waiting          (q_waiting),
      .q_timestamp        (q_timestamp),
      .q_start            (q_start),
      .q_length           (q_length),
      .q_second_timestamp (q_second_timestamp),
      .q_second_start     (q_second_start),
      .q_second_length    (q_second_length),
      .q_discard          (q_discard),
      .q_release          (q_release)
  );

  // Edges since q_release[0] was last sampled high, counted as in slot_queue_pair.sv.
  reg [2:0] release_gap = 3'd7;

  always @(posedge clk) begin
    if (!rst_n) begin
      release_gap <= 3'd7;
    end else if (q_release[0]) begin
      release_gap <= 3'd0;
    end else if (release_gap != 3'd7) begin
      release_gap <= release_gap + 3'd1;
    end
  end

  always @(*) begin
    if (q_release[0]) spacing: assert (release_gap >= EDGES - 1);
  end

  // Two releases of carrier 0 exactly one rotation apart
  always @(*) begin
    tight: cover (q_release[0] && release_gap == EDGES - 1);
  end

endmodule

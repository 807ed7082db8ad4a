module slot_queue_pair #(
    parameter PKT_LONGEST = 5,            // steps
    parameter RELEASE_EDGES = 6,
    parameter RING_CLEAR_EDGES = 8
) (
    input        core_rst_raw_n,
    input        pkt_rst_raw_n,
    input        pkt_period_end,
    input        ring_clear_next,
    input        q_pop_next,
    input        q_flush_next,
    input        q_release_next,
    input  [8:0] q_release_length_next,
    input        pkt_hold_next,
    input        commit_next,
    input [31:0] commit_timestamp_next,
    input  [8:0] commit_length_next
);

  // CLOCKS
  // A step of the global clock is a quarter of the core period (1.82 ns). Each packet period is 4 or 5 steps
  // (7.27 or 9.09 ns), chosen anew in every cycle, so the packet edges take every order against the core edges
  // that an asynchronous 8.0 ns clock can take, coincident edges included. The bad tasks allow 6 steps.
  reg [1:0] core_step = 2'd0;
  reg [2:0] pkt_step = 3'd0;

  always @($global_clock) begin
    core_step <= core_step + 2'd1;
    pkt_step <= ((pkt_step >= 3'd3 && pkt_period_end) || pkt_step == PKT_LONGEST - 1) ? 3'd0 : pkt_step + 3'd1;
  end

  wire core_clk = core_step < 2'd2;
  wire pkt_clk = pkt_step < 3'd2;

  // RESETS AND CLEARS
  // The design's own reset synchronizers in functional mode, and its ingress for slot_clear, whose logic reads
  // only the announce, the ring clear and the packet reset.
  wire core_announce_n;
  wire core_reset_n;
  wire pkt_announce_n;
  wire pkt_reset_n;
  wire pkt_ready;
  wire ring_clear;
  wire slot_clear;

  mcc_reset_sync u_core_reset (
      .clk        (core_clk),
      .raw_rst_n  (core_rst_raw_n),
      .test_mode  (1'b0),
      .announce_n (core_announce_n),
      .rst_n      (core_reset_n)
  );

  mcc_reset_sync u_pkt_reset (
      .clk        (pkt_clk),
      .raw_rst_n  (pkt_rst_raw_n),
      .test_mode  (1'b0),
      .announce_n (pkt_announce_n),
      .rst_n      (pkt_reset_n)
  );

  mcc_sync u_pkt_ready_sync (
      .clk   (core_clk),
      .rst_n (core_reset_n),
      .d     (pkt_announce_n),
      .q     (pkt_ready)
  );

  mcc_ingress u_ingress (
      .pkt_clk         (pkt_clk),
      .pkt_rst_n       (pkt_reset_n),
      .pkt_announce_n  (pkt_announce_n),
      .core_announce_n (core_announce_n),
      .cfg_enable      (6'd0),
      .s_axis_tdata    (32'd0),
      .s_axis_tvalid   (1'b0),
      .s_axis_tlast    (1'b0),
      .mbist_request   (1'b0),
      .ring_clear      (ring_clear),
      .descriptor_free (6'd0),
      .space           (60'd0),
      .write_pointer   (54'd0),
      .slot_clear      (slot_clear)
  );

  // CORE SIDE INPUTS
  // Registers of the core clock, as the scheduler and the memory test drive them.
  reg       ring_clear_q;
  reg       q_pop;
  reg       q_flush;
  reg       q_release;
  reg [8:0] q_release_length;

  always @(posedge core_clk) begin
    ring_clear_q <= ring_clear_next;
    q_pop <= q_pop_next;
    q_flush <= q_flush_next;
    q_release <= q_release_next;
    q_release_length <= q_release_length_next;
  end

  // Release spacing
  // Core edges since q_release was last sampled high, saturating at 7 and set to 7 by a core reset. A release
  // follows the last one by six core edges at least, which release_spacing.sv proves of the scheduler.
  reg [2:0] release_gap = 3'd7;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      release_gap <= 3'd7;
    end else if (q_release) begin
      release_gap <= 3'd0;
    end else if (release_gap != 3'd7) begin
      release_gap <= release_gap + 3'd1;
    end
  end

  always @(*) begin
    if (q_release) assume (release_gap >= RELEASE_EDGES - 1);
  end

  // Ring clear
  // Once risen, ring_clear stays high for eight core edges unless a core reset clears it, which
  // ring_clear_hold.sv proves of the memory test.
  reg [3:0] ring_clear_age = 4'd0;

  assign ring_clear = ring_clear_q && core_reset_n;

  always @(posedge core_clk) begin
    if (!ring_clear) begin
      ring_clear_age <= 4'd0;
    end else if (ring_clear_age != RING_CLEAR_EDGES) begin
      ring_clear_age <= ring_clear_age + 4'd1;
    end
  end

  always @(*) begin
    if (ring_clear_age != 4'd0 && ring_clear_age != RING_CLEAR_EDGES && core_reset_n) assume (ring_clear_q);
  end

  // PACKET SIDE INPUTS
  reg        pkt_hold;
  reg        commit;
  reg [31:0] commit_timestamp;
  reg  [8:0] commit_length;

  always @(posedge pkt_clk) begin
    pkt_hold <= pkt_hold_next;
    commit <= commit_next;
    commit_timestamp <= commit_timestamp_next;
    commit_length <= commit_length_next;
  end

  // QUEUES
  wire        descriptor_free_original;
  wire        descriptor_free_mutant;
  wire  [9:0] space_original;
  wire  [9:0] space_mutant;
  wire  [8:0] write_pointer_original;
  wire  [8:0] write_pointer_mutant;
  wire  [1:0] q_waiting_original;
  wire  [1:0] q_waiting_mutant;
  wire        q_discard_original;
  wire        q_discard_mutant;
  wire [31:0] q_timestamp_original;
  wire [31:0] q_timestamp_mutant;
  wire  [8:0] q_start_original;
  wire  [8:0] q_start_mutant;
  wire  [8:0] q_length_original;
  wire  [8:0] q_length_mutant;
  wire [31:0] q_second_timestamp_original;
  wire [31:0] q_second_timestamp_mutant;
  wire  [8:0] q_second_start_original;
  wire  [8:0] q_second_start_mutant;
  wire  [8:0] q_second_length_original;
  wire  [8:0] q_second_length_mutant;

  mcc_slot_queue u_original (
      .test_mode          (1'b0),
      .pkt_clk            (pkt_clk),
      .pkt_rst_n          (pkt_reset_n),
      .pkt_hold           (pkt_hold),
      .pkt_clear          (slot_clear),
      .commit             (commit),
      .commit_timestamp   (commit_timestamp),
      .commit_length      (commit_length),
      .descriptor_free    (descriptor_free_original),
      .space              (space_original),
      .write_pointer      (write_pointer_original),
      .core_clk           (core_clk),
      .core_rst_n         (core_reset_n),
      .core_announce_n    (core_announce_n),
      .pkt_ready          (pkt_ready),
      .ring_clear         (ring_clear),
      .q_waiting          (q_waiting_original),
      .q_timestamp        (q_timestamp_original),
      .q_start            (q_start_original),
      .q_length           (q_length_original),
      .q_second_timestamp (q_second_timestamp_original),
      .q_second_start     (q_second_start_original),
      .q_second_length    (q_second_length_original),
      .q_discard          (q_discard_original),
      .q_pop              (q_pop),
      .q_flush            (q_flush),
      .q_release          (q_release),
      .q_release_length   (q_release_length)
  );

  mcc_slot_queue_mutant u_mutant (
      .test_mode          (1'b0),
      .pkt_clk            (pkt_clk),
      .pkt_rst_n          (pkt_reset_n),
      .pkt_hold           (pkt_hold),
      .pkt_clear          (slot_clear),
      .commit             (commit),
      .commit_timestamp   (commit_timestamp),
      .commit_length      (commit_length),
      .descriptor_free    (descriptor_free_mutant),
      .space              (space_mutant),
      .write_pointer      (write_pointer_mutant),
      .core_clk           (core_clk),
      .core_rst_n         (core_reset_n),
      .core_announce_n    (core_announce_n),
      .pkt_ready          (pkt_ready),
      .ring_clear         (ring_clear),
      .q_waiting          (q_waiting_mutant),
      .q_timestamp        (q_timestamp_mutant),
      .q_start            (q_start_mutant),
      .q_length           (q_length_mutant),
      .q_second_timestamp (q_second_timestamp_mutant),
      .q_second_start     (q_second_start_mutant),
      .q_second_length    (q_second_length_mutant),
      .q_discard          (q_discard_mutant),
      .q_pop              (q_pop),
      .q_flush            (q_flush),
      .q_release          (q_release),
      .q_release_length   (q_release_length)
  );

  // REGISTERS
  // Every register and latch of both queues, tied by slot_queue_probes.ys to the flattened design. Their
  // equality is the induction invariant of the outputs task.
  wire [1:0] probe_full_toggle_q_original;
  wire [1:0] probe_full_toggle_q_mutant;
  wire probe_write_index_q_original;
  wire probe_write_index_q_mutant;
  wire [9:0] probe_write_pointer_q_original;
  wire [9:0] probe_write_pointer_q_mutant;
  wire [9:0] probe_release_copy_q_original;
  wire [9:0] probe_release_copy_q_mutant;
  wire probe_release_ack_q_original;
  wire probe_release_ack_q_mutant;
  wire [9:0] probe_space_q_original;
  wire [9:0] probe_space_q_mutant;
  wire probe_descriptor_free_q_original;
  wire probe_descriptor_free_q_mutant;
  wire [1:0] probe_free_sync_stage1_q_original;
  wire [1:0] probe_free_sync_stage1_q_mutant;
  wire [1:0] probe_free_sync_stage2_q_original;
  wire [1:0] probe_free_sync_stage2_q_mutant;
  wire probe_release_req_sync_stage1_q_original;
  wire probe_release_req_sync_stage1_q_mutant;
  wire probe_release_req_sync_stage2_q_original;
  wire probe_release_req_sync_stage2_q_mutant;
  wire probe_slot0_clock_gate_latch_original;
  wire probe_slot0_clock_gate_latch_mutant;
  wire probe_slot1_clock_gate_latch_original;
  wire probe_slot1_clock_gate_latch_mutant;
  wire [31:0] probe_slot0_timestamp_q_original;
  wire [31:0] probe_slot0_timestamp_q_mutant;
  wire [8:0] probe_slot0_start_q_original;
  wire [8:0] probe_slot0_start_q_mutant;
  wire [8:0] probe_slot0_length_q_original;
  wire [8:0] probe_slot0_length_q_mutant;
  wire [31:0] probe_slot1_timestamp_q_original;
  wire [31:0] probe_slot1_timestamp_q_mutant;
  wire [8:0] probe_slot1_start_q_original;
  wire [8:0] probe_slot1_start_q_mutant;
  wire [8:0] probe_slot1_length_q_original;
  wire [8:0] probe_slot1_length_q_mutant;
  wire probe_core_clear_q_original;
  wire probe_core_clear_q_mutant;
  wire probe_read_index_q_original;
  wire probe_read_index_q_mutant;
  wire probe_head_valid_q_original;
  wire probe_head_valid_q_mutant;
  wire [1:0] probe_discard_q_original;
  wire [1:0] probe_discard_q_mutant;
  wire [9:0] probe_release_pointer_q_original;
  wire [9:0] probe_release_pointer_q_mutant;
  wire [1:0] probe_free_toggle_q_original;
  wire [1:0] probe_free_toggle_q_mutant;
  wire probe_release_req_q_original;
  wire probe_release_req_q_mutant;
  wire [9:0] probe_release_send_q_original;
  wire [9:0] probe_release_send_q_mutant;
  wire [1:0] probe_full_sync_stage1_q_original;
  wire [1:0] probe_full_sync_stage1_q_mutant;
  wire [1:0] probe_full_sync_stage2_q_original;
  wire [1:0] probe_full_sync_stage2_q_mutant;
  wire probe_release_ack_sync_stage1_q_original;
  wire probe_release_ack_sync_stage1_q_mutant;
  wire probe_release_ack_sync_stage2_q_original;
  wire probe_release_ack_sync_stage2_q_mutant;
  wire probe_head_clock_gate_latch_original;
  wire probe_head_clock_gate_latch_mutant;
  wire [31:0] probe_head_timestamp_q_original;
  wire [31:0] probe_head_timestamp_q_mutant;
  wire [8:0] probe_head_start_q_original;
  wire [8:0] probe_head_start_q_mutant;
  wire [8:0] probe_head_length_q_original;
  wire [8:0] probe_head_length_q_mutant;

  // OUTPUTS
  // Compared in every step of the global clock. The lemma tasks compare nothing, and the mutant 92 task only the
  // ring space, the one output that reads the release handshake.
`ifdef OUTPUTS
  always @(*) begin
    space_equal: assert (space_original == space_mutant);
`ifndef SPACE_ONLY
    descriptor_free_equal: assert (descriptor_free_original == descriptor_free_mutant);
    write_pointer_equal: assert (write_pointer_original == write_pointer_mutant);
    q_waiting_equal: assert (q_waiting_original == q_waiting_mutant);
    q_discard_equal: assert (q_discard_original == q_discard_mutant);
    q_timestamp_equal: assert (q_timestamp_original == q_timestamp_mutant);
    q_start_equal: assert (q_start_original == q_start_mutant);
    q_length_equal: assert (q_length_original == q_length_mutant);
    q_second_timestamp_equal: assert (q_second_timestamp_original == q_second_timestamp_mutant);
    q_second_start_equal: assert (q_second_start_original == q_second_start_mutant);
    q_second_length_equal: assert (q_second_length_original == q_second_length_mutant);
`endif
  end
`endif

`ifdef REGISTERS
  always @(*) begin
    full_toggle_q_equal: assert (probe_full_toggle_q_original == probe_full_toggle_q_mutant);
    write_index_q_equal: assert (probe_write_index_q_original == probe_write_index_q_mutant);
    write_pointer_q_equal: assert (probe_write_pointer_q_original == probe_write_pointer_q_mutant);
    release_copy_q_equal: assert (probe_release_copy_q_original == probe_release_copy_q_mutant);
    release_ack_q_equal: assert (probe_release_ack_q_original == probe_release_ack_q_mutant);
    space_q_equal: assert (probe_space_q_original == probe_space_q_mutant);
    descriptor_free_q_equal: assert (probe_descriptor_free_q_original == probe_descriptor_free_q_mutant);
    free_sync_stage1_q_equal: assert (probe_free_sync_stage1_q_original == probe_free_sync_stage1_q_mutant);
    free_sync_stage2_q_equal: assert (probe_free_sync_stage2_q_original == probe_free_sync_stage2_q_mutant);
    release_req_sync_stage1_q_equal: assert (probe_release_req_sync_stage1_q_original == probe_release_req_sync_stage1_q_mutant);
    release_req_sync_stage2_q_equal: assert (probe_release_req_sync_stage2_q_original == probe_release_req_sync_stage2_q_mutant);
    slot0_clock_gate_latch_equal: assert (probe_slot0_clock_gate_latch_original == probe_slot0_clock_gate_latch_mutant);
    slot1_clock_gate_latch_equal: assert (probe_slot1_clock_gate_latch_original == probe_slot1_clock_gate_latch_mutant);
    slot0_timestamp_q_equal: assert (probe_slot0_timestamp_q_original == probe_slot0_timestamp_q_mutant);
    slot0_start_q_equal: assert (probe_slot0_start_q_original == probe_slot0_start_q_mutant);
    slot0_length_q_equal: assert (probe_slot0_length_q_original == probe_slot0_length_q_mutant);
    slot1_timestamp_q_equal: assert (probe_slot1_timestamp_q_original == probe_slot1_timestamp_q_mutant);
    slot1_start_q_equal: assert (probe_slot1_start_q_original == probe_slot1_start_q_mutant);
    slot1_length_q_equal: assert (probe_slot1_length_q_original == probe_slot1_length_q_mutant);
    core_clear_q_equal: assert (probe_core_clear_q_original == probe_core_clear_q_mutant);
    read_index_q_equal: assert (probe_read_index_q_original == probe_read_index_q_mutant);
    head_valid_q_equal: assert (probe_head_valid_q_original == probe_head_valid_q_mutant);
    discard_q_equal: assert (probe_discard_q_original == probe_discard_q_mutant);
    release_pointer_q_equal: assert (probe_release_pointer_q_original == probe_release_pointer_q_mutant);
    free_toggle_q_equal: assert (probe_free_toggle_q_original == probe_free_toggle_q_mutant);
    release_req_q_equal: assert (probe_release_req_q_original == probe_release_req_q_mutant);
    release_send_q_equal: assert (probe_release_send_q_original == probe_release_send_q_mutant);
    full_sync_stage1_q_equal: assert (probe_full_sync_stage1_q_original == probe_full_sync_stage1_q_mutant);
    full_sync_stage2_q_equal: assert (probe_full_sync_stage2_q_original == probe_full_sync_stage2_q_mutant);
    release_ack_sync_stage1_q_equal: assert (probe_release_ack_sync_stage1_q_original == probe_release_ack_sync_stage1_q_mutant);
    release_ack_sync_stage2_q_equal: assert (probe_release_ack_sync_stage2_q_original == probe_release_ack_sync_stage2_q_mutant);
    head_clock_gate_latch_equal: assert (probe_head_clock_gate_latch_original == probe_head_clock_gate_latch_mutant);
    head_timestamp_q_equal: assert (probe_head_timestamp_q_original == probe_head_timestamp_q_mutant);
    head_start_q_equal: assert (probe_head_start_q_original == probe_head_start_q_mutant);
    head_length_q_equal: assert (probe_head_length_q_original == probe_head_length_q_mutant);
  end
`endif

endmodule

// Six-carrier uplink combiner of the gateway modulator.
module lavenham_mcc #(
    parameter N_CARRIERS = 6
) (
    input         core_clk,
    input         core_rst_n,
    input         pkt_clk,
    input         pkt_rst_n,
    input         axil_clk,
    input         axil_rst_n,

    // PACKET INGRESS
    input  [31:0] s_axis_tdata,
    input         s_axis_tvalid,
    input         s_axis_tlast,
    output        s_axis_tready,

    // COMPOSITE OUTPUT
    output [31:0] duc_data,
    output        duc_valid,

    // CONTROL
    input  [11:0] s_axil_awaddr,
    input         s_axil_awvalid,
    output        s_axil_awready,
    input  [31:0] s_axil_wdata,
    input  [3:0]  s_axil_wstrb,
    input         s_axil_wvalid,
    output        s_axil_wready,
    output [1:0]  s_axil_bresp,
    output        s_axil_bvalid,
    input         s_axil_bready,
    input  [11:0] s_axil_araddr,
    input         s_axil_arvalid,
    output        s_axil_arready,
    output [31:0] s_axil_rdata,
    output [1:0]  s_axil_rresp,
    output        s_axil_rvalid,
    input         s_axil_rready,
    output        irq,

    // TEST
    input         scan_en,
    input         test_mode,
    input  [7:0]  scan_in,
    output [7:0]  scan_out
);

localparam SLOTS = (N_CARRIERS > 6) ? N_CARRIERS : 6;
localparam TAG_WIDTH = 31;  // {slot, theta[31:20], gain}

genvar c;

// The scan chains are stitched in the netlist, and the ports are tied here.
assign scan_out = 8'd0;

// ============================================================
// RESETS
// ============================================================

wire core_announce_n;
wire core_reset_n;
wire pkt_announce_n;
wire pkt_reset_n;
wire axil_announce_n;
wire axil_reset_n;
wire pkt_ready;

mcc_reset_sync u_core_reset (
    .clk        (core_clk),
    .raw_rst_n  (core_rst_n),
    .test_mode  (test_mode),
    .announce_n (core_announce_n),
    .rst_n      (core_reset_n)
);

mcc_reset_sync u_pkt_reset (
    .clk        (pkt_clk),
    .raw_rst_n  (pkt_rst_n),
    .test_mode  (test_mode),
    .announce_n (pkt_announce_n),
    .rst_n      (pkt_reset_n)
);

mcc_reset_sync u_axil_reset (
    .clk        (axil_clk),
    .raw_rst_n  (axil_rst_n),
    .test_mode  (test_mode),
    .announce_n (axil_announce_n),
    .rst_n      (axil_reset_n)
);

mcc_sync u_pkt_ready_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (pkt_announce_n),
    .q     (pkt_ready)
);

// ============================================================
// CONTROL
// ============================================================

wire                    bus_write;
wire [11:2]             bus_write_address;
wire [31:0]             bus_write_data;
wire [3:0]              bus_write_strobe;
wire                    bus_write_error;
wire                    bus_read;
wire [11:2]             bus_read_address;
wire [31:0]             bus_read_data;
wire                    bus_read_error;

wire [N_CARRIERS-1:0]    cfg_enable;
wire [N_CARRIERS*32-1:0] cfg_freq;
wire [N_CARRIERS*25-1:0] cfg_step;
wire [N_CARRIERS*16-1:0] cfg_gain;
wire [N_CARRIERS*4-1:0]  cfg_kp;
wire [N_CARRIERS*4-1:0]  cfg_ki;
wire [N_CARRIERS-1:0]    cfg_loop_enable;
wire [15:0]              cfg_window;
wire                     time_load;
wire [31:0]              time_load_value;
wire                     mbist_start;
wire                     mbist_diagnostic;

wire [31:0]              time_value;
wire                     time_valid;
wire [N_CARRIERS*32-1:0] carrier_trim;
wire [N_CARRIERS-1:0]    carrier_playing;
wire [N_CARRIERS*2-1:0]  carrier_waiting;
wire [N_CARRIERS-1:0]    underflow_toggle;
wire [N_CARRIERS-1:0]    late_toggle;
wire [N_CARRIERS-1:0]    clamp_toggle;
wire                     saturated_toggle;
wire                     mbist_busy;
wire                     mbist_done;
wire [N_CARRIERS*2-1:0]  mbist_fail;
wire [15:0]              packets_gray;
wire [15:0]              malformed_gray;
wire [15:0]              dropped_gray;

mcc_axil_slave u_axil_slave (
    .axil_clk          (axil_clk),
    .rst_n             (axil_reset_n),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .bus_write         (bus_write),
    .bus_write_address (bus_write_address),
    .bus_write_data    (bus_write_data),
    .bus_write_strobe  (bus_write_strobe),
    .bus_write_error   (bus_write_error),
    .bus_read          (bus_read),
    .bus_read_address  (bus_read_address),
    .bus_read_data     (bus_read_data),
    .bus_read_error    (bus_read_error)
);

mcc_regs #(
    .N_CARRIERS (N_CARRIERS)
) u_regs (
    .axil_clk          (axil_clk),
    .rst_n             (axil_reset_n),
    .test_mode         (test_mode),
    .bus_write         (bus_write),
    .bus_write_address (bus_write_address),
    .bus_write_data    (bus_write_data),
    .bus_write_strobe  (bus_write_strobe),
    .bus_write_error   (bus_write_error),
    .bus_read          (bus_read),
    .bus_read_address  (bus_read_address),
    .bus_read_data     (bus_read_data),
    .bus_read_error    (bus_read_error),
    .cfg_enable        (cfg_enable),
    .cfg_freq          (cfg_freq),
    .cfg_step          (cfg_step),
    .cfg_gain          (cfg_gain),
    .cfg_kp            (cfg_kp),
    .cfg_ki            (cfg_ki),
    .cfg_loop_enable   (cfg_loop_enable),
    .cfg_window        (cfg_window),
    .time_load         (time_load),
    .time_load_value   (time_load_value),
    .mbist_start       (mbist_start),
    .mbist_diagnostic  (mbist_diagnostic),
    .core_ready        (core_announce_n),
    .time_value        (time_value),
    .time_valid        (time_valid),
    .carrier_trim      (carrier_trim),
    .carrier_playing   (carrier_playing),
    .carrier_waiting   (carrier_waiting),
    .underflow_toggle  (underflow_toggle),
    .late_toggle       (late_toggle),
    .clamp_toggle      (clamp_toggle),
    .saturated_toggle  (saturated_toggle),
    .mbist_busy        (mbist_busy),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .pkt_ready         (pkt_announce_n),
    .packets_gray      (packets_gray),
    .malformed_gray    (malformed_gray),
    .dropped_gray      (dropped_gray),
    .irq               (irq)
);

// ============================================================
// INGRESS
// ============================================================

wire                     mbist_request;
wire                     mbist_acknowledge;
wire                     ring_clear;
wire [N_CARRIERS-1:0]    descriptor_free;
wire [N_CARRIERS*10-1:0] space;
wire [N_CARRIERS*9-1:0]  write_pointer;
wire                     slot_hold;
wire                     slot_clear;
wire [N_CARRIERS-1:0]    commit;
wire [31:0]              commit_timestamp;
wire [8:0]               commit_length;
wire                     wr_valid;
wire [2:0]               wr_carrier;
wire [8:0]               wr_addr;
wire [31:0]              wr_data;

mcc_ingress #(
    .N_CARRIERS (N_CARRIERS)
) u_ingress (
    .pkt_clk           (pkt_clk),
    .pkt_rst_n         (pkt_reset_n),
    .pkt_announce_n    (pkt_announce_n),
    .core_announce_n   (core_announce_n),
    .cfg_enable        (cfg_enable),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tready     (s_axis_tready),
    .mbist_request     (mbist_request),
    .ring_clear        (ring_clear),
    .mbist_acknowledge (mbist_acknowledge),
    .descriptor_free   (descriptor_free),
    .space             (space),
    .write_pointer     (write_pointer),
    .slot_hold         (slot_hold),
    .slot_clear        (slot_clear),
    .commit            (commit),
    .commit_timestamp  (commit_timestamp),
    .commit_length     (commit_length),
    .wr_valid          (wr_valid),
    .wr_carrier        (wr_carrier),
    .wr_addr           (wr_addr),
    .wr_data           (wr_data),
    .packets_gray      (packets_gray),
    .malformed_gray    (malformed_gray),
    .dropped_gray      (dropped_gray)
);

// ============================================================
// MEMORY TEST
// ============================================================

wire       bist_hold;
wire       bist_clock_enable;
wire       bist_enable;
wire       bist_write;
wire       bist_read;
wire [7:0] bist_address;
wire       bist_data;
wire       bist_invert;
wire [N_CARRIERS*2-1:0] bist_fail;

mcc_mbist #(
    .N_CARRIERS (N_CARRIERS)
) u_mbist (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .core_announce_n   (core_announce_n),
    .test_mode         (test_mode),
    .mbist_start       (mbist_start),
    .mbist_diagnostic  (mbist_diagnostic),
    .mbist_busy        (mbist_busy),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .mbist_request     (mbist_request),
    .mbist_acknowledge (mbist_acknowledge),
    .ring_clear        (ring_clear),
    .bist_hold         (bist_hold),
    .bist_clock_enable (bist_clock_enable),
    .bist_enable       (bist_enable),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_invert       (bist_invert),
    .bist_fail         (bist_fail)
);

// ============================================================
// CARRIER BUFFERS
// ============================================================

wire [N_CARRIERS*2-1:0]  q_waiting;
wire [N_CARRIERS*32-1:0] q_timestamp;
wire [N_CARRIERS*9-1:0]  q_start;
wire [N_CARRIERS*9-1:0]  q_length;
wire [N_CARRIERS*32-1:0] q_second_timestamp;
wire [N_CARRIERS*9-1:0]  q_second_start;
wire [N_CARRIERS*9-1:0]  q_second_length;
wire [N_CARRIERS-1:0]    q_discard;
wire [N_CARRIERS-1:0]    q_pop;
wire [N_CARRIERS-1:0]    q_flush;
wire [N_CARRIERS-1:0]    q_release;
wire [8:0]               q_release_length;
wire                     rd_valid;
wire [2:0]               rd_carrier;
wire [8:0]               rd_addr;
wire [N_CARRIERS*32-1:0] rd_data;

generate
    for (c = 0; c < N_CARRIERS; c = c + 1) begin : g_carrier
        mcc_slot_queue u_slot_queue (
            .test_mode          (test_mode),
            .pkt_clk            (pkt_clk),
            .pkt_rst_n          (pkt_reset_n),
            .pkt_hold           (slot_hold),
            .pkt_clear          (slot_clear),
            .commit             (commit[c]),
            .commit_timestamp   (commit_timestamp),
            .commit_length      (commit_length),
            .descriptor_free    (descriptor_free[c]),
            .space              (space[c*10 +: 10]),
            .write_pointer      (write_pointer[c*9 +: 9]),
            .core_clk           (core_clk),
            .core_rst_n         (core_reset_n),
            .core_announce_n    (core_announce_n),
            .pkt_ready          (pkt_ready),
            .ring_clear         (ring_clear),
            .q_waiting          (q_waiting[c*2 +: 2]),
            .q_timestamp        (q_timestamp[c*32 +: 32]),
            .q_start            (q_start[c*9 +: 9]),
            .q_length           (q_length[c*9 +: 9]),
            .q_second_timestamp (q_second_timestamp[c*32 +: 32]),
            .q_second_start     (q_second_start[c*9 +: 9]),
            .q_second_length    (q_second_length[c*9 +: 9]),
            .q_discard          (q_discard[c]),
            .q_pop              (q_pop[c]),
            .q_flush            (q_flush[c]),
            .q_release          (q_release[c]),
            .q_release_length   (q_release_length)
        );

        mcc_buffer_channel #(
            .CARRIER (c)
        ) u_channel (
            .test_mode         (test_mode),
            .pkt_clk           (pkt_clk),
            .pkt_rst_n         (pkt_reset_n),
            .wr_valid          (wr_valid),
            .wr_carrier        (wr_carrier),
            .wr_addr           (wr_addr),
            .wr_data           (wr_data),
            .core_clk          (core_clk),
            .core_rst_n        (core_reset_n),
            .rd_valid          (rd_valid),
            .rd_carrier        (rd_carrier),
            .rd_addr           (rd_addr),
            .rd_data           (rd_data[c*32 +: 32]),
            .bist_hold         (bist_hold),
            .bist_clock_enable (bist_clock_enable),
            .bist_enable       (bist_enable),
            .bist_write        (bist_write),
            .bist_read         (bist_read),
            .bist_address      (bist_address),
            .bist_data         (bist_data),
            .bist_invert       (bist_invert),
            .bist_fail         (bist_fail[c*2 +: 2])
        );
    end
endgenerate

// ============================================================
// CORE ENGINE
// ============================================================

wire [SLOTS-1:0] select_next;
wire             running;
wire             advance_keep;
wire             advance_start;
wire             step_start;
wire             step_take;
wire             step_clear;
wire [31:0]      loop_error;
wire             loop_follow;
wire             loop_clear;
wire [19:0]      selected_trim;

mcc_scheduler #(
    .N_CARRIERS (N_CARRIERS)
) u_scheduler (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .test_mode          (test_mode),
    .pkt_ready          (pkt_ready),
    .ctrl_announce_n    (axil_announce_n),
    .mbist_busy         (mbist_busy),
    .cfg_enable         (cfg_enable),
    .cfg_window         (cfg_window),
    .time_load          (time_load),
    .time_load_value    (time_load_value),
    .select_next        (select_next),
    .running            (running),
    .advance_keep       (advance_keep),
    .advance_start      (advance_start),
    .step_start         (step_start),
    .step_take          (step_take),
    .step_clear         (step_clear),
    .q_waiting          (q_waiting),
    .q_timestamp        (q_timestamp),
    .q_start            (q_start),
    .q_length           (q_length),
    .q_second_timestamp (q_second_timestamp),
    .q_second_start     (q_second_start),
    .q_second_length    (q_second_length),
    .q_discard          (q_discard),
    .q_pop              (q_pop),
    .q_flush            (q_flush),
    .q_release          (q_release),
    .q_release_length   (q_release_length),
    .rd_valid           (rd_valid),
    .rd_carrier         (rd_carrier),
    .rd_addr            (rd_addr),
    .loop_follow        (loop_follow),
    .loop_clear         (loop_clear),
    .loop_error         (loop_error),
    .time_value         (time_value),
    .time_valid         (time_valid),
    .carrier_playing    (carrier_playing),
    .carrier_waiting    (carrier_waiting),
    .underflow_toggle   (underflow_toggle),
    .late_toggle        (late_toggle)
);

mcc_rate_loop #(
    .N_CARRIERS (N_CARRIERS)
) u_rate_loop (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .select_next     (select_next),
    .cfg_kp          (cfg_kp),
    .cfg_ki          (cfg_ki),
    .cfg_loop_enable (cfg_loop_enable),
    .selected_trim   (selected_trim),
    .loop_error      (loop_error),
    .loop_follow     (loop_follow),
    .loop_clear      (loop_clear),
    .carrier_trim    (carrier_trim),
    .clamp_toggle    (clamp_toggle)
);

wire                 dp_valid;
wire [TAG_WIDTH-1:0] dp_tag;
wire [15:0]          dp_h0_i;
wire [15:0]          dp_h0_q;
wire [15:0]          dp_h1_i;
wire [15:0]          dp_h1_q;
wire [15:0]          dp_h2_i;
wire [15:0]          dp_h2_q;
wire [15:0]          dp_h3_i;
wire [15:0]          dp_h3_q;
wire [15:0]          dp_mu;

mcc_context #(
    .N_CARRIERS (N_CARRIERS)
) u_context (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .select_next   (select_next),
    .running       (running),
    .cfg_step      (cfg_step),
    .cfg_freq      (cfg_freq),
    .cfg_gain      (cfg_gain),
    .selected_trim (selected_trim),
    .rd_data       (rd_data),
    .advance_keep  (advance_keep),
    .advance_start (advance_start),
    .step_start    (step_start),
    .step_take     (step_take),
    .step_clear    (step_clear),
    .dp_valid      (dp_valid),
    .dp_tag        (dp_tag),
    .dp_h0_i       (dp_h0_i),
    .dp_h0_q       (dp_h0_q),
    .dp_h1_i       (dp_h1_i),
    .dp_h1_q       (dp_h1_q),
    .dp_h2_i       (dp_h2_i),
    .dp_h2_q       (dp_h2_q),
    .dp_h3_i       (dp_h3_i),
    .dp_h3_q       (dp_h3_q),
    .dp_mu         (dp_mu)
);

// ============================================================
// DATAPATH
// ============================================================

// The tag loses theta at the rotator and the gain at the gain stage.
wire                 farrow_valid;
wire [TAG_WIDTH-1:0] farrow_tag;
wire [16:0]          farrow_y_i;
wire [16:0]          farrow_y_q;
wire                 rotator_valid;
wire [18:0]          rotator_tag;
wire [17:0]          rotator_r_i;
wire [17:0]          rotator_r_q;
wire                 gain_valid;
wire [2:0]           gain_tag;
wire [17:0]          gain_z_i;
wire [17:0]          gain_z_q;

mcc_farrow #(
    .TAG_WIDTH (TAG_WIDTH)
) u_farrow (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_valid  (dp_valid),
    .in_tag    (dp_tag),
    .in_h0_i   (dp_h0_i),
    .in_h0_q   (dp_h0_q),
    .in_h1_i   (dp_h1_i),
    .in_h1_q   (dp_h1_q),
    .in_h2_i   (dp_h2_i),
    .in_h2_q   (dp_h2_q),
    .in_h3_i   (dp_h3_i),
    .in_h3_q   (dp_h3_q),
    .in_mu     (dp_mu),
    .out_valid (farrow_valid),
    .out_tag   (farrow_tag),
    .out_y_i   (farrow_y_i),
    .out_y_q   (farrow_y_q)
);

mcc_rotator #(
    .TAG_WIDTH (19)
) u_rotator (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_valid  (farrow_valid),
    .in_tag    ({farrow_tag[30:28], farrow_tag[15:0]}),
    .in_y_i    (farrow_y_i),
    .in_y_q    (farrow_y_q),
    .in_theta  (farrow_tag[27:16]),
    .out_valid (rotator_valid),
    .out_tag   (rotator_tag),
    .out_r_i   (rotator_r_i),
    .out_r_q   (rotator_r_q)
);

mcc_gain #(
    .TAG_WIDTH (3)
) u_gain (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_valid  (rotator_valid),
    .in_tag    (rotator_tag[18:16]),
    .in_r_i    (rotator_r_i),
    .in_r_q    (rotator_r_q),
    .in_gain   (rotator_tag[15:0]),
    .out_valid (gain_valid),
    .out_tag   (gain_tag),
    .out_z_i   (gain_z_i),
    .out_z_q   (gain_z_q)
);

mcc_summer #(
    .SLOTS (SLOTS)
) u_summer (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .in_valid         (gain_valid),
    .in_slot          (gain_tag),
    .in_z_i           (gain_z_i),
    .in_z_q           (gain_z_q),
    .duc_data         (duc_data),
    .duc_valid        (duc_valid),
    .saturated_toggle (saturated_toggle)
);

endmodule

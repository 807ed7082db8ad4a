// Unit testbench of the scheduler, context and rate loop against a visit-level model.
`timescale 1ns/1ps

module mcc_core_tb;

localparam N = 6;
localparam real PERIOD = 7.2727;

// ============================================================
// CLOCK AND DUT
// ============================================================

reg clk = 1'b0;
reg rst_n = 1'b0;

always #(PERIOD / 2.0) clk = ~clk;

reg            pkt_ready = 1'b1;
reg            ctrl_announce_n = 1'b1;
reg [N-1:0]    cfg_enable = {N{1'b0}};
reg [15:0]     cfg_window = 16'd64;
reg            time_load = 1'b0;
reg [31:0]     time_load_value = 32'd0;
reg [N*25-1:0] cfg_step = {(N*25){1'b0}};
reg [N*32-1:0] cfg_freq = {(N*32){1'b0}};
reg [N*16-1:0] cfg_gain = {(N*16){1'b0}};
reg [N*4-1:0]  cfg_kp = {(N*4){1'b0}};
reg [N*4-1:0]  cfg_ki = {(N*4){1'b0}};
reg [N-1:0]    cfg_loop_enable = {N{1'b0}};

wire [N-1:0]    select_next;
wire            running;
wire            advance_keep;
wire            advance_start;
wire            step_start;
wire            step_take;
wire            step_clear;
reg  [N*2-1:0]  q_waiting;
reg  [N*32-1:0] q_timestamp;
reg  [N*9-1:0]  q_start;
reg  [N*9-1:0]  q_length;
wire [N-1:0]    q_pop;
wire [N-1:0]    q_release;
wire [8:0]      q_release_length;
wire            rd_valid;
wire [2:0]      rd_carrier;
wire [8:0]      rd_addr;
reg  [N*32-1:0] rd_data;
wire            loop_follow;
wire            loop_clear;
wire [31:0]     loop_error;
wire [19:0]     visit_trim;
wire [31:0]     time_value;
wire            time_valid;
wire [N-1:0]    carrier_playing;
wire [N*2-1:0]  carrier_waiting;
wire [N-1:0]    underflow_toggle;
wire [N-1:0]    late_toggle;
wire [N-1:0]    clamp_toggle;
wire [N*32-1:0] carrier_trim;
wire            dp_valid;
wire [30:0]     dp_tag;
wire [15:0]     dp_h0_i, dp_h0_q, dp_h1_i, dp_h1_q, dp_h2_i, dp_h2_q, dp_h3_i, dp_h3_q;
wire [15:0]     dp_mu;

mcc_scheduler #(.N_CARRIERS(N)) u_scheduler (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0),
    .pkt_ready (pkt_ready), .ctrl_announce_n (ctrl_announce_n),
    .cfg_enable (cfg_enable), .cfg_window (cfg_window),
    .time_load (time_load), .time_load_value (time_load_value),
    .select_next (select_next), .running (running),
    .advance_keep (advance_keep), .advance_start (advance_start),
    .step_start (step_start), .step_take (step_take), .step_clear (step_clear),
    .q_waiting (q_waiting), .q_timestamp (q_timestamp), .q_start (q_start), .q_length (q_length),
    .q_pop (q_pop), .q_release (q_release), .q_release_length (q_release_length),
    .rd_valid (rd_valid), .rd_carrier (rd_carrier), .rd_addr (rd_addr),
    .loop_follow (loop_follow), .loop_clear (loop_clear), .loop_error (loop_error),
    .time_value (time_value), .time_valid (time_valid),
    .carrier_playing (carrier_playing), .carrier_waiting (carrier_waiting),
    .underflow_toggle (underflow_toggle), .late_toggle (late_toggle)
);

mcc_context #(.N_CARRIERS(N)) u_context (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0),
    .select_next (select_next), .running (running),
    .cfg_step (cfg_step), .cfg_freq (cfg_freq), .cfg_gain (cfg_gain), .selected_trim (visit_trim),
    .rd_data (rd_data),
    .advance_keep (advance_keep), .advance_start (advance_start),
    .step_start (step_start), .step_take (step_take), .step_clear (step_clear),
    .dp_valid (dp_valid), .dp_tag (dp_tag),
    .dp_h0_i (dp_h0_i), .dp_h0_q (dp_h0_q), .dp_h1_i (dp_h1_i), .dp_h1_q (dp_h1_q),
    .dp_h2_i (dp_h2_i), .dp_h2_q (dp_h2_q), .dp_h3_i (dp_h3_i), .dp_h3_q (dp_h3_q),
    .dp_mu (dp_mu)
);

mcc_rate_loop #(.N_CARRIERS(N)) u_rate_loop (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0),
    .select_next (select_next),
    .cfg_kp (cfg_kp), .cfg_ki (cfg_ki), .cfg_loop_enable (cfg_loop_enable),
    .selected_trim (visit_trim),
    .loop_follow (loop_follow), .loop_clear (loop_clear), .loop_error (loop_error),
    .carrier_trim (carrier_trim), .clamp_toggle (clamp_toggle)
);

integer errors = 0;
integer checks = 0;
integer c, k;

task fail;
    input [8*64-1:0] what;
    begin
        errors = errors + 1;
        if (errors < 20) begin
            $display("ERROR at %0t: %0s", $time, what);
        end
    end
endtask

// ============================================================
// SLOT QUEUES AND RING BUFFERS
// ============================================================

// Descriptors in commit order: the first two are shown to the scheduler.
reg [31:0] queue_timestamp [0:N-1][0:1];
reg [8:0]  queue_start     [0:N-1][0:1];
reg [8:0]  queue_length    [0:N-1][0:1];
integer    queue_count     [0:N-1];
reg [31:0] ring            [0:N-1][0:511];
reg [8:0]  write_pointer   [0:N-1];
integer    used_words      [0:N-1];
// Packets not yet released, oldest first: start and length.
reg [8:0]  alive_start     [0:N-1][0:3];
reg [8:0]  alive_length    [0:N-1][0:3];
integer    alive_count     [0:N-1];

always @(*) begin
    for (c = 0; c < N; c = c + 1) begin
        q_waiting[c*2 +: 2] = (queue_count[c] > 1) ? 2'd2 : queue_count[c][1:0];
        q_timestamp[c*32 +: 32] = queue_timestamp[c][0];
        q_start[c*9 +: 9] = queue_start[c][0];
        q_length[c*9 +: 9] = queue_length[c][0];
    end
end

task commit;
    input integer carrier;
    input [31:0] timestamp;
    input integer length;
    integer n;
    begin
        if (queue_count[carrier] >= 2 || used_words[carrier] + length > 512) begin
            fail("testbench commit without room");
        end else begin
            for (n = 0; n < length; n = n + 1) begin
                ring[carrier][write_pointer[carrier] + n[8:0]] = {carrier[3:0], n[11:0], 16'h8000 ^ (n[15:0] * 16'd997 + carrier[15:0])};
            end
            queue_timestamp[carrier][queue_count[carrier]] = timestamp;
            queue_start[carrier][queue_count[carrier]] = write_pointer[carrier];
            queue_length[carrier][queue_count[carrier]] = length[8:0];
            queue_count[carrier] = queue_count[carrier] + 1;
            alive_start[carrier][alive_count[carrier]] = write_pointer[carrier];
            alive_length[carrier][alive_count[carrier]] = length[8:0];
            alive_count[carrier] = alive_count[carrier] + 1;
            write_pointer[carrier] = write_pointer[carrier] + length[8:0];
            used_words[carrier] = used_words[carrier] + length;
        end
    end
endtask

task clear_queues;
    integer n;
    begin
        for (n = 0; n < N; n = n + 1) begin
            queue_count[n] = 0;
            alive_count[n] = 0;
            used_words[n] = 0;
            write_pointer[n] = 9'd0;
        end
    end
endtask

// Pops and releases
always @(posedge clk) begin
    for (c = 0; c < N; c = c + 1) begin
        if (q_pop[c]) begin
            if (queue_count[c] == 0) begin
                fail("pop of an empty queue");
            end else begin
                queue_timestamp[c][0] = queue_timestamp[c][1];
                queue_start[c][0] = queue_start[c][1];
                queue_length[c][0] = queue_length[c][1];
                queue_count[c] = queue_count[c] - 1;
            end
        end
        if (q_release[c]) begin
            if (alive_count[c] == 0 || alive_length[c][0] != q_release_length) begin
                fail("release out of order");
            end else begin
                used_words[c] = used_words[c] - q_release_length;
                for (k = 0; k < 3; k = k + 1) begin
                    alive_start[c][k] = alive_start[c][k+1];
                    alive_length[c][k] = alive_length[c][k+1];
                end
                alive_count[c] = alive_count[c] - 1;
            end
        end
    end
end

// Channel read path: pin registers, macro, read data register
reg        pin_valid [0:N-1];
reg [8:0]  pin_addr  [0:N-1];
reg        macro_valid [0:N-1];
reg [31:0] macro_dout [0:N-1];
reg        in_packet;

always @(posedge clk) begin
    for (c = 0; c < N; c = c + 1) begin
        if (macro_valid[c]) begin
            rd_data[c*32 +: 32] <= macro_dout[c];
        end
        macro_valid[c] <= pin_valid[c];
        if (pin_valid[c]) begin
            macro_dout[c] <= ring[c][pin_addr[c]];
        end
        pin_valid[c] <= rd_valid && (rd_carrier == c[2:0]);
        pin_addr[c] <= rd_addr;
    end
    if (rd_valid) begin
        in_packet = 1'b0;
        for (k = 0; k < alive_count[rd_carrier]; k = k + 1) begin
            if (((rd_addr - alive_start[rd_carrier][k]) & 9'h1FF) < {1'b0, alive_length[rd_carrier][k]}) begin
                in_packet = 1'b1;
            end
        end
        if (!in_packet) begin
            fail("read outside a shown packet");
        end
    end
end

// ============================================================
// MODEL
// ============================================================

reg [31:0] model_history [0:N-1][0:3];
reg [23:0] model_mu      [0:N-1];
reg [31:0] model_theta   [0:N-1];
reg signed [19:0] model_trim [0:N-1];
reg signed [31:0] model_integrator [0:N-1];
reg        model_playing [0:N-1];
reg [8:0]  model_address [0:N-1];
integer    model_remaining [0:N-1];
integer    underflows [0:N-1];
integer    lates [0:N-1];
integer    clamps [0:N-1];
integer    follows;
integer    trim_settle [0:N-1];
integer    starts;

// Snapshots: configuration at the select edge, queue heads at the visit edge.
reg [N-1:0]    enable_s1, enable_s2, enable_s3;
reg [N*25-1:0] step_s1, step_s2, step_s3;
reg [N*32-1:0] freq_s1, freq_s2, freq_s3;
reg [N*16-1:0] gain_s1, gain_s2, gain_s3;
reg [N*4-1:0]  kp_s1, kp_s2, kp_s3, ki_s1, ki_s2, ki_s3;
reg [N-1:0]    loop_s1, loop_s2, loop_s3;
integer        head_count_s1, head_count_s2;
reg [31:0]     head_timestamp_s1, head_timestamp_s2;
reg [8:0]      head_start_s1, head_start_s2;
reg [8:0]      head_length_s1, head_length_s2;
reg            ctrl_s1;
reg [31:0]     time_s1;
reg            time_valid_s1;
reg [N-1:0]    head_onehot, visit_onehot, step_onehot;

reg [31:0] expect_h [0:3];
reg [23:0] expect_mu;
reg [31:0] expect_theta;
reg [15:0] expect_gain;
reg [2:0]  expect_slot;
reg        expect_pop;
reg        expect_valid;

integer    s;
integer    slot;
reg        enabled, has_head, due, late, early, advance, start, take, follow, pop;
reg [31:0] behind, ahead, word;
reg [25:0] trimmed;
reg [24:0] s_eff, sum;
reg [3:0]  kp, ki;
reg signed [15:0] error;
reg signed [33:0] control, integral;

task model_visit;
    input integer cc;
    begin
        enabled = enable_s3[cc] && ctrl_s1;
        has_head = head_count_s2 != 0;
        behind = time_s1 - head_timestamp_s2;
        ahead = head_timestamp_s2 - time_s1;
        due = !behind[31];
        late = due && (behind[30:0] > {15'd0, cfg_window});
        early = !ahead[31] && (ahead[30:0] > {15'd0, cfg_window});
        start = 1'b0;
        take = 1'b0;
        follow = 1'b0;
        pop = 1'b0;
        trimmed = {1'b0, step_s3[cc*25 +: 25]} + (loop_s3[cc] ? {{6{model_trim[cc][19]}}, model_trim[cc]} : 26'd0);
        s_eff = (trimmed[25] || trimmed[24:12] == 13'd0) ? 25'h1000 : (trimmed > 26'h1000000) ? 25'h1000000 : trimmed[24:0];
        if (!pkt_ready) begin
            model_playing[cc] = 1'b0;
        end else if (!enabled) begin
            pop = !model_playing[cc] && has_head;
            model_playing[cc] = 1'b0;
        end else if (!model_playing[cc]) begin
            if (has_head && due && (late || !time_valid_s1)) begin
                pop = 1'b1;
                lates[cc] = lates[cc] + 1;
            end else if (has_head && due) begin
                start = 1'b1;
                pop = 1'b1;
                starts = starts + 1;
                model_playing[cc] = 1'b1;
                model_address[cc] = head_start_s2;
                model_remaining[cc] = head_length_s2;
            end
        end
        take = model_playing[cc];
        if (!enabled) begin
            for (k = 0; k < 4; k = k + 1) begin
                model_history[cc][k] = 32'd0;
            end
            expect_mu = 24'd0;
            expect_theta = 32'd0;
            expect_gain = 16'd0;
            model_mu[cc] = 24'd0;
            model_theta[cc] = 32'd0;
            model_trim[cc] = 20'sd0;
            model_integrator[cc] = 32'sd0;
        end else begin
            if (start) begin
                model_mu[cc] = 24'd0;
                model_theta[cc] = 32'd0;
            end
            sum = {1'b0, model_mu[cc]} + s_eff;
            advance = sum[24];
            model_mu[cc] = sum[23:0];
            expect_mu = sum[23:0];
            expect_theta = model_theta[cc];
            expect_gain = gain_s3[cc*16 +: 16];
            model_theta[cc] = model_theta[cc] + freq_s3[cc*32 +: 32];
            if (advance) begin
                word = take ? ring[cc][model_address[cc]] : 32'd0;
                for (k = 0; k < 3; k = k + 1) begin
                    model_history[cc][k] = model_history[cc][k+1];
                end
                model_history[cc][3] = word;
                if (take) begin
                    model_address[cc] = model_address[cc] + 9'd1;
                    model_remaining[cc] = model_remaining[cc] - 1;
                    if (model_remaining[cc] == 0) begin
                        model_playing[cc] = 1'b0;
                        // The packet after the started one is not shown yet, so it cannot follow.
                        if (!has_head || start) begin
                            underflows[cc] = underflows[cc] + 1;
                        end else if (early) begin
                            model_playing[cc] = 1'b0;
                        end else if (late || !time_valid_s1) begin
                            pop = 1'b1;
                            lates[cc] = lates[cc] + 1;
                        end else begin
                            follow = 1'b1;
                            follows = follows + 1;
                            pop = 1'b1;
                            model_playing[cc] = 1'b1;
                            model_address[cc] = head_start_s2;
                            model_remaining[cc] = head_length_s2;
                        end
                    end
                end
            end
            // Rate loop
            kp = kp_s3[cc*4 +: 4];
            ki = ki_s3[cc*4 +: 4];
            if (!loop_s3[cc]) begin
                model_trim[cc] = 20'sd0;
                model_integrator[cc] = 32'sd0;
            end else if (follow) begin
                error = ($signed(behind) > 32'sd32767) ? 16'sh7FFF : ($signed(behind) < -32'sd32768) ? -16'sh8000 : behind[15:0];
                integral = $signed({{2{model_integrator[cc][31]}}, model_integrator[cc]}) + ($signed({{18{error[15]}}, error}) <<< ki);
                control = ($signed({{18{error[15]}}, error}) <<< kp) + integral;
                if (control > 34'sd262144) begin
                    model_trim[cc] = 20'sh40000;
                    clamps[cc] = clamps[cc] + 1;
                end else if (control < -34'sd262144) begin
                    model_trim[cc] = -20'sh40000;
                    clamps[cc] = clamps[cc] + 1;
                end else begin
                    model_trim[cc] = control[19:0];
                    model_integrator[cc] = integral[31:0];
                end
            end
        end
        trim_settle[cc] = 4;
        expect_slot = cc[2:0];
        expect_pop = pop;
        for (k = 0; k < 4; k = k + 1) begin
            expect_h[k] = model_history[cc][k];
        end
    end
endtask

reg [N-1:0] underflow_seen, late_seen, clamp_seen;

always @(posedge clk) begin
    if (!rst_n) begin
        head_onehot <= {N{1'b0}};
        visit_onehot <= {N{1'b0}};
        step_onehot <= {N{1'b0}};
        expect_valid = 1'b0;
    end else begin
        // Visit of the carrier whose step cycle ends at this edge
        slot = -1;
        for (s = 0; s < N; s = s + 1) begin
            if (step_onehot[s]) begin
                slot = s;
            end
        end
        if (slot >= 0) begin
            model_visit(slot);
        end
        expect_valid = slot >= 0;

        // Snapshots
        head_count_s2 = head_count_s1;
        head_timestamp_s2 = head_timestamp_s1;
        head_start_s2 = head_start_s1;
        head_length_s2 = head_length_s1;
        time_s1 = time_value;
        time_valid_s1 = time_valid;
        head_count_s1 = 0;
        for (s = 0; s < N; s = s + 1) begin
            if (head_onehot[s]) begin
                head_count_s1 = queue_count[s];
                head_timestamp_s1 = queue_timestamp[s][0];
                head_start_s1 = queue_start[s][0];
                head_length_s1 = queue_length[s][0];
            end
        end
        ctrl_s1 = ctrl_announce_n;
        enable_s3 = enable_s2;
        step_s3 = step_s2;
        freq_s3 = freq_s2;
        gain_s3 = gain_s2;
        kp_s3 = kp_s2;
        ki_s3 = ki_s2;
        loop_s3 = loop_s2;
        enable_s2 = enable_s1;
        step_s2 = step_s1;
        freq_s2 = freq_s1;
        gain_s2 = gain_s1;
        kp_s2 = kp_s1;
        ki_s2 = ki_s1;
        loop_s2 = loop_s1;
        enable_s1 = cfg_enable;
        step_s1 = cfg_step;
        freq_s1 = cfg_freq;
        gain_s1 = cfg_gain;
        kp_s1 = cfg_kp;
        ki_s1 = cfg_ki;
        loop_s1 = cfg_loop_enable;
        head_onehot <= select_next;
        visit_onehot <= head_onehot;
        step_onehot <= visit_onehot;

        // Registered outputs of the visit
        #0.1;
        if (expect_valid && dp_valid) begin
            checks = checks + 1;
            if (dp_tag != {expect_slot, expect_theta[31:20], expect_gain}) fail("tag");
            if (dp_mu != expect_mu[23:8]) fail("mu");
            if ({dp_h0_i, dp_h0_q} != expect_h[0]) fail("h0");
            if ({dp_h1_i, dp_h1_q} != expect_h[1]) fail("h1");
            if ({dp_h2_i, dp_h2_q} != expect_h[2]) fail("h2");
            if ({dp_h3_i, dp_h3_q} != expect_h[3]) fail("h3");
        end
        if (expect_valid && q_pop[expect_slot] != expect_pop) fail("pop");
        for (s = 0; s < N; s = s + 1) begin
            if (trim_settle[s] > 0) begin
                trim_settle[s] = trim_settle[s] - 1;
            end else if (carrier_trim[s*32 +: 32] != {{12{model_trim[s][19]}}, model_trim[s]}) begin
                fail("trim");
            end
        end
    end
end

// ============================================================
// STIMULUS
// ============================================================

task wait_cycles;
    input integer n;
    begin
        repeat (n) @(negedge clk);
    end
endtask

task load_time;
    input [31:0] value;
    begin
        @(negedge clk);
        time_load_value = value;
        time_load = 1'b1;
        wait_cycles(2);
        time_load = 1'b0;
    end
endtask

// Keeps a carrier supplied with back-to-back packets, each due when the last one ends.
reg [31:0] next_timestamp [0:N-1];
reg        feed [0:N-1];
integer    feed_length [0:N-1];
integer    feed_gap [0:N-1];

always @(negedge clk) begin
    for (c = 0; c < N; c = c + 1) begin
        if (feed[c] && queue_count[c] < 2 && used_words[c] + feed_length[c] <= 512) begin
            commit(c, next_timestamp[c], feed_length[c]);
            next_timestamp[c] = next_timestamp[c] + feed_gap[c];
        end
    end
end

integer expected_lates;

initial begin
    clear_queues;
    for (c = 0; c < N; c = c + 1) begin
        model_playing[c] = 1'b0;
        model_mu[c] = 24'd0;
        model_theta[c] = 32'd0;
        model_trim[c] = 20'sd0;
        model_integrator[c] = 32'sd0;
        underflows[c] = 0;
        trim_settle[c] = 0;
        lates[c] = 0;
        clamps[c] = 0;
        feed[c] = 1'b0;
        pin_valid[c] = 1'b0;
        macro_valid[c] = 1'b0;
        for (k = 0; k < 4; k = k + 1) begin
            model_history[c][k] = 32'd0;
        end
    end
    follows = 0;
    starts = 0;
    rd_data = {(N*32){1'b0}};

    wait_cycles(5);
    rst_n = 1'b1;

    // Configuration
    cfg_step[0*25 +: 25] = 25'hC00000;
    cfg_step[1*25 +: 25] = 25'hFC0000;
    cfg_step[2*25 +: 25] = 25'h4CCCCD;
    cfg_step[4*25 +: 25] = 25'h800000;
    cfg_step[5*25 +: 25] = 25'h100000;
    for (c = 0; c < N; c = c + 1) begin
        cfg_freq[c*32 +: 32] = 32'h01234567 * (c + 1);
        cfg_gain[c*16 +: 16] = 16'h4000 + c[15:0];
    end
    cfg_kp = {4'd0, 4'd3, 4'd0, 4'd2, 4'd4, 4'd1};
    cfg_ki = {4'd0, 4'd1, 4'd0, 4'd1, 4'd15, 4'd0};
    cfg_loop_enable = 6'b001011;
    cfg_enable = 6'b110111;

    // Before TIME is written every due packet is discarded as late.
    commit(5, 32'd3, 8);
    wait_cycles(6 * 10);
    if (lates[5] != 1) fail("discard before TIME");

    load_time(32'd1000);
    wait_cycles(12);
    if (!time_valid || time_value < 32'd1000 || time_value > 32'd1003) fail("time load");

    // Carrier 0: continuous playout with a loop that sees a rate error
    next_timestamp[0] = 32'd1010;
    feed_length[0] = 40;
    feed_gap[0] = 52;
    feed[0] = 1'b1;

    // Carrier 1: a late packet, then one on time, then an early one
    commit(1, 32'd900, 16);
    commit(1, 32'd1020, 20);
    wait_cycles(6 * 30);
    commit(1, 32'd1400, 10);

    // Carrier 2: one packet, then an underflow
    commit(2, 32'd1008, 12);

    // Carrier 4: one-sample packets
    commit(4, 32'd1004, 1);
    commit(4, 32'd1005, 1);

    wait_cycles(6 * 1500);

    // Disable carrier 0 in mid-packet with two packets waiting
    feed[0] = 1'b0;
    cfg_enable[0] = 1'b0;
    wait_cycles(6 * 5);
    if (queue_count[0] != 0 || alive_count[0] != 0) fail("disable releases");
    if (carrier_playing[0]) fail("disable stops");

    // Control domain announce stops every carrier
    commit(2, time_value + 32'd20, 30);
    wait_cycles(6 * 30);
    @(negedge clk);
    ctrl_announce_n = 1'b0;
    wait_cycles(6 * 6);
    if (carrier_playing != 0) fail("control announce stops");
    for (c = 0; c < N; c = c + 1) begin
        if (alive_count[c] != 0) fail("control announce releases");
    end
    @(negedge clk);
    ctrl_announce_n = 1'b1;

    // Packet domain reset: the queues clear themselves
    commit(2, time_value + 32'd5, 30);
    wait_cycles(6 * 10);
    @(negedge clk);
    pkt_ready = 1'b0;
    wait_cycles(2);
    clear_queues;
    wait_cycles(6 * 3);
    if (carrier_playing != 0) fail("packet reset stops");
    @(negedge clk);
    pkt_ready = 1'b1;

    // Fast source: the loop clamps
    cfg_kp[3:0] = 4'd14;
    cfg_enable[0] = 1'b1;
    wait_cycles(6 * 2);
    next_timestamp[0] = time_value + 32'd10;
    feed_length[0] = 40;
    feed_gap[0] = 30;
    feed[0] = 1'b1;
    wait_cycles(6 * 400);
    feed[0] = 1'b0;
    wait_cycles(6 * 200);

    $display("checks %0d starts %0d follows %0d late %0d %0d %0d underflow %0d %0d %0d %0d clamps %0d", checks, starts, follows,
             lates[1], lates[4], lates[5], underflows[0], underflows[1], underflows[2], underflows[4], clamps[0]);
    for (c = 0; c < N; c = c + 1) begin
        if (underflow_toggle[c] != underflows[c][0]) fail("underflow toggle");
        if (late_toggle[c] != lates[c][0]) fail("late toggle");
        if (clamp_toggle[c] != clamps[c][0]) fail("clamp toggle");
        if (alive_count[c] != 0) fail("space not returned");
    end
    if (checks < 10000 || follows < 20 || clamps[0] == 0 || lates[1] != 1 || underflows[2] == 0) fail("coverage of the scenario");
    if (errors != 0) begin
        $fatal(1, "FAIL %0d errors", errors);
    end
    $display("PASS");
    $finish;
end

initial begin
    #(PERIOD * 20000);
    $fatal(1, "FAIL watchdog");
end

endmodule

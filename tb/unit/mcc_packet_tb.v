`timescale 1ns/1ps
// Unit testbench of the packet ingress, slot queues, buffer channels and memory test.
module mcc_packet_tb;

localparam N = 6;

// CLOCKS AND RESETS
reg core_clk = 1'b0;
reg pkt_clk = 1'b0;
reg core_raw_rst_n = 1'b0;
reg pkt_raw_rst_n = 1'b0;
reg test_mode = 1'b0;

always #3.63635 core_clk = ~core_clk;
always #4.0 pkt_clk = ~pkt_clk;

wire core_announce_n;
wire core_rst_n;
wire pkt_announce_n;
wire pkt_rst_n;
wire pkt_ready;

mcc_reset_sync u_core_reset (
    .clk        (core_clk),
    .raw_rst_n  (core_raw_rst_n),
    .test_mode  (test_mode),
    .announce_n (core_announce_n),
    .rst_n      (core_rst_n)
);

mcc_reset_sync u_pkt_reset (
    .clk        (pkt_clk),
    .raw_rst_n  (pkt_raw_rst_n),
    .test_mode  (test_mode),
    .announce_n (pkt_announce_n),
    .rst_n      (pkt_rst_n)
);

mcc_sync u_pkt_ready_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (pkt_announce_n),
    .q     (pkt_ready)
);

// STIMULUS SIGNALS
reg  [31:0]    tdata = 32'd0;
reg            tvalid = 1'b0;
reg            tlast = 1'b0;
wire           tready;
reg  [N-1:0]   cfg_enable = {N{1'b0}};
reg            mbist_start = 1'b0;
reg            mbist_diagnostic = 1'b0;

reg            rd_valid = 1'b0;
reg  [2:0]     rd_carrier = 3'd0;
reg  [8:0]     rd_addr = 9'd0;
reg  [N-1:0]   q_pop = {N{1'b0}};
reg  [N-1:0]   q_release = {N{1'b0}};
reg  [8:0]     q_release_length = 9'd0;

// UNITS
wire [N-1:0]    descriptor_free;
wire [10*N-1:0] space;
wire [9*N-1:0]  write_pointer;
wire            slot_hold;
wire            slot_clear;
wire [N-1:0]    commit;
wire [31:0]     commit_timestamp;
wire [8:0]      commit_length;
wire            wr_valid;
wire [2:0]      wr_carrier;
wire [8:0]      wr_addr;
wire [31:0]     wr_data;
wire [15:0]     packets_gray;
wire [15:0]     malformed_gray;
wire [15:0]     dropped_gray;
wire            mbist_request;
wire            mbist_acknowledge;
wire            ring_clear;
wire            mbist_busy;
wire            mbist_done;
wire [2*N-1:0]  mbist_fail;
wire            bist_hold;
wire            bist_clock_enable;
wire            bist_enable;
wire            bist_write;
wire            bist_read;
wire [7:0]      bist_address;
wire            bist_data;
wire            bist_invert;
wire [2*N-1:0]  bist_fail;
wire [2*N-1:0]  q_waiting;
wire [32*N-1:0] q_timestamp;
wire [9*N-1:0]  q_start;
wire [9*N-1:0]  q_length;
wire [32*N-1:0] rd_data;

mcc_ingress #(.N_CARRIERS(N)) u_ingress (
    .pkt_clk           (pkt_clk),
    .pkt_rst_n         (pkt_rst_n),
    .pkt_announce_n    (pkt_announce_n),
    .core_announce_n   (core_announce_n),
    .cfg_enable        (cfg_enable),
    .s_axis_tdata      (tdata),
    .s_axis_tvalid     (tvalid),
    .s_axis_tlast      (tlast),
    .s_axis_tready     (tready),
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

genvar g;

generate
    for (g = 0; g < N; g = g + 1) begin : g_carrier
        mcc_slot_queue u_slot_queue (
            .test_mode        (test_mode),
            .pkt_clk          (pkt_clk),
            .pkt_rst_n        (pkt_rst_n),
            .pkt_hold         (slot_hold),
            .pkt_clear        (slot_clear),
            .commit           (commit[g]),
            .commit_timestamp (commit_timestamp),
            .commit_length    (commit_length),
            .descriptor_free  (descriptor_free[g]),
            .space            (space[10*g +: 10]),
            .write_pointer    (write_pointer[9*g +: 9]),
            .core_clk         (core_clk),
            .core_rst_n       (core_rst_n),
            .core_announce_n  (core_announce_n),
            .pkt_ready        (pkt_ready),
            .ring_clear       (ring_clear),
            .q_waiting        (q_waiting[2*g +: 2]),
            .q_timestamp      (q_timestamp[32*g +: 32]),
            .q_start          (q_start[9*g +: 9]),
            .q_length         (q_length[9*g +: 9]),
            .q_pop            (q_pop[g]),
            .q_release        (q_release[g]),
            .q_release_length (q_release_length)
        );

        mcc_buffer_channel #(.CARRIER(g)) u_channel (
            .test_mode         (test_mode),
            .pkt_clk           (pkt_clk),
            .pkt_rst_n         (pkt_rst_n),
            .wr_valid          (wr_valid),
            .wr_carrier        (wr_carrier),
            .wr_addr           (wr_addr),
            .wr_data           (wr_data),
            .core_clk          (core_clk),
            .core_rst_n        (core_rst_n),
            .rd_valid          (rd_valid),
            .rd_carrier        (rd_carrier),
            .rd_addr           (rd_addr),
            .rd_data           (rd_data[32*g +: 32]),
            .bist_hold         (bist_hold),
            .bist_clock_enable (bist_clock_enable),
            .bist_enable       (bist_enable),
            .bist_write        (bist_write),
            .bist_read         (bist_read),
            .bist_address      (bist_address),
            .bist_data         (bist_data),
            .bist_invert       (bist_invert),
            .bist_fail         (bist_fail[2*g +: 2])
        );
    end
endgenerate

mcc_mbist #(.N_CARRIERS(N)) u_mbist (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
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

// CHECKS
integer errors = 0;

task fail;
    input [8*80-1:0] message;
    begin
        $display("ERROR at %0t: %0s", $time, message);
        errors = errors + 1;
    end
endtask

function [15:0] gray_to_binary;
    input [15:0] gray;
    integer i;
    begin
        gray_to_binary[15] = gray[15];
        for (i = 14; i >= 0; i = i - 1) begin
            gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
        end
    end
endfunction

function [31:0] sample_word;
    input [2:0] carrier;
    input [7:0] packet;
    input [8:0] index;
    begin
        sample_word = {5'd0, carrier, packet, 7'd0, index};
    end
endfunction

reg monitors_on = 1'b0;

// tready stays low while the memory test holds the ingress.
reg test_running = 1'b0;

always @(posedge pkt_clk) begin
    if (test_running && mbist_acknowledge && tready) begin
        fail("tready high during the memory test");
    end
end

// No beat reaches the parser while a packet waits for admission.
always @(posedge pkt_clk) begin
    if (u_ingress.in_valid_q && (u_ingress.state_q == u_ingress.STATE_ADMIT)) begin
        fail("ingress took a beat while a packet waits for admission");
    end
end

// Beats taken by the ingress
integer beats_taken = 0;

always @(posedge pkt_clk) begin
    if (tvalid && tready) begin
        beats_taken <= beats_taken + 1;
    end
end

// Test accesses come at most once in eight cycles, and BIST_EN changes only between idle cycles.
integer last_access = -100;
integer core_cycle = 0;
reg     enable_previous = 1'b0;
reg     access_previous = 1'b0;

always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (g_carrier[0].u_channel.test_write_q || g_carrier[0].u_channel.test_read_q) begin
        if (monitors_on && (core_cycle - last_access < 8)) fail("test accesses closer than eight cycles");
        last_access <= core_cycle;
    end
    access_previous <= g_carrier[0].u_channel.test_write_q || g_carrier[0].u_channel.test_read_q
                    || g_carrier[0].u_channel.read0_q || g_carrier[0].u_channel.read1_q;
    enable_previous <= g_carrier[0].u_channel.enable_q;
    if (monitors_on && (enable_previous != g_carrier[0].u_channel.enable_q)) begin
        if (access_previous || g_carrier[0].u_channel.test_write_q || g_carrier[0].u_channel.test_read_q
            || g_carrier[0].u_channel.read0_q || g_carrier[0].u_channel.read1_q) begin
            fail("BIST_EN changed next to an access");
        end
        if (!g_carrier[0].u_channel.clock_enable_q) fail("BIST_EN changed without the test clock");
    end
end

always @(posedge pkt_clk) begin
    if (monitors_on && g_carrier[0].u_channel.clock_enable_q && (g_carrier[0].u_channel.write0_q || g_carrier[0].u_channel.write1_q)) begin
        fail("functional write during the memory test");
    end
end

// Commit to descriptor latency
integer commit_cycle = 0;
integer latency_reports = 0;
reg     waiting_previous = 1'b0;

always @(posedge core_clk) begin
    waiting_previous <= q_waiting[1:0] != 2'd0;
    if (u_ingress.commit[0]) begin
        commit_cycle <= core_cycle;
    end
    if ((q_waiting[1:0] != 2'd0) && !waiting_previous && (latency_reports < 3)) begin
        $display("carrier 0 descriptor shown %0d core cycles after the commit strobe", core_cycle - commit_cycle);
        latency_reports <= latency_reports + 1;
    end
end

wire pin_enables = |{g_carrier[0].u_channel.u_sram0.a_men_pin, g_carrier[0].u_channel.u_sram0.b_men_pin,
                      g_carrier[0].u_channel.u_sram0.bist_en_pin, g_carrier[0].u_channel.u_sram0.a_bist_men_pin,
                      g_carrier[0].u_channel.u_sram0.b_bist_men_pin, g_carrier[0].u_channel.u_sram1.a_men_pin,
                      g_carrier[0].u_channel.u_sram1.b_men_pin, g_carrier[0].u_channel.u_sram1.bist_en_pin,
                      g_carrier[0].u_channel.u_sram1.a_bist_men_pin, g_carrier[0].u_channel.u_sram1.b_bist_men_pin};

// STREAM DRIVER
reg [31:0] random_state = 32'h1234_5678;
integer    gap_percent = 0;

task next_random;
    output [31:0] value;
    begin
        random_state = random_state * 32'd1103515245 + 32'd12345;
        value = random_state;
    end
endtask

task send_beat;
    input [31:0] data;
    input        last;
    reg          accepted;
    reg   [31:0] draw;
    begin
        next_random(draw);
        if (draw[30:24] < gap_percent) begin
            repeat (draw[1:0] + 1) @(negedge pkt_clk);
        end
        tdata = data;
        tlast = last;
        tvalid = 1'b1;
        accepted = 1'b0;
        while (!accepted) begin
            accepted = tready;
            @(negedge pkt_clk);
        end
        tvalid = 1'b0;
        tlast = 1'b0;
    end
endtask

// Kinds: 0 good, 1 bad code, 2 tlast on beat 1, 3 one sample short, 4 one sample long, 5 bad carrier, 6 reserved bit.
task send_packet;
    input [2:0]  carrier;
    input [8:0]  count;
    input [31:0] timestamp;
    input [7:0]  packet;
    input [2:0]  kind;
    reg   [31:0] header;
    reg   [8:0]  beats;
    integer      i;
    begin
        header = {4'hA, 9'd0, carrier, 8'd0, 8'(count - 9'd1)};
        if (kind == 3'd1) header[31:28] = 4'h5;
        if (kind == 3'd5) header[18:16] = 3'd6;
        if (kind == 3'd6) header[12] = 1'b1;
        beats = count;
        if (pkt_clk) begin
            @(negedge pkt_clk);
        end
        if (kind == 3'd3) beats = count - 9'd1;
        if (kind == 3'd4) beats = count + 9'd1;
        send_beat(header, 1'b0);
        if (kind == 3'd2) begin
            send_beat(timestamp, 1'b1);
        end else begin
            send_beat(timestamp, 1'b0);
            for (i = 0; i < beats; i = i + 1) begin
                send_beat(sample_word(carrier, packet, i[8:0]), i == beats - 1);
            end
        end
    end
endtask

// CORE SIDE ACTIONS
task core_cycles;
    input integer cycles;
    integer i;
    begin
        for (i = 0; i < cycles; i = i + 1) begin
            @(negedge core_clk);
        end
    end
endtask

task wait_waiting;
    input [2:0]   carrier;
    input [1:0]   count;
    input integer limit;
    integer       i;
    begin
        @(negedge core_clk);
        i = 0;
        while ((q_waiting[2*carrier +: 2] != count) && (i < limit)) begin
            @(negedge core_clk);
            i = i + 1;
        end
        if (q_waiting[2*carrier +: 2] != count) begin
            fail("waiting count not reached");
        end
    end
endtask

task read_word;
    input  [2:0]  carrier;
    input  [8:0]  address;
    output [31:0] data;
    begin
        @(negedge core_clk);
        rd_valid = 1'b1;
        rd_carrier = carrier;
        rd_addr = address;
        @(negedge core_clk);
        rd_valid = 1'b0;
        @(negedge core_clk);
        @(negedge core_clk);
        data = rd_data[32*carrier +: 32];
    end
endtask

task check_head;
    input [2:0]  carrier;
    input [31:0] timestamp;
    input [8:0]  start;
    input [8:0]  length;
    begin
        if (q_timestamp[32*carrier +: 32] !== timestamp) fail("head timestamp");
        if (q_start[9*carrier +: 9] !== start) fail("head start");
        if (q_length[9*carrier +: 9] !== length) fail("head length");
    end
endtask

task check_words;
    input [2:0] carrier;
    input [8:0] start;
    input [8:0] length;
    input [7:0] packet;
    reg   [31:0] data;
    integer      i;
    begin
        for (i = 0; i < length; i = i + 1) begin
            read_word(carrier, start + i[8:0], data);
            if (data !== sample_word(carrier, packet, i[8:0])) begin
                $display("  carrier %0d address %0d read %h", carrier, start + i[8:0], data);
                fail("read data");
            end
        end
    end
endtask

task pop;
    input [2:0] carrier;
    begin
        @(negedge core_clk);
        q_pop[carrier] = 1'b1;
        @(negedge core_clk);
        q_pop[carrier] = 1'b0;
    end
endtask

task release_space;
    input [2:0] carrier;
    input [8:0] length;
    begin
        @(negedge core_clk);
        q_release[carrier] = 1'b1;
        q_release_length = length;
        @(negedge core_clk);
        q_release[carrier] = 1'b0;
    end
endtask

task take_packet;
    input [2:0]  carrier;
    input [31:0] timestamp;
    input [8:0]  start;
    input [8:0]  length;
    input [7:0]  packet;
    begin
        wait_waiting(carrier, 2'd1, 2000);
        check_head(carrier, timestamp, start, length);
        check_words(carrier, start, length, packet);
        pop(carrier);
        core_cycles(3);
        if (q_waiting[2*carrier +: 2] != 2'd0) fail("waiting after pop");
        release_space(carrier, length);
    end
endtask

task check_counters;
    input [15:0] packets;
    input [15:0] malformed;
    input [15:0] dropped;
    begin
        if (gray_to_binary(packets_gray) != packets) fail("PACKETS count");
        if (gray_to_binary(malformed_gray) != malformed) fail("MALFORMED count");
        if (gray_to_binary(dropped_gray) != dropped) fail("DROPPED count");
    end
endtask

task run_memory_test;
    input                  diagnostic;
    input  [2*N-1:0]       expected_fail;
    integer                cycles;
    begin
        mbist_diagnostic = diagnostic;
        @(negedge core_clk);
        mbist_start = 1'b1;
        core_cycles(2);
        mbist_start = 1'b0;
        cycles = 2;
        test_running = 1'b1;
        while (mbist_busy && (cycles < 30000)) begin
            @(negedge core_clk);
            cycles = cycles + 1;
        end
        test_running = 1'b0;
        $display("memory test (diagnostic %0d): %0d core cycles, fail %b", diagnostic, cycles, mbist_fail);
        if (mbist_busy) fail("memory test did not finish");
        if (!mbist_done) fail("memory test done not set");
        if (mbist_fail !== expected_fail) fail("memory test fail bits");
        if (q_waiting !== {2*N{1'b0}}) fail("slots not empty after memory test");
    end
endtask


// RANDOM TRAFFIC
reg [31:0] expected_timestamp [0:N-1][0:7];
reg [8:0]  expected_length [0:N-1][0:7];
reg [7:0]  expected_packet [0:N-1][0:7];
reg [8:0]  expected_start [0:N-1][0:7];
reg [8:0]  expected_pointer [0:N-1];
reg [2:0]  expected_head [0:N-1];
reg [2:0]  expected_tail [0:N-1];
reg        sending = 1'b0;

task random_traffic;
    input integer packets;
    integer       n;
    integer       c;
    reg   [31:0]  draw;
    reg   [2:0]   carrier;
    reg   [8:0]   count;
    reg   [2:0]   kind;
    begin
        for (c = 0; c < N; c = c + 1) begin
            expected_head[c] = 3'd0;
            expected_tail[c] = 3'd0;
            expected_pointer[c] = write_pointer[9*c +: 9];
        end
        gap_percent = 20;
        sending = 1'b1;
        fork
            begin
                for (n = 0; n < packets; n = n + 1) begin
                    next_random(draw);
                    carrier = draw[18:16] % 3'd6;
                    count = draw[7] ? {1'b0, draw[15:8]} + 9'd1 : {5'd0, draw[11:8]} + 9'd1;
                    kind = (draw[23:20] == 4'd0) ? 3'd1 + (draw[26:24] % 3'd6) : 3'd0;
                    if ((kind == 3'd3) && (count == 9'd1)) begin
                        count = 9'd2;
                    end
                    // A disabled carrier is dropped at its header, before a framing error can show.
                    if ((kind == 3'd1) || (kind == 3'd5) || (kind == 3'd6) || ((kind != 3'd0) && (carrier != 3'd4))) begin
                        malformed_expected = malformed_expected + 1;
                    end else if (carrier == 3'd4) begin
                        dropped_expected = dropped_expected + 1;
                    end else begin
                        packets_expected = packets_expected + 1;
                        expected_timestamp[carrier][expected_tail[carrier]] = draw ^ 32'h5A5A_0000;
                        expected_length[carrier][expected_tail[carrier]] = count;
                        expected_packet[carrier][expected_tail[carrier]] = n[7:0];
                        expected_start[carrier][expected_tail[carrier]] = expected_pointer[carrier];
                        expected_pointer[carrier] = expected_pointer[carrier] + count;
                        expected_tail[carrier] = expected_tail[carrier] + 3'd1;
                    end
                    send_packet(carrier, count, draw ^ 32'h5A5A_0000, n[7:0], kind);
                end
                sending = 1'b0;
            end
            begin : consumer
                reg [2:0] k;
                reg [2:0] h;
                k = 3'd0;
                while (sending || (expected_head[0] != expected_tail[0]) || (expected_head[1] != expected_tail[1])
                       || (expected_head[2] != expected_tail[2]) || (expected_head[3] != expected_tail[3])
                       || (expected_head[5] != expected_tail[5])) begin
                    @(negedge core_clk);
                    if (q_waiting[2*k +: 2] != 2'd0) begin
                        h = expected_head[k];
                        if (h == expected_tail[k]) begin
                            fail("descriptor without a packet");
                        end
                        check_head(k, expected_timestamp[k][h], expected_start[k][h], expected_length[k][h]);
                        check_words(k, expected_start[k][h], expected_length[k][h], expected_packet[k][h]);
                        pop(k);
                        release_space(k, expected_length[k][h]);
                        expected_head[k] = h + 3'd1;
                    end
                    k = (k == 3'd5) ? 3'd0 : k + 3'd1;
                end
            end
        join
        gap_percent = 0;
        core_cycles(20);
        check_counters(packets_expected, malformed_expected, dropped_expected);
    end
endtask

// SEQUENCE
reg [31:0] word;
integer    i;
reg [15:0] packets_expected;
reg [15:0] malformed_expected;
reg [15:0] dropped_expected;
time       stall_start;
integer    beats_before;

initial begin
    #200000000;
    $display("BENCH FAIL watchdog");
    $finish;
end

initial begin
    $timeformat(-9, 1, " ns", 12);
    if ($value$plusargs("seed=%d", random_state)) begin
        $display("seed %0d", random_state);
    end
    packets_expected = 16'd0;
    malformed_expected = 16'd0;
    dropped_expected = 16'd0;

    // Resets at their minimum length
    core_cycles(41);
    core_raw_rst_n = 1'b1;
    pkt_raw_rst_n = 1'b1;
    monitors_on = 1'b1;
    core_cycles(20);
    @(negedge pkt_clk);
    send_beat(32'hDEAD_BEEF, 1'b1);
    cfg_enable = 6'b101111;
    repeat (4) @(negedge pkt_clk);

    // One packet in, read back and released; +corrupt_read sticks one read data bit to show that the check fails
    $display("test: single packet");
    send_packet(3'd0, 9'd16, 32'h0000_1000, 8'd1, 3'd0);
    packets_expected = packets_expected + 1;
    if ($test$plusargs("corrupt_read")) begin
        force g_carrier[0].u_channel.dout0[3] = 1'b1;
    end
    take_packet(3'd0, 32'h0000_1000, 9'd0, 9'd16, 8'd1);
    release g_carrier[0].u_channel.dout0[3];

    // One-sample packet and a packet that crosses into the upper macro
    $display("test: short packet and macro boundary");
    send_packet(3'd2, 9'd1, 32'h0000_2000, 8'd2, 3'd0);
    send_packet(3'd0, 9'd250, 32'h0000_3000, 8'd3, 3'd0);
    packets_expected = packets_expected + 2;
    take_packet(3'd2, 32'h0000_2000, 9'd0, 9'd1, 8'd2);
    take_packet(3'd0, 32'h0000_3000, 9'd16, 9'd250, 8'd3);

    // Malformed packets leave no descriptor and no ring space behind
    $display("test: malformed packets");
    send_packet(3'd3, 9'd8, 32'h0000_4000, 8'd4, 3'd1);
    send_packet(3'd3, 9'd8, 32'h0000_4000, 8'd4, 3'd2);
    send_packet(3'd3, 9'd8, 32'h0000_4000, 8'd4, 3'd3);
    send_packet(3'd3, 9'd8, 32'h0000_4000, 8'd4, 3'd4);
    send_packet(3'd3, 9'd8, 32'h0000_4000, 8'd4, 3'd5);
    send_packet(3'd3, 9'd8, 32'h0000_4000, 8'd4, 3'd6);
    send_packet(3'd3, 9'd1, 32'h0000_4000, 8'd4, 3'd4);
    malformed_expected = malformed_expected + 7;
    core_cycles(20);
    if (q_waiting[7:6] != 2'd0) fail("malformed packet queued");
    send_packet(3'd3, 9'd5, 32'h0000_5000, 8'd5, 3'd0);
    packets_expected = packets_expected + 1;
    take_packet(3'd3, 32'h0000_5000, 9'd0, 9'd5, 8'd5);
    core_cycles(10);
    check_counters(packets_expected, malformed_expected, dropped_expected);

    // Disabled carrier
    $display("test: disabled carrier");
    send_packet(3'd4, 9'd20, 32'h0000_6000, 8'd6, 3'd0);
    dropped_expected = dropped_expected + 1;
    core_cycles(20);
    if (q_waiting[9:8] != 2'd0) fail("disabled carrier queued");
    check_counters(packets_expected, malformed_expected, dropped_expected);

    // A packet that waits for ring space
    $display("test: waiting for space");
    send_packet(3'd1, 9'd256, 32'h0000_7000, 8'd7, 3'd0);
    send_packet(3'd1, 9'd256, 32'h0000_7100, 8'd8, 3'd0);
    wait_waiting(3'd1, 2'd2, 2000);
    beats_before = beats_taken;
    fork
        send_packet(3'd1, 9'd100, 32'h0000_7200, 8'd9, 3'd0);
        begin
            core_cycles(300);
            if (q_waiting[3:2] != 2'd2) fail("packet accepted without room");
            if (tready) fail("tready high while waiting for room");
            if (beats_taken - beats_before != 2) fail("beats other than the header taken while waiting for room");
            check_head(3'd1, 32'h0000_7000, 9'd0, 9'd256);
            check_words(3'd1, 9'd0, 9'd256, 8'd7);
            pop(3'd1);
            core_cycles(200);
            if (q_waiting[3:2] != 2'd1) fail("packet accepted with a descriptor but no room");
            release_space(3'd1, 9'd256);
        end
    join
    packets_expected = packets_expected + 3;
    wait_waiting(3'd1, 2'd2, 2000);
    check_head(3'd1, 32'h0000_7100, 9'd256, 9'd256);
    check_words(3'd1, 9'd256, 9'd256, 8'd8);
    pop(3'd1);
    release_space(3'd1, 9'd256);
    take_packet(3'd1, 32'h0000_7200, 9'd0, 9'd100, 8'd9);

    // A packet that waits for a descriptor
    $display("test: waiting for a descriptor");
    send_packet(3'd5, 9'd10, 32'h0000_8000, 8'd10, 3'd0);
    send_packet(3'd5, 9'd10, 32'h0000_8100, 8'd11, 3'd0);
    beats_before = beats_taken;
    fork
        send_packet(3'd5, 9'd10, 32'h0000_8200, 8'd12, 3'd0);
        begin
            wait_waiting(3'd5, 2'd2, 2000);
            core_cycles(100);
            if (tready) fail("tready high while waiting for a descriptor");
            if (beats_taken - beats_before != 2) fail("beats other than the header taken while waiting for a descriptor");
            check_head(3'd5, 32'h0000_8000, 9'd0, 9'd10);
            check_words(3'd5, 9'd0, 9'd10, 8'd10);
            pop(3'd5);
            core_cycles(3);
            if (q_waiting[11:10] != 2'd1) fail("waiting after pop");
            release_space(3'd5, 9'd10);
        end
    join
    packets_expected = packets_expected + 3;
    wait_waiting(3'd5, 2'd2, 2000);
    check_head(3'd5, 32'h0000_8100, 9'd10, 9'd10);
    pop(3'd5);
    release_space(3'd5, 9'd10);
    take_packet(3'd5, 32'h0000_8200, 9'd20, 9'd10, 8'd12);
    core_cycles(10);
    check_counters(packets_expected, malformed_expected, dropped_expected);

    // Ingress rate over packets of four carriers
    $display("test: ingress rate");
    cfg_enable = 6'b101111;
    stall_start = $time;
    for (i = 0; i < 8; i = i + 1) begin
        send_packet(i[2:0] & 3'd3, 9'd64, 32'h0000_8800 + i, 8'd30 + i[7:0], 3'd0);
    end
    $display("ingress: 528 beats in %0d packet cycles", ($time - stall_start) / 8);
    packets_expected = packets_expected + 8;
    for (i = 0; i < 8; i = i + 1) begin
        wait_waiting(i[2:0] & 3'd3, 2'd2, 2000);
    end
    for (i = 0; i < 4; i = i + 1) begin
        check_words(i[2:0], q_start[9*i +: 9], 9'd64, 8'd30 + i[7:0]);
        pop(i[2:0]);
        release_space(i[2:0], 9'd64);
        wait_waiting(i[2:0], 2'd1, 2000);
        check_words(i[2:0], q_start[9*i +: 9], 9'd64, 8'd34 + i[7:0]);
        pop(i[2:0]);
        release_space(i[2:0], 9'd64);
    end

    // Memory test started in the middle of a packet, with a packet left waiting
    $display("test: memory test");
    send_packet(3'd2, 9'd30, 32'h0000_9000, 8'd13, 3'd0);
    packets_expected = packets_expected + 1;
    wait_waiting(3'd2, 2'd1, 2000);
    cfg_enable = 6'b000000;
    core_cycles(10);
    fork
        send_packet(3'd0, 9'd200, 32'h0000_9100, 8'd14, 3'd0);
        begin
            core_cycles(40);
            run_memory_test(1'b0, {2*N{1'b0}});
        end
    join
    dropped_expected = dropped_expected + 1;
    run_memory_test(1'b1, {2*N{1'b1}});
    read_word(3'd4, 9'd300, word);
    if (word !== 32'hAAAA_AAAA) fail("ring not written by the memory test");

    // A stuck read data bit fails its own macro only
    force g_carrier[3].u_channel.dout1[7] = 1'b1;
    run_memory_test(1'b0, 12'b0000_1000_0000);
    release g_carrier[3].u_channel.dout1[7];
    cfg_enable = 6'b101111;
    core_cycles(10);
    send_packet(3'd2, 9'd12, 32'h0000_9200, 8'd15, 3'd0);
    packets_expected = packets_expected + 1;
    take_packet(3'd2, 32'h0000_9200, 9'd0, 9'd12, 8'd15);
    core_cycles(10);
    check_counters(packets_expected, malformed_expected, dropped_expected);

    // Core reset in the middle of a packet
    $display("test: core reset");
    send_packet(3'd3, 9'd7, 32'h0000_A000, 8'd16, 3'd0);
    packets_expected = packets_expected + 1;
    wait_waiting(3'd3, 2'd1, 2000);
    fork
        send_packet(3'd0, 9'd200, 32'h0000_A100, 8'd17, 3'd0);
        begin
            core_cycles(60);
            core_raw_rst_n = 1'b0;
            core_cycles(40);
            core_raw_rst_n = 1'b1;
        end
    join
    dropped_expected = dropped_expected + 1;
    core_cycles(10);
    if (q_waiting !== {2*N{1'b0}}) fail("slots not empty after core reset");
    send_packet(3'd3, 9'd9, 32'h0000_A200, 8'd18, 3'd0);
    packets_expected = packets_expected + 1;
    take_packet(3'd3, 32'h0000_A200, 9'd0, 9'd9, 8'd18);
    core_cycles(10);
    check_counters(packets_expected, malformed_expected, dropped_expected);

    // Packet reset in the middle of a packet
    $display("test: packet reset");
    send_packet(3'd5, 9'd7, 32'h0000_B000, 8'd19, 3'd0);
    wait_waiting(3'd5, 2'd1, 2000);
    fork
        begin
            @(negedge pkt_clk);
            tdata = {4'hA, 9'd0, 3'd0, 8'd0, 8'd199};
            tlast = 1'b0;
            tvalid = 1'b1;
            repeat (60) @(negedge pkt_clk);
            tvalid = 1'b0;
        end
        begin
            repeat (30) @(negedge pkt_clk);
            pkt_raw_rst_n = 1'b0;
            repeat (40) @(negedge pkt_clk);
            pkt_raw_rst_n = 1'b1;
        end
    join
    core_cycles(10);
    if (q_waiting !== {2*N{1'b0}}) fail("slots not empty after packet reset");
    check_counters(16'd0, 16'd0, 16'd0);
    send_packet(3'd5, 9'd3, 32'h0000_B100, 8'd20, 3'd0);
    core_cycles(100);
    if (q_waiting[11:10] != 2'd0) fail("packet taken before the first tlast after reset");
    send_packet(3'd5, 9'd3, 32'h0000_B200, 8'd21, 3'd0);
    take_packet(3'd5, 32'h0000_B200, 9'd0, 9'd3, 8'd21);
    core_cycles(10);
    check_counters(16'd1, 16'd0, 16'd0);
    packets_expected = 16'd1;
    malformed_expected = 16'd0;
    dropped_expected = 16'd0;

    // Random traffic against an in-order consumer
    $display("test: random traffic");
    random_traffic(160);
    core_cycles(10);

    // Scan shift holds every macro enable low
    $display("test: test mode");
    monitors_on = 1'b0;
    force g_carrier[0].u_channel.write0_q = 1'b1;
    force g_carrier[0].u_channel.write1_q = 1'b1;
    force g_carrier[0].u_channel.read0_q = 1'b1;
    force g_carrier[0].u_channel.read1_q = 1'b1;
    force g_carrier[0].u_channel.enable_q = 1'b1;
    force g_carrier[0].u_channel.test_write_q = 1'b1;
    force g_carrier[0].u_channel.test_read_q = 1'b1;
    core_cycles(1);
    if (pin_enables !== 1'b1) fail("macro enables not driven");
    test_mode = 1'b1;
    core_cycles(1);
    if (pin_enables !== 1'b0) fail("macro enable high in test mode");
    test_mode = 1'b0;
    release g_carrier[0].u_channel.write0_q;
    release g_carrier[0].u_channel.write1_q;
    release g_carrier[0].u_channel.read0_q;
    release g_carrier[0].u_channel.read1_q;
    release g_carrier[0].u_channel.enable_q;
    release g_carrier[0].u_channel.test_write_q;
    release g_carrier[0].u_channel.test_read_q;

    if (errors == 0) begin
        $display("BENCH PASS");
    end else begin
        $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
end

endmodule

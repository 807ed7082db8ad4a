// AXI4-Stream packet ingress that parses, checks and writes packets into the carrier buffers.
module mcc_ingress #(
    parameter N_CARRIERS = 6
) (
    input                       pkt_clk,
    input                       pkt_rst_n,
    input                       pkt_announce_n,
    input                       core_announce_n,
    input  [N_CARRIERS-1:0]     cfg_enable,

    input  [31:0]               s_axis_tdata,
    input                       s_axis_tvalid,
    input                       s_axis_tlast,
    output                      s_axis_tready,

    input                       mbist_request,
    input                       ring_clear,
    output                      mbist_acknowledge,

    input  [N_CARRIERS-1:0]     descriptor_free,
    input  [10*N_CARRIERS-1:0]  space,
    input  [9*N_CARRIERS-1:0]   write_pointer,
    output                      slot_hold,
    output                      slot_clear,
    output [N_CARRIERS-1:0]     commit,
    output [31:0]               commit_timestamp,
    output [8:0]                commit_length,

    output                      wr_valid,
    output [2:0]                wr_carrier,
    output [8:0]                wr_addr,
    output [31:0]               wr_data,

    output [15:0]               packets_gray,
    output [15:0]               malformed_gray,
    output [15:0]               dropped_gray
);

localparam [2:0] STATE_RESYNC    = 3'd0;
localparam [2:0] STATE_HEADER    = 3'd1;
localparam [2:0] STATE_TIMESTAMP = 3'd2;
localparam [2:0] STATE_ADMIT     = 3'd3;
localparam [2:0] STATE_SAMPLES   = 3'd4;
localparam [2:0] STATE_DISCARD   = 3'd5;

localparam [2:0] LAST_CARRIER = N_CARRIERS - 1;

// CROSSINGS IN
wire                  core_announce_sync;
wire                  ring_clear_sync;
wire                  request_sync;
wire [N_CARRIERS-1:0] enable_sync;

mcc_sync u_core_announce_sync (
    .clk   (pkt_clk),
    .rst_n (pkt_rst_n),
    .d     (core_announce_n),
    .q     (core_announce_sync)
);

mcc_sync u_ring_clear_sync (
    .clk   (pkt_clk),
    .rst_n (pkt_rst_n),
    .d     (ring_clear),
    .q     (ring_clear_sync)
);

mcc_sync u_request_sync (
    .clk   (pkt_clk),
    .rst_n (pkt_rst_n),
    .d     (mbist_request),
    .q     (request_sync)
);

mcc_sync #(.WIDTH(N_CARRIERS)) u_enable_sync (
    .clk   (pkt_clk),
    .rst_n (pkt_rst_n),
    .d     (cfg_enable),
    .q     (enable_sync)
);

wire core_ready = core_announce_sync && !ring_clear_sync;
wire stop = !pkt_announce_n || !core_ready;

// INPUT REGISTERS
reg        tready_q;
reg        in_valid_q;
reg [31:0] in_data_q;
reg        in_last_q;
reg        input_in_packet_q;    // the input side has taken part of a packet

always @(posedge pkt_clk or negedge pkt_rst_n) begin
    if (!pkt_rst_n) begin
        in_valid_q <= 1'b0;
    end else begin
        in_valid_q <= s_axis_tvalid && tready_q;
    end
end

always @(posedge pkt_clk) begin
    in_data_q <= s_axis_tdata;
    in_last_q <= s_axis_tlast;
end

// HEADER FIELDS
wire [3:0] header_code = in_data_q[31:28];
wire [2:0] header_carrier = in_data_q[18:16];
wire       header_reserved = (in_data_q[27:19] != 9'd0) || (in_data_q[15:8] != 8'd0);
wire       header_malformed = (header_code != 4'hA) || header_reserved || (header_carrier > LAST_CARRIER) || in_last_q;
reg  [7:0] enable_padded;

always @(*) begin
    enable_padded = 8'd0;
    enable_padded[N_CARRIERS-1:0] = enable_sync;
end

wire       header_enabled = enable_padded[header_carrier];

// ADMISSION
reg [2:0]            state_q;
reg [2:0]            carrier_q;
reg [8:0]            length_q;
reg [31:0]           timestamp_q;
reg [8:0]            address_q;
reg [8:0]            index_q;
reg [N_CARRIERS-1:0] outstanding_q;    // admitted, and not yet shown by the slot queue

wire       selected_free = descriptor_free[carrier_q];
wire [9:0] selected_space = space[carrier_q*10 +: 10];
wire [8:0] selected_pointer = write_pointer[carrier_q*9 +: 9];
wire       selected_outstanding = outstanding_q[carrier_q];
wire       room = core_ready && selected_free && (selected_space >= {1'b0, length_q}) && !selected_outstanding;

// PARSER
// Each beat is parsed straight from the input register and never waits there. A packet without room waits in
// STATE_ADMIT with tready low, before any of its samples is taken. A memory test request drops the packet in flight
// as a reset does, so that no packet is committed once the test has been requested.
reg        write_q;
reg        commit_stage1_q;
reg [2:0]  commit_carrier_q;
reg [31:0] commit_timestamp_q;
reg [8:0]  commit_length_q;
reg        write_beat;
reg        count_packet;
reg        count_malformed;
reg        count_dropped;
reg [2:0]  state_next;
reg        request_seen_q;            // memory test request, seen in this domain

wire       last_sample = (index_q + 1'b1) == length_q;
wire [2:0] state_dropped = (in_valid_q && in_last_q) ? STATE_HEADER : STATE_DISCARD;

always @(*) begin
    write_beat = 1'b0;
    count_packet = 1'b0;
    count_malformed = 1'b0;
    count_dropped = 1'b0;
    state_next = state_q;

    case (state_q)
        STATE_RESYNC: begin
            if (in_valid_q && in_last_q) begin
                state_next = STATE_HEADER;
            end
        end

        STATE_HEADER: begin
            if (in_valid_q) begin
                if (header_malformed) begin
                    count_malformed = 1'b1;
                    state_next = in_last_q ? STATE_HEADER : STATE_DISCARD;
                end else if (!header_enabled || request_seen_q || !core_ready) begin
                    count_dropped = 1'b1;
                    state_next = STATE_DISCARD;
                end else begin
                    state_next = STATE_TIMESTAMP;
                end
            end
        end

        STATE_TIMESTAMP: begin
            if (!core_ready || request_seen_q) begin
                count_dropped = 1'b1;
                state_next = state_dropped;
            end else if (in_valid_q) begin
                if (in_last_q) begin
                    count_malformed = 1'b1;
                    state_next = STATE_HEADER;
                end else begin
                    state_next = room ? STATE_SAMPLES : STATE_ADMIT;
                end
            end
        end

        STATE_ADMIT: begin
            if (!core_ready || request_seen_q) begin
                count_dropped = 1'b1;
                state_next = state_dropped;
            end else if (room) begin
                state_next = STATE_SAMPLES;
            end
        end

        STATE_SAMPLES: begin
            if (!core_ready || request_seen_q) begin
                count_dropped = 1'b1;
                state_next = state_dropped;
            end else if (in_valid_q) begin
                write_beat = 1'b1;
                if (in_last_q && last_sample) begin
                    count_packet = 1'b1;
                    state_next = STATE_HEADER;
                end else if (in_last_q) begin
                    count_malformed = 1'b1;
                    state_next = STATE_HEADER;
                end else if (last_sample) begin
                    count_malformed = 1'b1;
                    state_next = STATE_DISCARD;
                end
            end
        end

        default: begin
            if (in_valid_q && in_last_q) begin
                state_next = STATE_HEADER;
            end
        end
    endcase
end

always @(posedge pkt_clk or negedge pkt_rst_n) begin
    if (!pkt_rst_n) begin
        state_q <= STATE_RESYNC;
        write_q <= 1'b0;
        commit_stage1_q <= 1'b0;
    end else begin
        state_q <= state_next;
        write_q <= write_beat;
        commit_stage1_q <= count_packet;
    end
end

// READY
// tready is a register and cannot see whether the current edge takes a beat. It falls when a header is parsed while
// the timestamp may still arrive, and stays low after the timestamp until the packet is admitted.
// While a memory test waits, tready is raised only after a low cycle, so that no beat of a new packet is taken.
wire input_in_packet_next = in_valid_q ? !in_last_q : input_in_packet_q;
wire finishing = !tready_q && input_in_packet_next;
wire waiting = (state_next == STATE_ADMIT) || ((state_next == STATE_TIMESTAMP) && tready_q);
wire tready_next = !stop && !waiting && (!request_seen_q || finishing);

always @(posedge pkt_clk or negedge pkt_rst_n) begin
    if (!pkt_rst_n) begin
        tready_q <= 1'b0;
        input_in_packet_q <= 1'b0;
        request_seen_q <= 1'b0;
    end else begin
        tready_q <= tready_next;
        input_in_packet_q <= input_in_packet_next;
        request_seen_q <= request_sync;
    end
end

assign s_axis_tready = tready_q;

// Packet fields and write address
reg [2:0]  wr_carrier_q;
reg [8:0]  wr_addr_q;
reg [31:0] wr_data_q;

always @(posedge pkt_clk or negedge pkt_rst_n) begin
    if (!pkt_rst_n) begin
        carrier_q <= 3'd0;
        length_q <= 9'd1;
    end else if ((state_q == STATE_HEADER) && (state_next == STATE_TIMESTAMP)) begin
        carrier_q <= header_carrier;
        length_q <= {1'b0, in_data_q[7:0]} + 1'b1;
    end
end

always @(posedge pkt_clk) begin
    if ((state_q == STATE_TIMESTAMP) && in_valid_q) begin
        timestamp_q <= in_data_q;
    end
    if ((state_q == STATE_TIMESTAMP) || (state_q == STATE_ADMIT)) begin
        address_q <= selected_pointer;
        index_q <= 9'd0;
    end
    if (write_beat) begin
        address_q <= address_q + 1'b1;
        index_q <= index_q + 1'b1;
        wr_carrier_q <= carrier_q;
        wr_addr_q <= address_q;
        wr_data_q <= in_data_q;
    end
    if (count_packet) begin
        commit_carrier_q <= carrier_q;
        commit_timestamp_q <= timestamp_q;
        commit_length_q <= length_q;
    end
end

assign wr_valid = write_q;
assign wr_carrier = wr_carrier_q;
assign wr_addr = wr_addr_q;
assign wr_data = wr_data_q;

// COMMIT
// The descriptor leaves two cycles after the last write, once the channel has written that word into its macro.
reg                  commit_stage2_q;
reg [N_CARRIERS-1:0] commit_q;

integer c;

always @(posedge pkt_clk or negedge pkt_rst_n) begin
    if (!pkt_rst_n) begin
        commit_stage2_q <= 1'b0;
        commit_q <= {N_CARRIERS{1'b0}};
    end else begin
        commit_stage2_q <= commit_stage1_q;
        for (c = 0; c < N_CARRIERS; c = c + 1) begin
            commit_q[c] <= commit_stage2_q && (commit_carrier_q == c[2:0]);
        end
    end
end

assign commit = commit_q;
assign commit_timestamp = commit_timestamp_q;
assign commit_length = commit_length_q;

// OUTSTANDING PACKETS
// The slot queue shows a commit in its flags four cycles after the last sample is parsed, and the carrier admits no
// further packet for five. A packet that ends without a commit frees its carrier at once.
reg [N_CARRIERS-1:0] commit_delay1_q;
reg [N_CARRIERS-1:0] commit_delay2_q;

wire admit = (state_next == STATE_SAMPLES) && (state_q != STATE_SAMPLES);
wire abandon = (state_q == STATE_SAMPLES) && (state_next != STATE_SAMPLES) && !count_packet;

wire [N_CARRIERS-1:0] carrier_select = {{(N_CARRIERS-1){1'b0}}, 1'b1} << carrier_q;
wire [N_CARRIERS-1:0] outstanding_set = admit ? carrier_select : {N_CARRIERS{1'b0}};
wire [N_CARRIERS-1:0] outstanding_clear = commit_delay2_q | (abandon ? carrier_select : {N_CARRIERS{1'b0}});

always @(posedge pkt_clk or negedge pkt_rst_n) begin
    if (!pkt_rst_n) begin
        commit_delay1_q <= {N_CARRIERS{1'b0}};
        commit_delay2_q <= {N_CARRIERS{1'b0}};
        outstanding_q <= {N_CARRIERS{1'b0}};
    end else begin
        commit_delay1_q <= commit_q;
        commit_delay2_q <= commit_delay1_q;
        outstanding_q <= (outstanding_q & ~outstanding_clear) | outstanding_set;
    end
end

// MEMORY TEST HANDSHAKE
reg       acknowledge_q;
reg [1:0] idle_count_q;
reg       slot_hold_q;
reg       slot_clear_q;

wire idle = ((state_q == STATE_HEADER) || (state_q == STATE_RESYNC)) && !in_valid_q && !tready_q
          && !input_in_packet_q && !write_q && !commit_stage1_q && !commit_stage2_q && (commit_q == {N_CARRIERS{1'b0}});

always @(posedge pkt_clk or negedge pkt_rst_n) begin
    if (!pkt_rst_n) begin
        acknowledge_q <= 1'b0;
        idle_count_q <= 2'd0;
        slot_hold_q <= 1'b1;
        slot_clear_q <= 1'b1;
    end else begin
        if (!idle) begin
            idle_count_q <= 2'd0;
        end else if (idle_count_q != 2'd3) begin
            idle_count_q <= idle_count_q + 1'b1;
        end
        if (!request_seen_q) begin
            acknowledge_q <= 1'b0;
        end else if (idle && (idle_count_q >= 2'd2)) begin
            acknowledge_q <= 1'b1;
        end
        slot_hold_q <= !pkt_announce_n || acknowledge_q;
        slot_clear_q <= !core_ready;
    end
end

assign mbist_acknowledge = acknowledge_q;
assign slot_hold = slot_hold_q;
assign slot_clear = slot_clear_q;

// COUNTERS
reg [15:0] packets_q;
reg [15:0] malformed_q;
reg [15:0] dropped_q;
reg [15:0] packets_gray_q;
reg [15:0] malformed_gray_q;
reg [15:0] dropped_gray_q;

wire [15:0] packets_next = packets_q + 1'b1;
wire [15:0] malformed_next = malformed_q + 1'b1;
wire [15:0] dropped_next = dropped_q + 1'b1;

always @(posedge pkt_clk or negedge pkt_rst_n) begin
    if (!pkt_rst_n) begin
        packets_q <= 16'd0;
        malformed_q <= 16'd0;
        dropped_q <= 16'd0;
        packets_gray_q <= 16'd0;
        malformed_gray_q <= 16'd0;
        dropped_gray_q <= 16'd0;
    end else begin
        if (count_packet) begin
            packets_q <= packets_next;
            packets_gray_q <= packets_next ^ (packets_next >> 1);
        end
        if (count_malformed) begin
            malformed_q <= malformed_next;
            malformed_gray_q <= malformed_next ^ (malformed_next >> 1);
        end
        if (count_dropped) begin
            dropped_q <= dropped_next;
            dropped_gray_q <= dropped_next ^ (dropped_next >> 1);
        end
    end
end

assign packets_gray = packets_gray_q;
assign malformed_gray = malformed_gray_q;
assign dropped_gray = dropped_gray_q;

endmodule

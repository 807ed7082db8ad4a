// Rotation, time counter and playout state of every carrier.
module mcc_scheduler #(
    parameter N_CARRIERS = 6
) (
    input                           clk,
    input                           rst_n,
    input                           test_mode,
    input                           pkt_ready,        // packet domain up, synchronized
    input                           ctrl_announce_n,  // control domain announce, axil_clk register
    input                           mbist_busy,       // memory test started and not finished

    // CONFIGURATION
    input      [N_CARRIERS-1:0]     cfg_enable,
    input      [15:0]               cfg_window,
    input                           time_load,
    input      [31:0]               time_load_value,

    // ROTATION
    output reg [((N_CARRIERS > 6) ? N_CARRIERS : 6)-1:0] select_next,  // carrier visited two cycles later
    output reg                      running,

    // PHASE STEP
    input                           advance_keep,
    input                           advance_start,
    output reg                      step_start,
    output reg                      step_take,
    output reg                      step_clear,

    // SLOT QUEUES
    input      [N_CARRIERS*2-1:0]   q_waiting,
    input      [N_CARRIERS*32-1:0]  q_timestamp,
    input      [N_CARRIERS*9-1:0]   q_start,
    input      [N_CARRIERS*9-1:0]   q_length,
    input      [N_CARRIERS*32-1:0]  q_second_timestamp,
    input      [N_CARRIERS*9-1:0]   q_second_start,
    input      [N_CARRIERS*9-1:0]   q_second_length,
    input      [N_CARRIERS-1:0]     q_discard,        // head packet was held at a disabled visit
    output reg [N_CARRIERS-1:0]     q_pop,
    output reg [N_CARRIERS-1:0]     q_flush,
    output reg [N_CARRIERS-1:0]     q_release,
    output reg [8:0]                q_release_length,

    // CHANNEL READ BUS
    output reg                      rd_valid,
    output reg [2:0]                rd_carrier,
    output reg [8:0]                rd_addr,

    // RATE LOOP
    output reg                      loop_follow,
    output reg                      loop_clear,
    output     [31:0]               loop_error,       // one cycle before loop_follow

    // STATUS
    output     [31:0]               time_value,
    output reg                      time_valid,
    output     [N_CARRIERS-1:0]     carrier_playing,
    output     [N_CARRIERS*2-1:0]   carrier_waiting,
    output reg [N_CARRIERS-1:0]     underflow_toggle,
    output reg [N_CARRIERS-1:0]     late_toggle
);

localparam SLOTS = (N_CARRIERS > 6) ? N_CARRIERS : 6;

integer i;
genvar c;

// ============================================================
// ROTATION
// ============================================================

// Stages of a visit in cycle t: select (t-2), head (t-1), visit (t), step (t+1).
reg [SLOTS-1:0] head_select;
reg [SLOTS-1:0] visit_select;
reg [SLOTS-1:0] step_select;
reg [2:0]       select_slot;
reg [2:0]       head_slot;
reg [2:0]       visit_slot;
reg [2:0]       step_slot;

// The time counter moves after the last visit cycle of a rotation, because the timestamps are compared there.
wire rotation_end = visit_select[SLOTS-1];

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        select_next <= {{(SLOTS-1){1'b0}}, 1'b1};
        head_select <= {SLOTS{1'b0}};
        visit_select <= {SLOTS{1'b0}};
        step_select <= {SLOTS{1'b0}};
        select_slot <= 3'd0;
        head_slot <= 3'd0;
        visit_slot <= 3'd0;
        step_slot <= 3'd0;
    end else begin
        select_next <= {select_next[SLOTS-2:0], select_next[SLOTS-1]};
        head_select <= select_next;
        visit_select <= head_select;
        step_select <= visit_select;
        select_slot <= (select_slot == SLOTS - 1) ? 3'd0 : select_slot + 3'd1;
        head_slot <= select_slot;
        visit_slot <= head_slot;
        step_slot <= visit_slot;
    end
end

// ============================================================
// TIME COUNTER
// ============================================================

// time_load lasts two core cycles and is taken on its rising edge.
reg        time_load_q;
reg        load_pending;
reg [15:0] time_low;
reg [15:0] time_high;
reg        low_full;        // time_low is all ones

// The carry between the counter halves is registered, because a 32-bit increment does not fit in one
// cycle and the counter moves only once in six.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        time_load_q <= 1'b0;
        load_pending <= 1'b0;
        time_low <= 16'd0;
        time_high <= 16'd0;
        low_full <= 1'b0;
        time_valid <= 1'b0;
        running <= 1'b0;
    end else begin
        time_load_q <= time_load;
        load_pending <= (time_load && !time_load_q) || (load_pending && !rotation_end);
        low_full <= time_low == 16'hFFFF;

        if (rotation_end) begin
            time_low <= load_pending ? time_load_value[15:0] : time_low + 16'd1;
            time_high <= load_pending ? time_load_value[31:16] : time_high + {15'd0, low_full};
            time_valid <= time_valid || load_pending;
        end

        // The datapath starts with slot 0, once the packet domain is up.
        if (step_select[SLOTS-1]) begin
            running <= running || pkt_ready;
        end
    end
end

// ============================================================
// PARTNER DOMAINS
// ============================================================

reg        ctrl_ready;
reg [15:0] window;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        ctrl_ready <= 1'b0;
        window <= 16'd0;
    end else begin
        ctrl_ready <= ctrl_announce_n;
        window <= cfg_window;
    end
end

// ============================================================
// PER-CARRIER STATE
// ============================================================

reg  [8:0] next_remaining;
reg  [8:0] next_length;
reg  [8:0] next_address;
reg        next_playing;
reg        next_first_fetched;
reg        next_pending;
reg  [8:0] next_pending_length;

wire [N_CARRIERS-1:0]   playing_all;
wire [N_CARRIERS-1:0]   first_fetched_all;
wire [N_CARRIERS-1:0]   pending_all;
wire [N_CARRIERS*9-1:0] remaining_all;
wire [N_CARRIERS*9-1:0] length_all;
wire [N_CARRIERS*9-1:0] address_all;
wire [N_CARRIERS*9-1:0] pending_length_all;

generate
    for (c = 0; c < N_CARRIERS; c = c + 1) begin : g_carrier
        wire       carrier_clk;
        reg        playing;
        reg        first_fetched; // the channel register holds the head packet's first word
        reg        pending;       // a second release waits for the next visit
        reg  [8:0] remaining;     // samples of the playing packet not yet in the history
        reg  [8:0] length;
        reg  [8:0] address;       // next ring address to fetch
        reg  [8:0] pending_length;

        mcc_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (step_select[c]),
            .test_enable (test_mode),
            .gated_clk   (carrier_clk)
        );

        always @(posedge carrier_clk or negedge rst_n) begin
            if (!rst_n) begin
                playing <= 1'b0;
                first_fetched <= 1'b0;
                pending <= 1'b0;
                remaining <= 9'd0;
                length <= 9'd0;
                address <= 9'd0;
                pending_length <= 9'd0;
            end else begin
                playing <= next_playing;
                first_fetched <= next_first_fetched;
                pending <= next_pending;
                remaining <= next_remaining;
                length <= next_length;
                address <= next_address;
                pending_length <= next_pending_length;
            end
        end

        assign playing_all[c] = playing;
        assign first_fetched_all[c] = first_fetched;
        assign pending_all[c] = pending;
        assign remaining_all[c*9 +: 9] = remaining;
        assign length_all[c*9 +: 9] = length;
        assign address_all[c*9 +: 9] = address;
        assign pending_length_all[c*9 +: 9] = pending_length;

        // Status
        // PLAYING and the waiting count are taken together, and never while a pop or flush of the carrier is on
        // its way to the slot queue, so that STATE cannot show the new playout state beside the old queue. Both
        // clear at once while the packet domain is announced, because the queues empty then and the carriers stop
        // only at their next visits.
        reg       status_playing;
        reg [1:0] status_waiting;

        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                status_playing <= 1'b0;
                status_waiting <= 2'd0;
            end else if (!pkt_ready) begin
                status_playing <= 1'b0;
                status_waiting <= 2'd0;
            end else if (!q_pop[c] && !q_flush[c]) begin
                status_playing <= playing;
                status_waiting <= q_waiting[c*2 +: 2];
            end
        end

        assign carrier_playing[c] = status_playing;
        assign carrier_waiting[c*2 +: 2] = status_waiting;
    end
endgenerate

assign time_value = {time_high, time_low};

// ============================================================
// SELECT AND HEAD STAGES
// ============================================================

// Every enable is sampled two cycles ahead, together with the rest of the carrier's configuration. A memory test
// disables every carrier from its start to its end, whatever ENABLE holds.
reg head_enable;
reg visit_enable;
reg step_enable;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        head_enable <= 1'b0;
        visit_enable <= 1'b0;
        step_enable <= 1'b0;
    end else begin
        head_enable <= |(select_next[N_CARRIERS-1:0] & cfg_enable) && !mbist_busy;
        visit_enable <= head_enable;
        step_enable <= visit_enable && (visit_slot < N_CARRIERS);
    end
end

// Only the multiplexer lies before these registers, because the queue heads come from the spine.
// A pop shows at the head within three cycles, before the next head stage of its carrier.
reg [1:0]  head_waiting;
reg [31:0] head_timestamp;
reg [8:0]  head_first;
reg [8:0]  head_length;
reg [31:0] head_second_timestamp;
reg [8:0]  head_second_first;
reg [8:0]  head_second_length;
reg        head_discard;
reg        head_playing;
reg        head_first_fetched;
reg        head_pending;
reg [8:0]  head_remaining;
reg [8:0]  head_packet_length;
reg [8:0]  head_address;
reg [8:0]  head_pending_length;

always @(*) begin
    head_waiting = 2'd0;
    head_timestamp = 32'd0;
    head_first = 9'd0;
    head_length = 9'd0;
    head_second_timestamp = 32'd0;
    head_second_first = 9'd0;
    head_second_length = 9'd0;
    head_discard = 1'b0;
    head_playing = 1'b0;
    head_first_fetched = 1'b0;
    head_pending = 1'b0;
    head_remaining = 9'd0;
    head_packet_length = 9'd0;
    head_address = 9'd0;
    head_pending_length = 9'd0;
    for (i = 0; i < N_CARRIERS; i = i + 1) begin
        head_waiting = head_waiting | ({2{head_select[i]}} & q_waiting[i*2 +: 2]);
        head_timestamp = head_timestamp | ({32{head_select[i]}} & q_timestamp[i*32 +: 32]);
        head_first = head_first | ({9{head_select[i]}} & q_start[i*9 +: 9]);
        head_length = head_length | ({9{head_select[i]}} & q_length[i*9 +: 9]);
        head_second_timestamp = head_second_timestamp | ({32{head_select[i]}} & q_second_timestamp[i*32 +: 32]);
        head_second_first = head_second_first | ({9{head_select[i]}} & q_second_start[i*9 +: 9]);
        head_second_length = head_second_length | ({9{head_select[i]}} & q_second_length[i*9 +: 9]);
        head_discard = head_discard | (head_select[i] & q_discard[i]);
        head_playing = head_playing | (head_select[i] & playing_all[i]);
        head_first_fetched = head_first_fetched | (head_select[i] & first_fetched_all[i]);
        head_pending = head_pending | (head_select[i] & pending_all[i]);
        head_remaining = head_remaining | ({9{head_select[i]}} & remaining_all[i*9 +: 9]);
        head_packet_length = head_packet_length | ({9{head_select[i]}} & length_all[i*9 +: 9]);
        head_address = head_address | ({9{head_select[i]}} & address_all[i*9 +: 9]);
        head_pending_length = head_pending_length | ({9{head_select[i]}} & pending_length_all[i*9 +: 9]);
    end
end

// A playing carrier follows with its head packet, and an idle one only with its second packet, behind a one-sample
// packet that it starts. The pick is made here, one gate behind the multiplexer, to keep it out of the visit compare.
wire [31:0] head_follow_timestamp = head_playing ? head_timestamp : head_second_timestamp;

reg [1:0]  visit_waiting;
reg [31:0] visit_timestamp;
reg [8:0]  visit_first;
reg [8:0]  visit_head_length;
reg [31:0] visit_follow_timestamp;
reg [8:0]  visit_second_first;
reg [8:0]  visit_second_length;
reg        visit_discard;
reg        visit_playing;
reg        visit_first_fetched;
reg        visit_pending;
reg [8:0]  visit_remaining;
reg [8:0]  visit_length;
reg [8:0]  visit_address;
reg [8:0]  visit_pending_length;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        visit_waiting <= 2'd0;
        visit_timestamp <= 32'd0;
        visit_first <= 9'd0;
        visit_head_length <= 9'd0;
        visit_follow_timestamp <= 32'd0;
        visit_second_first <= 9'd0;
        visit_second_length <= 9'd0;
        visit_discard <= 1'b0;
        visit_playing <= 1'b0;
        visit_first_fetched <= 1'b0;
        visit_pending <= 1'b0;
        visit_remaining <= 9'd0;
        visit_length <= 9'd0;
        visit_address <= 9'd0;
        visit_pending_length <= 9'd0;
    end else begin
        visit_waiting <= head_waiting;
        visit_timestamp <= head_timestamp;
        visit_first <= head_first;
        visit_head_length <= head_length;
        visit_follow_timestamp <= head_follow_timestamp;
        visit_second_first <= head_second_first;
        visit_second_length <= head_second_length;
        visit_discard <= head_discard;
        visit_playing <= head_playing;
        visit_first_fetched <= head_first_fetched;
        visit_pending <= head_pending;
        visit_remaining <= head_remaining;
        visit_length <= head_packet_length;
        visit_address <= head_address;
        visit_pending_length <= head_pending_length;
    end
end

// ============================================================
// VISIT STAGE
// ============================================================

// Timestamp against the time counter
// A 32-bit subtraction and its compares do not fit in one cycle. Each difference is formed as a low half
// and both possible high halves, and the low borrow picks one. The pick is made with gates, not a multiplexer,
// because synthesis shares one adder between the inputs of a multiplexer and so puts the borrow back at the start
// of a 32-bit carry chain.
wire [16:0] behind_low = {1'b0, time_value[15:0]} - {1'b0, visit_timestamp[15:0]};
wire [15:0] behind_high = time_value[31:16] - visit_timestamp[31:16];
wire [15:0] behind_high_less = time_value[31:16] + ~visit_timestamp[31:16];
wire [16:0] ahead_low = {1'b0, visit_timestamp[15:0]} - {1'b0, time_value[15:0]};
wire [15:0] ahead_high = visit_timestamp[31:16] - time_value[31:16];
wire [15:0] ahead_high_less = visit_timestamp[31:16] + ~time_value[31:16];

wire [15:0] behind_upper = ({16{behind_low[16]}} & behind_high_less) | ({16{!behind_low[16]}} & behind_high);
wire [15:0] ahead_upper = ({16{ahead_low[16]}} & ahead_high_less) | ({16{!ahead_low[16]}} & ahead_high);
wire [31:0] behind = {behind_upper, behind_low[15:0]};
wire [31:0] ahead = {ahead_upper, ahead_low[15:0]};
wire        due = !behind[31];
wire        late = due && ((behind[30:16] != 15'd0) || (behind[15:0] > window));
wire        early = !ahead[31] && ((ahead[30:16] != 15'd0) || (ahead[15:0] > window));

// Following packet against the time counter
// A one-sample packet that starts at a step of 1.0 ends in the same visit, so the second waiting packet is judged
// there too. Its early test reads tau - T, which then lies from 2^31 + 1 to 2^32 - WINDOW - 1, to save a second set
// of subtractors.
wire [16:0] follow_behind_low = {1'b0, time_value[15:0]} - {1'b0, visit_follow_timestamp[15:0]};
wire [15:0] follow_behind_high = time_value[31:16] - visit_follow_timestamp[31:16];
wire [15:0] follow_behind_high_less = time_value[31:16] + ~visit_follow_timestamp[31:16];

wire [15:0] follow_behind_upper = ({16{follow_behind_low[16]}} & follow_behind_high_less)
                                | ({16{!follow_behind_low[16]}} & follow_behind_high);
wire [31:0] follow_behind = {follow_behind_upper, follow_behind_low[15:0]};
wire        follow_ahead = follow_behind[31] && (follow_behind[30:0] != 31'd0);
wire        follow_beyond_window = (follow_behind[30:16] != 15'h7FFF) || (follow_behind[15:0] <= ~window);
wire        follow_late = !follow_behind[31] && ((follow_behind[30:16] != 15'd0) || (follow_behind[15:0] > window));
wire        follow_early = follow_ahead && follow_beyond_window;

reg        step_has_head;
reg        step_due;
reg        step_early;
reg        step_refuse;
reg [31:0] step_behind;
reg        step_last;
reg        step_single;
reg [8:0]  step_first;
reg [8:0]  step_first_plus_one;
reg [8:0]  step_first_plus_two;
reg [8:0]  step_head_length;
reg [8:0]  step_head_length_less_one;
reg        step_has_second;
reg        step_second_early;
reg        step_second_refuse;
reg [8:0]  step_second_first;
reg [8:0]  step_second_first_plus_one;
reg [8:0]  step_second_length;
reg        step_discard;
reg        step_playing;
reg        step_first_fetched;
reg        step_pending;
reg [8:0]  step_remaining;
reg [8:0]  step_remaining_less_one;
reg [8:0]  step_length;
reg [8:0]  step_address;
reg [8:0]  step_address_plus_one;
reg [8:0]  step_pending_length;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        step_has_head <= 1'b0;
        step_due <= 1'b0;
        step_early <= 1'b0;
        step_refuse <= 1'b0;
        step_behind <= 32'd0;
        step_last <= 1'b0;
        step_single <= 1'b0;
        step_first <= 9'd0;
        step_first_plus_one <= 9'd0;
        step_first_plus_two <= 9'd0;
        step_head_length <= 9'd0;
        step_head_length_less_one <= 9'd0;
        step_has_second <= 1'b0;
        step_second_early <= 1'b0;
        step_second_refuse <= 1'b0;
        step_second_first <= 9'd0;
        step_second_first_plus_one <= 9'd0;
        step_second_length <= 9'd0;
        step_discard <= 1'b0;
        step_playing <= 1'b0;
        step_first_fetched <= 1'b0;
        step_pending <= 1'b0;
        step_remaining <= 9'd0;
        step_remaining_less_one <= 9'd0;
        step_length <= 9'd0;
        step_address <= 9'd0;
        step_address_plus_one <= 9'd0;
        step_pending_length <= 9'd0;
    end else begin
        step_has_head <= (visit_waiting != 2'd0) && !visit_discard;
        step_due <= due;
        step_early <= early;
        step_refuse <= late || !time_valid;
        step_behind <= follow_behind;
        step_last <= visit_remaining == 9'd1;
        step_single <= visit_head_length == 9'd1;
        step_first <= visit_first;
        step_first_plus_one <= visit_first + 9'd1;
        step_first_plus_two <= visit_first + 9'd2;
        step_head_length <= visit_head_length;
        step_head_length_less_one <= visit_head_length - 9'd1;
        step_has_second <= visit_waiting == 2'd2;
        step_second_early <= follow_early;
        step_second_refuse <= follow_late || !time_valid;
        step_second_first <= visit_second_first;
        step_second_first_plus_one <= visit_second_first + 9'd1;
        step_second_length <= visit_second_length;
        step_discard <= visit_discard;
        step_playing <= visit_playing;
        step_first_fetched <= visit_first_fetched;
        step_pending <= visit_pending;
        step_remaining <= visit_remaining;
        step_remaining_less_one <= visit_remaining - 9'd1;
        step_length <= visit_length;
        step_address <= visit_address;
        step_address_plus_one <= visit_address + 9'd1;
        step_pending_length <= visit_pending_length;
    end
end

// ============================================================
// STEP STAGE
// ============================================================

wire enabled = step_enable && ctrl_ready;

reg        fetch;
reg [8:0]  fetch_address;
reg        pop;
reg        pop_second;
reg        flush;
reg        release_first;
reg [8:0]  release_first_length;
reg        release_second;
reg [8:0]  release_second_length;
reg        follow;
reg        underflow;
reg        discard_late;

// Decision
always @(*) begin
    next_playing = step_playing;
    next_first_fetched = step_first_fetched;
    next_remaining = step_remaining;
    next_length = step_length;
    next_address = step_address;
    fetch = 1'b0;
    fetch_address = step_address;
    pop = 1'b0;
    pop_second = 1'b0;
    flush = 1'b0;
    release_first = 1'b0;
    release_first_length = step_length;
    release_second = 1'b0;
    release_second_length = step_head_length;
    follow = 1'b0;
    underflow = 1'b0;
    discard_late = 1'b0;
    step_start = 1'b0;
    step_take = 1'b0;
    step_clear = !enabled;

    if (!pkt_ready) begin
        // Nothing is popped or released, because the slot queue empties itself.
        next_playing = 1'b0;
        next_first_fetched = 1'b0;
    end else if (!enabled) begin
        // A disabled visit flushes the queue, which marks every packet that it holds. Marked packets are never shown
        // as a head packet, and are discarded one a visit from then on, also at visits that find the carrier enabled.
        next_playing = 1'b0;
        next_first_fetched = 1'b0;
        flush = 1'b1;
        if (step_playing) begin
            release_first = 1'b1;
        end else if (step_has_head || step_discard) begin
            pop = 1'b1;
            release_first = 1'b1;
            release_first_length = step_head_length;
        end
    end else if (!step_playing) begin
        if (!step_has_head) begin
            next_first_fetched = 1'b0;
            if (step_discard) begin
                // Packet held at a disabled visit
                pop = 1'b1;
                release_first = 1'b1;
                release_first_length = step_head_length;
            end
        end else if (step_due && step_refuse) begin
            pop = 1'b1;
            release_first = 1'b1;
            release_first_length = step_head_length;
            discard_late = 1'b1;
            next_first_fetched = 1'b0;
        end else if (step_due && (step_first_fetched || !advance_start)) begin
            // Start from idle
            step_start = 1'b1;
            step_take = 1'b1;
            pop = 1'b1;
            next_playing = 1'b1;
            next_first_fetched = 1'b0;
            next_length = step_head_length;
            next_remaining = step_head_length;
            next_address = step_first_plus_one;
            if (!step_first_fetched) begin
                fetch = 1'b1;
                fetch_address = step_first;
            end else if (advance_start) begin
                // The first sample enters the history at once
                next_remaining = step_head_length_less_one;
                if (!step_single) begin
                    fetch = 1'b1;
                    fetch_address = step_first_plus_one;
                    next_address = step_first_plus_two;
                end else begin
                    // Boundary of a one-sample packet
                    release_first = 1'b1;
                    release_first_length = step_head_length;
                    if (!step_has_second) begin
                        next_playing = 1'b0;
                        underflow = 1'b1;
                    end else if (step_second_early) begin
                        next_playing = 1'b0;
                        fetch = 1'b1;
                        fetch_address = step_second_first;
                        next_first_fetched = 1'b1;
                    end else if (step_second_refuse) begin
                        next_playing = 1'b0;
                        pop_second = 1'b1;
                        release_second = 1'b1;
                        release_second_length = step_second_length;
                        discard_late = 1'b1;
                    end else begin
                        follow = 1'b1;
                        pop_second = 1'b1;
                        fetch = 1'b1;
                        fetch_address = step_second_first;
                        next_length = step_second_length;
                        next_remaining = step_second_length;
                        next_address = step_second_first_plus_one;
                    end
                end
            end
        end else if (!step_first_fetched) begin
            // Prefetch of a new head packet
            fetch = 1'b1;
            fetch_address = step_first;
            next_first_fetched = 1'b1;
        end
    end else begin
        step_take = 1'b1;
        if (advance_keep && !step_last) begin
            fetch = 1'b1;
            next_address = step_address_plus_one;
            next_remaining = step_remaining_less_one;
        end else if (advance_keep) begin
            // Packet boundary
            release_first = 1'b1;
            next_remaining = 9'd0;
            if (!step_has_head) begin
                next_playing = 1'b0;
                underflow = 1'b1;
            end else if (step_early) begin
                next_playing = 1'b0;
                fetch = 1'b1;
                fetch_address = step_first;
                next_first_fetched = 1'b1;
            end else if (step_refuse) begin
                next_playing = 1'b0;
                pop = 1'b1;
                release_second = 1'b1;
                discard_late = 1'b1;
            end else begin
                follow = 1'b1;
                pop = 1'b1;
                fetch = 1'b1;
                fetch_address = step_first;
                next_length = step_head_length;
                next_remaining = step_head_length;
                next_address = step_first_plus_one;
            end
        end
    end
end

// Release order
// A visit releases at most one packet. A second release, from a late packet discarded at a boundary,
// waits in the carrier's state for its next visit, which is always an idle one.
wire       release_now = pkt_ready && (step_pending || release_first);
wire [8:0] release_length = step_pending ? step_pending_length : release_first_length;

always @(*) begin
    next_pending = pkt_ready && (release_second || (step_pending && release_first));
    next_pending_length = release_second ? release_second_length : release_first_length;
end

assign loop_error = step_behind;

// ============================================================
// OUTPUT REGISTERS
// ============================================================

// The queue shows its second packet at the head one edge after a pop, so the second pop of a visit follows a cycle
// later.
reg [N_CARRIERS-1:0] pop_again;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        q_pop <= {N_CARRIERS{1'b0}};
        pop_again <= {N_CARRIERS{1'b0}};
        q_flush <= {N_CARRIERS{1'b0}};
        q_release <= {N_CARRIERS{1'b0}};
        q_release_length <= 9'd0;
        rd_valid <= 1'b0;
        rd_carrier <= 3'd0;
        rd_addr <= 9'd0;
        loop_follow <= 1'b0;
        loop_clear <= 1'b0;
        underflow_toggle <= {N_CARRIERS{1'b0}};
        late_toggle <= {N_CARRIERS{1'b0}};
    end else begin
        q_pop <= (step_select[N_CARRIERS-1:0] & {N_CARRIERS{pop}}) | pop_again;
        pop_again <= step_select[N_CARRIERS-1:0] & {N_CARRIERS{pop_second}};
        q_flush <= step_select[N_CARRIERS-1:0] & {N_CARRIERS{flush}};
        q_release <= step_select[N_CARRIERS-1:0] & {N_CARRIERS{release_now}};
        q_release_length <= release_length;
        rd_valid <= fetch;
        rd_carrier <= step_slot;
        rd_addr <= fetch_address;
        loop_follow <= follow;
        loop_clear <= step_clear || discard_late;
        underflow_toggle <= underflow_toggle ^ (step_select[N_CARRIERS-1:0] & {N_CARRIERS{underflow}});
        late_toggle <= late_toggle ^ (step_select[N_CARRIERS-1:0] & {N_CARRIERS{discard_late}});
    end
end

endmodule

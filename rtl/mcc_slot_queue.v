// Packet descriptors of one carrier and its ring space, handed between the packet and core clocks.
module mcc_slot_queue (
    input         test_mode,

    input         pkt_clk,
    input         pkt_rst_n,
    input         pkt_hold,
    input         pkt_clear,
    input         commit,
    input  [31:0] commit_timestamp,
    input  [8:0]  commit_length,
    output        descriptor_free,
    output [9:0]  space,
    output [8:0]  write_pointer,

    input         core_clk,
    input         core_rst_n,
    input         core_announce_n,
    input         pkt_ready,
    input         ring_clear,
    output [1:0]  q_waiting,
    output [31:0] q_timestamp,
    output [8:0]  q_start,
    output [8:0]  q_length,
    output [31:0] q_second_timestamp,
    output [8:0]  q_second_start,
    output [8:0]  q_second_length,
    output        q_discard,
    input         q_pop,
    input         q_flush,
    input         q_release,
    input  [8:0]  q_release_length
);

// PACKET SIDE

reg [1:0]  full_toggle_q;
reg        write_index_q;
reg [9:0]  write_pointer_q;
reg [9:0]  release_copy_q;
reg        release_ack_q;
reg [9:0]  space_q;
reg        descriptor_free_q;

wire [1:0] free_toggle_sync;
wire       release_req_sync;

reg  [1:0] free_toggle_q;
reg        release_req_q;
reg  [9:0] release_send_q;

mcc_sync #(.WIDTH(2)) u_free_sync (
    .clk   (pkt_clk),
    .rst_n (pkt_rst_n),
    .d     (free_toggle_q),
    .q     (free_toggle_sync)
);

mcc_sync u_release_req_sync (
    .clk   (pkt_clk),
    .rst_n (pkt_rst_n),
    .d     (release_req_q),
    .q     (release_req_sync)
);

wire [1:0] slot_free = ~(full_toggle_q ^ free_toggle_sync);
wire       accept_commit = commit && !pkt_clear && !pkt_hold;
wire       release_arrived = release_req_sync != release_ack_q;

// Descriptor slots
wire       slot0_clk;
wire       slot1_clk;
reg [31:0] slot0_timestamp_q;
reg [8:0]  slot0_start_q;
reg [8:0]  slot0_length_q;
reg [31:0] slot1_timestamp_q;
reg [8:0]  slot1_start_q;
reg [8:0]  slot1_length_q;

mcc_clock_gate u_slot0_clock_gate (
    .clk         (pkt_clk),
    .enable      (accept_commit && !write_index_q),
    .test_enable (test_mode),
    .gated_clk   (slot0_clk)
);

mcc_clock_gate u_slot1_clock_gate (
    .clk         (pkt_clk),
    .enable      (accept_commit && write_index_q),
    .test_enable (test_mode),
    .gated_clk   (slot1_clk)
);

always @(posedge slot0_clk) begin
    slot0_timestamp_q <= commit_timestamp;
    slot0_start_q <= write_pointer_q[8:0];
    slot0_length_q <= commit_length;
end

always @(posedge slot1_clk) begin
    slot1_timestamp_q <= commit_timestamp;
    slot1_start_q <= write_pointer_q[8:0];
    slot1_length_q <= commit_length;
end

// Commit and release
// Each side zeroes its toggles and pointers only while the other side ignores them, at its own reset (which follows
// its announce by several cycles) or while the other side is not ready. Otherwise the other side could see a full or
// free slot that does not exist.
always @(posedge pkt_clk or negedge pkt_rst_n) begin
    if (!pkt_rst_n) begin
        full_toggle_q <= 2'b00;
        write_index_q <= 1'b0;
        write_pointer_q <= 10'd0;
        release_copy_q <= 10'd0;
        release_ack_q <= 1'b0;
    end else if (pkt_clear) begin
        full_toggle_q <= 2'b00;
        write_index_q <= 1'b0;
        write_pointer_q <= 10'd0;
        release_copy_q <= 10'd0;
        release_ack_q <= 1'b0;
    end else begin
        if (accept_commit) begin
            full_toggle_q[write_index_q] <= ~full_toggle_q[write_index_q];
            write_index_q <= ~write_index_q;
            write_pointer_q <= write_pointer_q + {1'b0, commit_length};
        end
        if (release_arrived) begin
            release_copy_q <= release_send_q;
            release_ack_q <= ~release_ack_q;
        end
    end
end

// Room for the ingress
always @(posedge pkt_clk or negedge pkt_rst_n) begin
    if (!pkt_rst_n) begin
        space_q <= 10'd0;
        descriptor_free_q <= 1'b0;
    end else begin
        space_q <= 10'd512 - (write_pointer_q - release_copy_q);
        descriptor_free_q <= !pkt_clear && !pkt_hold && slot_free[write_index_q];
    end
end

assign descriptor_free = descriptor_free_q;
assign space = space_q;
assign write_pointer = write_pointer_q[8:0];

// CORE SIDE

reg        core_clear_q;
reg        read_index_q;
reg        head_valid_q;
reg [1:0]  discard_q;        // slot held at a flush, discarded when popped
reg [9:0]  release_pointer_q;

wire [1:0] full_toggle_sync;
wire       release_ack_sync;

mcc_sync #(.WIDTH(2)) u_full_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (full_toggle_q),
    .q     (full_toggle_sync)
);

mcc_sync u_release_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (release_ack_q),
    .q     (release_ack_sync)
);

wire [1:0] slot_full = full_toggle_sync ^ free_toggle_q;
wire       pop = q_pop && head_valid_q && core_announce_n;
wire [1:0] popped = {pop && read_index_q, pop && !read_index_q};
wire       next_index = read_index_q ^ pop;
wire       next_full = slot_full[next_index];
wire       head_load = !core_clear_q && core_announce_n && (pop || !head_valid_q) && next_full;

// Head copy
// The slot fields are held by the packet side while the slot is full, and the copy is enabled only by the synchronized full flag.
wire       head_clk;
reg [31:0] head_timestamp_q;
reg [8:0]  head_start_q;
reg [8:0]  head_length_q;

mcc_clock_gate u_head_clock_gate (
    .clk         (core_clk),
    .enable      (head_load),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
);

always @(posedge head_clk) begin
    head_timestamp_q <= next_index ? slot1_timestamp_q : slot0_timestamp_q;
    head_start_q <= next_index ? slot1_start_q : slot0_start_q;
    head_length_q <= next_index ? slot1_length_q : slot0_length_q;
end

// Pop, flush and release
always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
        core_clear_q <= 1'b1;
        free_toggle_q <= 2'b00;
        read_index_q <= 1'b0;
        head_valid_q <= 1'b0;
        discard_q <= 2'b00;
        release_pointer_q <= 10'd0;
        release_send_q <= 10'd0;
        release_req_q <= 1'b0;
    end else begin
        core_clear_q <= !pkt_ready || ring_clear;
        if (core_clear_q) begin
            free_toggle_q <= 2'b00;
            read_index_q <= 1'b0;
            head_valid_q <= 1'b0;
            discard_q <= 2'b00;
            release_pointer_q <= 10'd0;
            release_send_q <= 10'd0;
            release_req_q <= 1'b0;
        end else if (!core_announce_n) begin
            head_valid_q <= 1'b0;
        end else begin
            if (pop) begin
                free_toggle_q[read_index_q] <= ~free_toggle_q[read_index_q];
                read_index_q <= ~read_index_q;
            end
            if (pop || !head_valid_q) begin
                head_valid_q <= next_full;
            end
            // A flush marks every slot whose full flag has arrived, except the one popped at the same edge.
            discard_q <= (discard_q | ({2{q_flush}} & slot_full)) & ~popped;
            if (q_release) begin
                release_pointer_q <= release_pointer_q + {1'b0, q_release_length};
            end
            if (release_ack_sync == release_req_q && release_send_q != release_pointer_q) begin
                release_send_q <= release_pointer_q;
                release_req_q <= ~release_req_q;
            end
        end
    end
end

// Waiting packets
// Marked slots always lie ahead of unmarked ones, so only the head can be marked with the other slot unmarked.
// The count leaves marked slots out.
wire other_full = slot_full[~read_index_q];
wire second_shown = head_valid_q && other_full;
wire head_marked = discard_q[read_index_q];
wire other_waiting = other_full && !discard_q[~read_index_q];

assign q_waiting = {second_shown && !head_marked, head_valid_q && (head_marked ? other_waiting : !other_full)};
assign q_discard = head_valid_q && head_marked;
assign q_timestamp = head_timestamp_q;
assign q_start = head_start_q;
assign q_length = head_length_q;

// Second waiting descriptor
// The other slot is shown straight from the packet side's registers, without a core copy. Its fields are forced to
// zero until the synchronized full flag shows that they are held, so a slot being written never reaches the core.
assign q_second_timestamp = {32{second_shown}} & (read_index_q ? slot0_timestamp_q : slot1_timestamp_q);
assign q_second_start = {9{second_shown}} & (read_index_q ? slot0_start_q : slot1_start_q);
assign q_second_length = {9{second_shown}} & (read_index_q ? slot0_length_q : slot1_length_q);

endmodule

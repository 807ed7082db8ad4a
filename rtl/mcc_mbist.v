// March C- memory test of all buffer macros through their test pins.
module mcc_mbist #(
    parameter N_CARRIERS = 6
) (
    input                     core_clk,
    input                     core_rst_n,
    input                     core_announce_n,
    input                     test_mode,

    input                     mbist_start,
    input                     mbist_diagnostic,
    output                    mbist_busy,
    output                    mbist_done,
    output [2*N_CARRIERS-1:0] mbist_fail,

    output                    mbist_request,
    input                     mbist_acknowledge,
    output                    ring_clear,

    output                    bist_hold,
    output                    bist_clock_enable,
    output                    bist_enable,
    output                    bist_write,
    output                    bist_read,
    output [7:0]              bist_address,
    output                    bist_data,
    output                    bist_invert,
    input  [2*N_CARRIERS-1:0] bist_fail
);

localparam [3:0] STATE_IDLE      = 4'd0;
localparam [3:0] STATE_REQUEST   = 4'd1;
localparam [3:0] STATE_CLOCK_ON  = 4'd2;
localparam [3:0] STATE_ENTER     = 4'd3;
localparam [3:0] STATE_RUN       = 4'd4;
localparam [3:0] STATE_DRAIN     = 4'd5;
localparam [3:0] STATE_LEAVE     = 4'd6;
localparam [3:0] STATE_CLOCK_OFF = 4'd7;
localparam [3:0] STATE_RELEASE   = 4'd8;
localparam [3:0] STATE_FINISH    = 4'd9;

// START AND STATUS
reg                    start_previous_q;
reg                    active_q;
reg                    done_q;
reg [2*N_CARRIERS-1:0] fail_q;
reg [3:0]              state_q;

wire start = mbist_start && !start_previous_q && !active_q && core_announce_n;

always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
        start_previous_q <= 1'b0;
        active_q <= 1'b0;
        done_q <= 1'b0;
        fail_q <= {2*N_CARRIERS{1'b0}};
    end else begin
        start_previous_q <= mbist_start;
        if (start) begin
            active_q <= 1'b1;
            done_q <= 1'b0;
            fail_q <= {2*N_CARRIERS{1'b0}};
        end else if (state_q == STATE_FINISH) begin
            active_q <= 1'b0;
            done_q <= 1'b1;
            fail_q <= bist_fail;
        end
    end
end

assign mbist_busy = active_q;
assign mbist_done = done_q;
assign mbist_fail = fail_q;

wire acknowledge_sync;

mcc_sync u_acknowledge_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (mbist_acknowledge),
    .q     (acknowledge_sync)
);

wire test_clk;

mcc_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (active_q),
    .test_enable (test_mode),
    .gated_clk   (test_clk)
);

// MARCH ELEMENTS
// Elements 0 to 5 are w0, r0w1 up, r1w0 up, r0w1 down, r1w0 down and r0.
reg [2:0] element_q;
reg       operation_q;
reg [7:0] address_q;
reg [2:0] timer_q;

wire single_operation = (element_q == 3'd0) || (element_q == 3'd5);
wire descending = (element_q == 3'd3) || (element_q == 3'd4);
wire is_read = (element_q != 3'd0) && !operation_q;
wire read_value = (element_q == 3'd2) || (element_q == 3'd4);
wire write_value = (element_q == 3'd1) || (element_q == 3'd3);
wire access_value = is_read ? read_value : write_value;
wire last_operation = single_operation || operation_q;
wire last_address = descending ? (address_q == 8'd0) : (address_q == 8'd255);
wire last_element = element_q == 3'd5;
wire next_descending = (element_q == 3'd2) || (element_q == 3'd3);

// SEQUENCE
reg       request_q;
reg       ring_clear_q;
reg       hold_q;
reg       clock_enable_q;
reg       enable_q;
reg       write_q;
reg       read_q;
reg [7:0] bist_address_q;
reg       data_q;
reg       invert_q;

wire abort = !core_announce_n;

always @(posedge test_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
        state_q <= STATE_IDLE;
        element_q <= 3'd0;
        operation_q <= 1'b0;
        address_q <= 8'd0;
        timer_q <= 3'd0;
        request_q <= 1'b0;
        ring_clear_q <= 1'b0;
        hold_q <= 1'b0;
        clock_enable_q <= 1'b0;
        enable_q <= 1'b0;
        write_q <= 1'b0;
        read_q <= 1'b0;
        bist_address_q <= 8'd0;
        data_q <= 1'b0;
        invert_q <= 1'b0;
    end else begin
        write_q <= 1'b0;
        read_q <= 1'b0;
        timer_q <= timer_q + 1'b1;

        case (state_q)
            STATE_IDLE: begin
                invert_q <= mbist_diagnostic;
                request_q <= 1'b1;
                hold_q <= 1'b1;
                state_q <= STATE_REQUEST;
            end

            STATE_REQUEST: begin
                if (abort) begin
                    timer_q <= 3'd0;
                    state_q <= STATE_LEAVE;
                end else if (acknowledge_sync) begin
                    ring_clear_q <= 1'b1;
                    clock_enable_q <= 1'b1;
                    timer_q <= 3'd0;
                    state_q <= STATE_CLOCK_ON;
                end
            end

            STATE_CLOCK_ON: begin
                if (abort) begin
                    timer_q <= 3'd0;
                    state_q <= STATE_LEAVE;
                end else if (timer_q == 3'd2) begin
                    enable_q <= 1'b1;
                    timer_q <= 3'd0;
                    state_q <= STATE_ENTER;
                end
            end

            STATE_ENTER: begin
                if (abort) begin
                    timer_q <= 3'd0;
                    state_q <= STATE_LEAVE;
                end else if (timer_q == 3'd2) begin
                    element_q <= 3'd0;
                    operation_q <= 1'b0;
                    address_q <= 8'd0;
                    timer_q <= 3'd0;
                    state_q <= STATE_RUN;
                end
            end

            STATE_RUN: begin
                if (abort) begin
                    timer_q <= 3'd0;
                    state_q <= STATE_LEAVE;
                end else if (timer_q == 3'd0) begin
                    write_q <= !is_read;
                    read_q <= is_read;
                    bist_address_q <= address_q;
                    data_q <= access_value;

                    if (!last_operation) begin
                        operation_q <= 1'b1;
                    end else if (!last_address) begin
                        operation_q <= 1'b0;
                        address_q <= descending ? address_q - 1'b1 : address_q + 1'b1;
                    end else if (!last_element) begin
                        operation_q <= 1'b0;
                        element_q <= element_q + 1'b1;
                        address_q <= next_descending ? 8'd255 : 8'd0;
                    end else begin
                        state_q <= STATE_DRAIN;
                    end
                end
            end

            // The last compare lands four cycles after its read, inside the access slot.
            STATE_DRAIN: begin
                if (timer_q == 3'd7) begin
                    timer_q <= 3'd0;
                    state_q <= STATE_LEAVE;
                end
            end

            STATE_LEAVE: begin
                if (timer_q == 3'd2) begin
                    enable_q <= 1'b0;
                    timer_q <= 3'd0;
                    state_q <= STATE_CLOCK_OFF;
                end
            end

            STATE_CLOCK_OFF: begin
                if (timer_q == 3'd2) begin
                    clock_enable_q <= 1'b0;
                    request_q <= 1'b0;
                    state_q <= STATE_RELEASE;
                end
            end

            STATE_RELEASE: begin
                if (!acknowledge_sync) begin
                    ring_clear_q <= 1'b0;
                    state_q <= STATE_FINISH;
                end
            end

            default: begin
                hold_q <= 1'b0;
                state_q <= STATE_IDLE;
            end
        endcase
    end
end

assign mbist_request = request_q;
assign ring_clear = ring_clear_q;
assign bist_hold = hold_q;
assign bist_clock_enable = clock_enable_q;
assign bist_enable = enable_q;
assign bist_write = write_q;
assign bist_read = read_q;
assign bist_address = bist_address_q;
assign bist_data = data_q;
assign bist_invert = invert_q;

endmodule

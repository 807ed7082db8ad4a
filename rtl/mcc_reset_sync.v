// Reset synchronizer that announces a reset before asserting it.
module mcc_reset_sync #(
    parameter HOLD_CYCLES = 8
) (
    input  clk,
    input  raw_rst_n,
    input  test_mode,
    output announce_n,
    output rst_n
);

localparam COUNT_WIDTH = $clog2(HOLD_CYCLES + 1);
localparam [COUNT_WIDTH-1:0] HOLD_COUNT = HOLD_CYCLES;
localparam [COUNT_WIDTH-1:0] LAST_COUNT = HOLD_CYCLES - 1;

// The raw reset enters as data, so that the reset is asserted and released on this clock.
reg stage1_q;
reg stage2_q;

reg                   announce_n_q;
reg                   rst_n_q;
reg [COUNT_WIDTH-1:0] count_q;        // cycles since announce, saturates at HOLD_CYCLES

wire holding = count_q >= HOLD_COUNT;

// RAW RESET SYNCHRONIZER
always @(posedge clk) begin
    stage1_q <= raw_rst_n;
    stage2_q <= stage1_q;
end

// ANNOUNCE, HOLD AND RELEASE
always @(posedge clk) begin
    if (!rst_n_q) begin
        announce_n_q <= 1'b0;
        count_q <= HOLD_COUNT;
        if (stage2_q) begin
            rst_n_q <= 1'b1;
        end
    end else if (announce_n_q) begin
        if (!stage2_q) begin
            announce_n_q <= 1'b0;
            count_q <= {COUNT_WIDTH{1'b0}};
        end
    end else if (!holding) begin
        count_q <= count_q + 1'b1;
        if (count_q == LAST_COUNT) begin
            rst_n_q <= 1'b0;
        end
    end else if (stage2_q) begin
        announce_n_q <= 1'b1;
    end else begin
        rst_n_q <= 1'b0;
    end
end

// TEST BYPASS
assign announce_n = test_mode ? raw_rst_n : announce_n_q;
assign rst_n = test_mode ? raw_rst_n : rst_n_q;

endmodule

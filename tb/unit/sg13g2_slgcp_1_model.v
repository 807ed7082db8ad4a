// Behavioural model of the kit's gating cell for Verilator, which cannot run the kit's primitive.
module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);

reg enable_latch;

always @(*) begin
    if (!CLK) begin
        enable_latch = GATE | SCE;
    end
end

assign GCLK = CLK & enable_latch;

endmodule

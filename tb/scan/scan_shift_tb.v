// Shifts a pseudo-random pattern through every scan chain of the final netlist.
`timescale 1ns/10ps

module scan_shift_tb;

localparam CHAINS = 8;
localparam PATTERN_BITS = 128;
localparam MAX_LENGTH = 4096;
localparam HALF_PERIOD = 20.0;      // 25 MHz shift clock

reg        clk;
reg  [7:0] scan_in;
wire [7:0] scan_out;

integer length [0:CHAINS-1];
integer invert [0:CHAINS-1];
integer errors [0:CHAINS-1];
integer seen [0:CHAINS-1];
reg [PATTERN_BITS-1:0] pattern [0:CHAINS-1];

integer chain;
integer cycle;
integer cycles;
integer bit_index;
integer failed;
integer argument;
reg [15:0] lfsr;
reg expected;

// DESIGN
// All three clock ports run from one shift clock, and the tester holds every reset inactive.
lavenham_mcc u_dut (
    .core_clk       (clk),
    .core_rst_n     (1'b1),
    .pkt_clk        (clk),
    .pkt_rst_n      (1'b1),
    .axil_clk       (clk),
    .axil_rst_n     (1'b1),
    .s_axis_tdata   (32'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (),
    .duc_data       (),
    .duc_valid      (),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .irq            (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
);

// CHAIN LENGTHS
initial begin
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (!$value$plusargs($sformatf("length%0d=%%d", chain), argument)) begin
            $display("FAIL no +length%0d argument", chain);
            $finish;
        end
        length[chain] = argument;
        if (!$value$plusargs($sformatf("invert%0d=%%d", chain), argument)) begin
            $display("FAIL no +invert%0d argument", chain);
            $finish;
        end
        invert[chain] = argument;
        if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
            $display("FAIL chain %0d length %0d is outside 1 to %0d", chain, length[chain], MAX_LENGTH);
            $finish;
        end
        if (length[chain] + PATTERN_BITS > cycles) begin
            cycles = length[chain] + PATTERN_BITS;
        end
    end

    // PATTERNS
    // A different 16-bit LFSR seed for each chain, so that a swapped pair of chains fails too
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr = 16'hace1 ^ (chain * 16'h1357);
        for (bit_index = 0; bit_index < PATTERN_BITS; bit_index = bit_index + 1) begin
            pattern[chain][bit_index] = lfsr[0];
            lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
        errors[chain] = 0;
        seen[chain] = 0;
    end

    // SHIFT
    // The pattern is driven while the clock is low and scan_out is read just before the next rising edge, so bit k
    // leaves a chain of length L after the rising edge L - 1 + k.
    clk = 1'b0;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            scan_in[chain] = (cycle < PATTERN_BITS) ? pattern[chain][cycle] : 1'b0;
        end
        #(HALF_PERIOD) clk = 1'b1;
        #(HALF_PERIOD) clk = 1'b0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            bit_index = cycle - length[chain] + 1;
            if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
                expected = pattern[chain][bit_index] ^ (invert[chain] != 0);
                seen[chain] = seen[chain] + 1;
                if (scan_out[chain] !== expected) begin
                    if (errors[chain] < 4) begin
                        $display("chain %0d cycle %0d: scan_out %b, expected bit %0d = %b", chain, cycle,
                            scan_out[chain], bit_index, expected);
                    end
                    errors[chain] = errors[chain] + 1;
                end
            end
        end
    end

    // RESULT
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        $display("chain %0d: %0d flops, %0d of %0d pattern bits wrong", chain, length[chain], errors[chain],
            seen[chain]);
        if (errors[chain] != 0 || seen[chain] != PATTERN_BITS) begin
            failed = failed + 1;
        end
    end
    if (failed != 0) begin
        $display("FAIL %0d chains did not shift the pattern", failed);
    end else begin
        $display("PASS %0d chains shifted %0d bits in %0d cycles", CHAINS, PATTERN_BITS, cycles);
    end
    $finish;
end

endmodule

// Checks in four states that no control output is unknown once the resets have been released.
`timescale 1ns/1ps

module four_state_tb;

localparam real CORE_HALF = 3.63635;       // 137.5 MHz
localparam real PKT_HALF = 4.0;            // 125 MHz
localparam RESET_CYCLES = 40;              // minimum length of every reset, in its own clock's cycles
localparam SETTLE_CYCLES = 4;              // after a release, before that domain's outputs are checked
localparam CHECK_CYCLES = 600;             // core cycles checked after the last release
localparam CARRIERS = 6;

reg core_clk = 1'b0;
reg axil_clk = 1'b0;
reg pkt_clk = 1'b0;
reg core_rst_n = 1'b0;
reg pkt_rst_n = 1'b0;
reg axil_rst_n = 1'b0;

reg [11:0] araddr = 12'd0;
reg        arvalid = 1'b0;
reg        rready = 1'b0;

wire        s_axis_tready;
wire [31:0] duc_data;
wire        duc_valid;
wire        awready;
wire        wready;
wire [1:0]  bresp;
wire        bvalid;
wire        arready;
wire [31:0] rdata;
wire [1:0]  rresp;
wire        rvalid;
wire        irq;
wire [7:0]  scan_out;

reg core_checked = 1'b0;
reg pkt_checked = 1'b0;
reg axil_checked = 1'b0;
integer failures = 0;
integer samples = 0;
integer reads = 0;
reg [31:0] identifier;
integer carrier;
integer index;

// CLOCKS
// axil_clk toggles in the same step as each rising edge of core_clk, not through a flop, so their rising edges
// coincide as the chip's divider delivers them.
always begin
    #(CORE_HALF);
    core_clk = 1'b1;
    axil_clk = ~axil_clk;
    #(CORE_HALF);
    core_clk = 1'b0;
end

always #(PKT_HALF) pkt_clk = ~pkt_clk;

// DESIGN
lavenham_mcc u_dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .pkt_clk        (pkt_clk),
    .pkt_rst_n      (pkt_rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_axis_tdata   (32'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (s_axis_tready),
    .duc_data       (duc_data),
    .duc_valid      (duc_valid),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (wready),
    .s_axil_bresp   (bresp),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (araddr),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .irq            (irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
);

// OUTPUT CHECKS
task report(input string name, input string value);
    begin
        if (failures < 20) begin
            $display("%0.3f ns: %0s is %0s", $realtime, name, value);
        end
        failures = failures + 1;
    end
endtask

`define CHECK(signal, name) \
    samples = samples + 1; \
    if ((^(signal)) === 1'bx) report(name, $sformatf("%b", signal));

always @(posedge core_clk) begin
    if (core_checked) begin
        `CHECK(duc_valid, "duc_valid")
        `CHECK(duc_data, "duc_data")
    end
end

always @(posedge pkt_clk) begin
    if (pkt_checked) begin
        `CHECK(s_axis_tready, "s_axis_tready")
        `CHECK(scan_out, "scan_out")
    end
end

always @(posedge axil_clk) begin
    if (axil_checked) begin
        `CHECK(awready, "s_axil_awready")
        `CHECK(wready, "s_axil_wready")
        `CHECK(bresp, "s_axil_bresp")
        `CHECK(bvalid, "s_axil_bvalid")
        `CHECK(arready, "s_axil_arready")
        `CHECK(rdata, "s_axil_rdata")
        `CHECK(rresp, "s_axil_rresp")
        `CHECK(rvalid, "s_axil_rvalid")
        `CHECK(irq, "irq")
    end
end

// RESETS
// Each reset is held for its minimum length from time zero and released on its own clock.
initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    core_checked <= 1'b1;
end

initial begin
    repeat (RESET_CYCLES) @(posedge pkt_clk);
    pkt_rst_n <= 1'b1;
    repeat (SETTLE_CYCLES) @(posedge pkt_clk);
    pkt_checked <= 1'b1;
end

// REGISTER READS
// Every register in the map and one address outside it, so that each read path reaches s_axil_rdata.
task read(input [11:0] address);
    begin
        @(posedge axil_clk);
        araddr <= address;
        arvalid <= 1'b1;
        @(posedge axil_clk);
        while (!arready) @(posedge axil_clk);
        arvalid <= 1'b0;
        rready <= 1'b1;
        while (!rvalid) @(posedge axil_clk);
        if (address == 12'h000) begin
            identifier = rdata;
        end
        @(posedge axil_clk);
        rready <= 1'b0;
        reads = reads + 1;
    end
endtask

initial begin
    repeat (RESET_CYCLES) @(posedge axil_clk);
    axil_rst_n <= 1'b1;
    repeat (SETTLE_CYCLES) @(posedge axil_clk);
    axil_checked <= 1'b1;

    for (index = 0; index <= 12'h030; index = index + 4) begin
        read(index);
    end
    for (carrier = 0; carrier < CARRIERS; carrier = carrier + 1) begin
        for (index = 0; index < 16; index = index + 4) begin
            read(12'h100 + 12'h010 * carrier + index);
        end
        read(12'h200 + 12'h010 * carrier);
        read(12'h204 + 12'h010 * carrier);
    end
    read(12'hffc);

    repeat (CHECK_CYCLES / 2) @(posedge axil_clk);
    if (failures != 0) begin
        $display("FAIL %0d of %0d output samples unknown", failures, samples);
    end else begin
        $display("PASS %0d output samples known, %0d register reads (ID %h), %0.1f ns", samples, reads, identifier,
            $realtime);
    end
    $finish;
end

// TIME-OUT
initial begin
    #200000;
    $display("FAIL time-out after %0d register reads", reads);
    $finish;
end

endmodule

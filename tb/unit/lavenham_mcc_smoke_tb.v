// Integration smoke test of the top: one carrier plays one packet.
`timescale 1ns/1ps

module lavenham_mcc_smoke_tb;

localparam real CORE_PERIOD = 7.2727;
localparam real PKT_PERIOD = 8.0;

// ============================================================
// CLOCKS AND RESETS
// ============================================================

// axil_clk is core_clk divided by 2 from the same time base, with coincident rising edges.
reg core_clk = 1'b0;
reg axil_clk = 1'b0;
reg pkt_clk = 1'b0;

always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
always #(CORE_PERIOD) axil_clk = ~axil_clk;
always #(PKT_PERIOD / 2.0) pkt_clk = ~pkt_clk;

reg core_rst_n = 1'b0;
reg pkt_rst_n = 1'b0;
reg axil_rst_n = 1'b0;

// ============================================================
// DUT
// ============================================================

reg  [31:0] s_axis_tdata = 32'd0;
reg         s_axis_tvalid = 1'b0;
reg         s_axis_tlast = 1'b0;
wire        s_axis_tready;
wire [31:0] duc_data;
wire        duc_valid;
reg  [11:0] s_axil_awaddr = 12'd0;
reg         s_axil_awvalid = 1'b0;
wire        s_axil_awready;
reg  [31:0] s_axil_wdata = 32'd0;
reg  [3:0]  s_axil_wstrb = 4'hF;
reg         s_axil_wvalid = 1'b0;
wire        s_axil_wready;
wire [1:0]  s_axil_bresp;
wire        s_axil_bvalid;
reg         s_axil_bready = 1'b0;
reg  [11:0] s_axil_araddr = 12'd0;
reg         s_axil_arvalid = 1'b0;
wire        s_axil_arready;
wire [31:0] s_axil_rdata;
wire [1:0]  s_axil_rresp;
wire        s_axil_rvalid;
reg         s_axil_rready = 1'b0;
wire        irq;
wire [7:0]  scan_out;

lavenham_mcc dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .pkt_clk        (pkt_clk),
    .pkt_rst_n      (pkt_rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .duc_data       (duc_data),
    .duc_valid      (duc_valid),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
);

integer errors = 0;

task fail;
    input [8*64-1:0] what;
    begin
        errors = errors + 1;
        $display("ERROR at %0t: %0s", $time, what);
    end
endtask

// ============================================================
// AXI4-LITE MASTER
// ============================================================

// Inputs change at falling edges only. A ready or valid seen high at a falling edge completes its
// handshake at the next rising edge.
reg address_done;
reg data_done;

task axil_write;
    input [11:0] address;
    input [31:0] data;
    begin
        @(negedge axil_clk);
        s_axil_awaddr = address;
        s_axil_awvalid = 1'b1;
        s_axil_wdata = data;
        s_axil_wstrb = 4'hF;
        s_axil_wvalid = 1'b1;
        s_axil_bready = 1'b1;
        while (s_axil_awvalid || s_axil_wvalid) begin
            address_done = s_axil_awvalid && s_axil_awready;
            data_done = s_axil_wvalid && s_axil_wready;
            @(negedge axil_clk);
            if (address_done) s_axil_awvalid = 1'b0;
            if (data_done) s_axil_wvalid = 1'b0;
        end
        while (!s_axil_bvalid) begin
            @(negedge axil_clk);
        end
        if (s_axil_bresp != 2'b00) fail("write response");
        @(negedge axil_clk);
        s_axil_bready = 1'b0;
    end
endtask

task axil_read;
    input  [11:0] address;
    output [31:0] data;
    begin
        @(negedge axil_clk);
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
        s_axil_rready = 1'b1;
        while (!s_axil_arready) begin
            @(negedge axil_clk);
        end
        @(negedge axil_clk);
        s_axil_arvalid = 1'b0;
        while (!s_axil_rvalid) begin
            @(negedge axil_clk);
        end
        data = s_axil_rdata;
        @(negedge axil_clk);
        s_axil_rready = 1'b0;
    end
endtask

// ============================================================
// PACKET SOURCE
// ============================================================

task send_beat;
    input [31:0] data;
    input        last;
    begin
        @(negedge pkt_clk);
        s_axis_tdata = data;
        s_axis_tlast = last;
        s_axis_tvalid = 1'b1;
        while (!s_axis_tready) begin
            @(negedge pkt_clk);
        end
        @(negedge pkt_clk);
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
    end
endtask

localparam LENGTH = 32;
localparam [7:0] COUNT_CODE = LENGTH - 1;

task send_packet;
    input [2:0]  carrier;
    input [31:0] timestamp;
    integer n;
    begin
        send_beat({4'hA, 9'd0, carrier, 8'd0, COUNT_CODE}, 1'b0);
        send_beat(timestamp, 1'b0);
        for (n = 0; n < LENGTH; n = n + 1) begin
            send_beat({16'sd12000 + n[15:0] * 16'd300, 16'sd8000 - n[15:0] * 16'd200}, n == LENGTH - 1);
        end
    end
endtask

// ============================================================
// OBSERVATION
// ============================================================

integer composites = 0;
integer nonzero = 0;
integer playing_seen = 0;
integer first_valid_cycle = -1;
integer visit_cycle = -1;
integer output_cycle = -1;
integer cycle = 0;

always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (duc_valid) begin
        composites <= composites + 1;
        if (duc_data != 32'd0) begin
            nonzero <= nonzero + 1;
            if (output_cycle < 0) begin
                output_cycle <= cycle;
            end
        end
    end
    if (dut.carrier_playing[0]) begin
        playing_seen <= playing_seen + 1;
    end
    // The datapath input registers load at the end of the step cycle, one cycle after the visit.
    if (visit_cycle < 0 && dut.dp_valid && dut.dp_tag[30:28] == 3'd0 && {dut.dp_h3_i, dut.dp_h3_q} != 32'd0) begin
        visit_cycle <= cycle - 2;
    end
end

// ============================================================
// SEQUENCE
// ============================================================

reg [31:0] value;
reg [31:0] now;
integer    k;

initial begin
    repeat (60) @(posedge axil_clk);
    core_rst_n = 1'b1;
    pkt_rst_n = 1'b1;
    axil_rst_n = 1'b1;

    k = 0;
    while (!s_axis_tready && k < 2000) begin
        @(posedge pkt_clk);
        k = k + 1;
    end
    if (!s_axis_tready) fail("tready after reset");

    // Registers
    axil_read(12'h000, value);
    if (value != 32'h4C4D4343) fail("ID");
    axil_read(12'h004, value);
    if (value != 32'h26) fail("BUILD");
    axil_read(12'h00C, value);
    if (value[1:0] != 2'b11) fail("STATUS ready bits");
    axil_read(12'h01C, value);
    if (value != 32'hC0) fail("WINDOW reset value");

    axil_write(12'h104, 32'h00800000);
    axil_write(12'h100, 32'h02000000);
    axil_write(12'h108, 32'h00004000);
    axil_write(12'h104 + 12'h010, 32'h01FFFFFF);
    axil_read(12'h114, value);
    if (value != 32'h00FC0000) fail("STEP clamp");
    axil_write(12'h008, 32'h00000001);
    axil_write(12'h018, 32'd1000);
    repeat (20) @(posedge core_clk);
    axil_read(12'h00C, value);
    if (!value[2]) fail("TIME_VALID");
    axil_read(12'h018, now);
    if (now < 32'd1000 || now > 32'd1010) fail("TIME");

    // After a packet-domain reset the ingress drops beats up to the first tlast.
    send_beat(32'd0, 1'b1);

    // One packet on carrier 0, due 100 rotations from now
    send_packet(3'd0, now + 32'd100);
    repeat (30) @(posedge core_clk);
    axil_read(12'h204, value);
    if (value[2:0] != 3'b010) fail("STATE waiting before the timestamp");

    k = 0;
    while (nonzero == 0 && k < 20000) begin
        @(posedge core_clk);
        k = k + 1;
    end
    if (nonzero == 0) fail("no composite sample");
    repeat (6 * 100) @(posedge core_clk);

    axil_read(12'h010, value);
    if (!value[0]) fail("UNDERFLOW after the only packet");
    axil_read(12'h204, value);
    if (value[2:0] != 3'b000) fail("STATE after playout");
    axil_read(12'h028, value);
    if (value != 32'd1) fail("PACKETS");
    if (playing_seen == 0) fail("PLAYING never set");
    if (scan_out != 8'd0) fail("scan_out");

    $display("composites %0d nonzero %0d visit of carrier 0 with data in cycle %0d, nonzero duc_data in cycle %0d",
             composites, nonzero, visit_cycle, output_cycle);
    if (errors != 0) begin
        $fatal(1, "FAIL %0d errors", errors);
    end
    $display("PASS");
    $finish;
end

initial begin
    #2000000;
    $fatal(1, "FAIL watchdog");
end

endmodule

`timescale 1ns / 1ps

module mcc_control_tb;

    parameter N = 6;
    localparam real PERIOD = 14.5454;
    localparam real INPUT_DELAY = 7.3;

    localparam [11:0] ID = 12'h000;
    localparam [11:0] BUILD = 12'h004;
    localparam [11:0] ENABLE = 12'h008;
    localparam [11:0] STATUS = 12'h00C;
    localparam [11:0] EVENTS = 12'h010;
    localparam [11:0] IRQ_MASK = 12'h014;
    localparam [11:0] TIME = 12'h018;
    localparam [11:0] WINDOW = 12'h01C;
    localparam [11:0] MBIST_CONTROL = 12'h020;
    localparam [11:0] MBIST_STATUS = 12'h024;
    localparam [11:0] PACKETS = 12'h028;
    localparam [11:0] MALFORMED = 12'h02C;
    localparam [11:0] DROPPED = 12'h030;
    localparam [31:0] CARRIERS = (32'd1 << N) - 32'd1;
    localparam [31:0] EVENT_MASK = 32'h1F000000 | (CARRIERS << 16) | (CARRIERS << 8) | CARRIERS;
    localparam [31:0] FAIL_BITS = ((32'd1 << (2 * N)) - 32'd1) << 16;

    function [11:0] freq_address(input integer c);
        freq_address = 12'h100 + 12'h10 * c[3:0];
    endfunction

    function [11:0] trim_address(input integer c);
        trim_address = 12'h200 + 12'h10 * c[3:0];
    endfunction

    // CLOCK AND RESET
    reg axil_clk = 1'b0;
    reg rst_n = 1'b0;

    always #(PERIOD / 2.0) axil_clk = ~axil_clk;

    // AXI4-LITE
    reg [11:0] awaddr = 12'd0;
    reg awvalid = 1'b0;
    reg [31:0] wdata = 32'd0;
    reg [3:0] wstrb = 4'd0;
    reg wvalid = 1'b0;
    reg bready = 1'b0;
    reg [11:0] araddr = 12'd0;
    reg arvalid = 1'b0;
    reg rready = 1'b0;
    wire awready;
    wire wready;
    wire [1:0] bresp;
    wire bvalid;
    wire arready;
    wire [31:0] rdata;
    wire [1:0] rresp;
    wire rvalid;

    // CORE AND PACKET STATUS
    reg core_ready = 1'b0;
    reg [31:0] time_value = 32'd0;
    reg time_valid = 1'b0;
    reg [N*32-1:0] carrier_trim = {N*32{1'b0}};
    reg [N-1:0] carrier_playing = {N{1'b0}};
    reg [N*2-1:0] carrier_waiting = {N*2{1'b0}};
    reg [N-1:0] underflow_toggle = {N{1'b0}};
    reg [N-1:0] late_toggle = {N{1'b0}};
    reg [N-1:0] clamp_toggle = {N{1'b0}};
    reg saturated_toggle = 1'b0;
    reg mbist_busy = 1'b0;
    reg mbist_done = 1'b0;
    reg [N*2-1:0] mbist_fail = {N*2{1'b0}};
    reg pkt_ready = 1'b0;
    reg [15:0] packets_gray = 16'd0;
    reg [15:0] malformed_gray = 16'd0;
    reg [15:0] dropped_gray = 16'd0;

    // REGISTER BUS AND CONFIGURATION
    wire bus_write;
    wire [11:2] bus_write_address;
    wire [31:0] bus_write_data;
    wire [3:0] bus_write_strobe;
    wire bus_write_error;
    wire bus_read;
    wire [11:2] bus_read_address;
    wire [31:0] bus_read_data;
    wire bus_read_error;
    wire [N-1:0] cfg_enable;
    wire [N*32-1:0] cfg_freq;
    wire [N*25-1:0] cfg_step;
    wire [N*16-1:0] cfg_gain;
    wire [N*4-1:0] cfg_kp;
    wire [N*4-1:0] cfg_ki;
    wire [N-1:0] cfg_loop_enable;
    wire [15:0] cfg_window;
    wire time_load;
    wire [31:0] time_load_value;
    wire mbist_start;
    wire mbist_diagnostic;
    wire irq;

    mcc_axil_slave u_axil_slave (
        .axil_clk(axil_clk),
        .rst_n(rst_n),
        .s_axil_awaddr(awaddr),
        .s_axil_awvalid(awvalid),
        .s_axil_awready(awready),
        .s_axil_wdata(wdata),
        .s_axil_wstrb(wstrb),
        .s_axil_wvalid(wvalid),
        .s_axil_wready(wready),
        .s_axil_bresp(bresp),
        .s_axil_bvalid(bvalid),
        .s_axil_bready(bready),
        .s_axil_araddr(araddr),
        .s_axil_arvalid(arvalid),
        .s_axil_arready(arready),
        .s_axil_rdata(rdata),
        .s_axil_rresp(rresp),
        .s_axil_rvalid(rvalid),
        .s_axil_rready(rready),
        .bus_write(bus_write),
        .bus_write_address(bus_write_address),
        .bus_write_data(bus_write_data),
        .bus_write_strobe(bus_write_strobe),
        .bus_write_error(bus_write_error),
        .bus_read(bus_read),
        .bus_read_address(bus_read_address),
        .bus_read_data(bus_read_data),
        .bus_read_error(bus_read_error)
    );

    mcc_regs #(
        .N_CARRIERS(N)
    ) u_regs (
        .axil_clk(axil_clk),
        .rst_n(rst_n),
        .test_mode(1'b0),
        .bus_write(bus_write),
        .bus_write_address(bus_write_address),
        .bus_write_data(bus_write_data),
        .bus_write_strobe(bus_write_strobe),
        .bus_write_error(bus_write_error),
        .bus_read(bus_read),
        .bus_read_address(bus_read_address),
        .bus_read_data(bus_read_data),
        .bus_read_error(bus_read_error),
        .cfg_enable(cfg_enable),
        .cfg_freq(cfg_freq),
        .cfg_step(cfg_step),
        .cfg_gain(cfg_gain),
        .cfg_kp(cfg_kp),
        .cfg_ki(cfg_ki),
        .cfg_loop_enable(cfg_loop_enable),
        .cfg_window(cfg_window),
        .time_load(time_load),
        .time_load_value(time_load_value),
        .mbist_start(mbist_start),
        .mbist_diagnostic(mbist_diagnostic),
        .core_ready(core_ready),
        .time_value(time_value),
        .time_valid(time_valid),
        .carrier_trim(carrier_trim),
        .carrier_playing(carrier_playing),
        .carrier_waiting(carrier_waiting),
        .underflow_toggle(underflow_toggle),
        .late_toggle(late_toggle),
        .clamp_toggle(clamp_toggle),
        .saturated_toggle(saturated_toggle),
        .mbist_busy(mbist_busy),
        .mbist_done(mbist_done),
        .mbist_fail(mbist_fail),
        .pkt_ready(pkt_ready),
        .packets_gray(packets_gray),
        .malformed_gray(malformed_gray),
        .dropped_gray(dropped_gray),
        .irq(irq)
    );

    // CHECKING
    integer errors = 0;
    integer checks = 0;

    task automatic check(input condition, input string message);
        checks = checks + 1;
        if (!condition) begin
            errors = errors + 1;
            $display("ERROR %0t ns: %s", $time, message);
        end
    endtask

    task automatic check_value(input [31:0] seen, input [31:0] expected, input string message);
        check(seen === expected, $sformatf("%s: read 0x%08h, expected 0x%08h", message, seen, expected));
    endtask

    // Every stimulus changes at INPUT_DELAY after a rising edge, where the outputs are settled.
    task automatic step(input integer cycles = 1);
        repeat (cycles) begin
            @(posedge axil_clk);
            #(INPUT_DELAY);
        end
    endtask

    // PROTOCOL MONITOR
    wire [31:0] outputs_hash = {awready, wready, bresp, bvalid, arready, rresp, rvalid, irq, time_load, mbist_start, mbist_diagnostic} ^ rdata ^ cfg_freq[31:0] ^ time_load_value ^ {cfg_window, 6'd0, cfg_enable};
    reg held_b = 1'b0;
    reg held_r = 1'b0;
    reg [1:0] held_bresp;
    reg [1:0] held_rresp;
    reg [31:0] held_rdata;
    integer mbist_starts = 0;
    integer addresses_open = 0;
    integer data_open = 0;
    integer reads_open = 0;
    integer time_loads = 0;

    // Outputs are compared just after an edge and just before the next one, while inputs change between.
    initial begin : monitor
        reg [31:0] early;
        reg early_reset;
        forever begin
            @(posedge axil_clk);
            #0.5;
            early = outputs_hash;
            early_reset = rst_n;
            #(PERIOD - 1.0);
            if (early_reset && rst_n) begin
                check(outputs_hash === early, "an output changed between clock edges");
            end
        end
    end

    // Handshakes are sampled after the stimulus of a cycle has settled.
    initial begin : handshake_monitor
        forever begin
            @(posedge axil_clk);
            #(INPUT_DELAY + 3.0);
            if (held_b) begin
                check(bvalid && bresp === held_bresp, "bvalid or bresp dropped before bready");
            end
            if (held_r) begin
                check(rvalid && rresp === held_rresp && rdata === held_rdata, "rvalid or read data changed before rready");
            end
            if (bvalid) begin
                check(!awready && !wready, "a write accepted while a response waits");
            end
            if (awvalid && awready) begin
                check(addresses_open == 0, "a second write address accepted before the response");
                addresses_open = addresses_open + 1;
            end
            if (wvalid && wready) begin
                check(data_open == 0, "a second write data accepted before the response");
                data_open = data_open + 1;
            end
            if (bvalid && bready) begin
                check(addresses_open == 1 && data_open == 1, "a write response without both channels");
                addresses_open = 0;
                data_open = 0;
            end
            if (arvalid && arready) begin
                check(reads_open == 0, "a second read accepted before the read data");
                reads_open = reads_open + 1;
            end
            if (rvalid && rready) begin
                check(reads_open == 1, "read data without a read");
                reads_open = 0;
            end
            if (rvalid) begin
                check(!arready, "a read accepted while read data waits");
            end
            if (!rst_n) begin
                addresses_open = 0;
                data_open = 0;
                reads_open = 0;
            end
            held_b = bvalid && !bready;
            held_r = rvalid && !rready;
            held_bresp = bresp;
            held_rresp = rresp;
            held_rdata = rdata;
            if (mbist_start) begin
                mbist_starts = mbist_starts + 1;
            end
            if (time_load) begin
                time_loads = time_loads + 1;
            end
        end
    end

    // AXI4-LITE MASTER
    integer last_write_latency = 0;
    integer last_read_latency = 0;

    task automatic axi_write_full(input [11:0] address, input [31:0] data, input [3:0] strobe, input integer address_delay, input integer data_delay, input integer response_delay, output [1:0] response);
        integer cycle;
        integer latency;
        reg address_done;
        reg data_done;
        reg address_accept;
        reg data_accept;
        cycle = 0;
        address_done = 1'b0;
        data_done = 1'b0;
        while (!(address_done && data_done)) begin
            if (!address_done && cycle == address_delay) begin
                awaddr = address;
                awvalid = 1'b1;
            end
            if (!data_done && cycle == data_delay) begin
                wdata = data;
                wstrb = strobe;
                wvalid = 1'b1;
            end
            address_accept = awvalid && awready;
            data_accept = wvalid && wready;
            step();
            if (address_accept) begin
                awvalid = 1'b0;
                address_done = 1'b1;
            end
            if (data_accept) begin
                wvalid = 1'b0;
                data_done = 1'b1;
            end
            cycle = cycle + 1;
        end
        latency = 0;
        while (!bvalid) begin
            check(latency < 20, "no write response");
            step();
            latency = latency + 1;
        end
        last_write_latency = latency;
        step(response_delay);
        bready = 1'b1;
        response = bresp;
        step();
        bready = 1'b0;
    endtask

    task automatic axi_write(input [11:0] address, input [31:0] data, input [3:0] strobe = 4'hF);
        reg [1:0] response;
        axi_write_full(address, data, strobe, 0, 0, 0, response);
        check(response == 2'b00, $sformatf("write to 0x%03h answered %0d", address, response));
    endtask

    task automatic axi_read_full(input [11:0] address, input integer response_delay, output [31:0] data, output [1:0] response);
        integer latency;
        araddr = address;
        arvalid = 1'b1;
        while (!arready) begin
            step();
        end
        step();
        arvalid = 1'b0;
        araddr = 12'hXXX;
        latency = 0;
        while (!rvalid) begin
            check(latency < 20, "no read response");
            step();
            latency = latency + 1;
        end
        last_read_latency = latency;
        step(response_delay);
        rready = 1'b1;
        data = rdata;
        response = rresp;
        step();
        rready = 1'b0;
    endtask

    task automatic expect_read(input [11:0] address, input [31:0] expected, input [1:0] expected_response = 2'b00);
        reg [31:0] data;
        reg [1:0] response;
        axi_read_full(address, 0, data, response);
        check_value(data, expected, $sformatf("read of 0x%03h", address));
        check(response == expected_response, $sformatf("read of 0x%03h answered %0d", address, response));
    endtask

    task automatic expect_write_error(input [11:0] address, input [31:0] data);
        reg [1:0] response;
        axi_write_full(address, data, 4'hF, 0, 0, 0, response);
        check(response == 2'b10, $sformatf("write to unmapped 0x%03h answered %0d", address, response));
    endtask

    // BACKGROUND READER AND WRITER
    // These run beside the main sequence so that two channels can be driven in the same cycle.
    reg read_request = 1'b0;
    reg [11:0] agent_read_address;
    integer agent_read_start = 0;
    integer agent_read_hold = 0;
    reg [31:0] agent_read_data;
    reg [1:0] agent_read_response;
    reg write_request = 1'b0;
    reg [11:0] agent_write_address;
    reg [31:0] agent_write_data;
    integer agent_write_start = 0;
    integer agent_write_hold = 0;
    reg [1:0] agent_write_response;

    initial begin : read_agent
        forever begin
            wait (read_request);
            step(agent_read_start);
            axi_read_full(agent_read_address, agent_read_hold, agent_read_data, agent_read_response);
            read_request = 1'b0;
        end
    end

    initial begin : write_agent
        forever begin
            wait (write_request);
            step(agent_write_start);
            axi_write_full(agent_write_address, agent_write_data, 4'hF, 0, 0, agent_write_hold, agent_write_response);
            write_request = 1'b0;
        end
    end

    task automatic start_read(input [11:0] address, input integer start, input integer hold);
        agent_read_address = address;
        agent_read_start = start;
        agent_read_hold = hold;
        read_request = 1'b1;
    endtask

    task automatic start_write(input [11:0] address, input [31:0] data, input integer start, input integer hold);
        agent_write_address = address;
        agent_write_data = data;
        agent_write_start = start;
        agent_write_hold = hold;
        write_request = 1'b1;
    endtask

    task automatic reset_block();
        rst_n = 1'b0;
        step(4);
        rst_n = 1'b1;
        step(2);
    endtask

    // TESTS
    integer c;
    integer offset;
    reg [31:0] value;
    reg [31:0] value2;
    reg [1:0] response;
    reg [1:0] response2;
    reg [N*32-1:0] freq_before;
    integer starts_before;
    integer loads_before;

    reg toggle_request = 1'b0;
    integer toggle_delay = 0;

    initial begin : toggle_agent
        forever begin
            wait (toggle_request);
            step(toggle_delay);
            underflow_toggle[0] = ~underflow_toggle[0];
            toggle_request = 1'b0;
        end
    end

    initial begin : watchdog
        #(PERIOD * 20000);
        $display("BENCH FAIL: watchdog");
        $finish;
    end

    initial begin
        step(3);
        for (c = 0; c < N; c = c + 1) begin
            carrier_trim[c*32 +: 32] = 32'hA5000000 + c;
        end
        carrier_playing = {N{1'b1}};
        carrier_waiting = {N*2{1'b1}};
        time_value = 32'h12345678;
        time_valid = 1'b1;
        mbist_busy = 1'b1;
        mbist_done = 1'b1;
        mbist_fail = {N*2{1'b1}};
        rst_n = 1'b1;

        // No transfer is accepted in the first cycle after reset.
        check(!awready && !wready && !arready, "ready in the first cycle after reset");
        step(2);

        // RESET VALUES, CORE NOT READY
        check(cfg_window == 16'h0040 && cfg_enable == 0 && cfg_freq == 0 && cfg_step == 0 && cfg_gain == 0, "configuration after reset");
        check(cfg_kp == 0 && cfg_ki == 0 && cfg_loop_enable == 0 && !irq && !time_load && !mbist_start && !mbist_diagnostic, "strobes after reset");
        expect_read(ID, 32'h4C4D4343);
        check(last_read_latency == 2, $sformatf("read latency %0d", last_read_latency));
        expect_read(BUILD, N);
        expect_read(ENABLE, 0);
        expect_read(STATUS, 0);
        expect_read(EVENTS, 0);
        expect_read(IRQ_MASK, 0);
        expect_read(TIME, 0);
        expect_read(WINDOW, 32'h40);
        expect_read(MBIST_CONTROL, 0);
        expect_read(MBIST_STATUS, 0);
        expect_read(PACKETS, 0);
        expect_read(MALFORMED, 0);
        expect_read(DROPPED, 0);
        for (c = 0; c < N; c = c + 1) begin
            expect_read(freq_address(c), 0);
            expect_read(freq_address(c) + 4, 0);
            expect_read(freq_address(c) + 8, 0);
            expect_read(freq_address(c) + 12, 0);
            expect_read(trim_address(c), 0);
            expect_read(trim_address(c) + 4, 0);
        end
        expect_read(12'h001, 32'h4C4D4343);
        expect_read(12'h007, N);

        // CORE STATUS WHILE READY
        core_ready = 1'b1;
        pkt_ready = 1'b1;
        step(4);
        expect_read(STATUS, 32'hF);
        expect_read(TIME, 32'h12345678);
        expect_read(MBIST_STATUS, FAIL_BITS | 32'h3);
        for (c = 0; c < N; c = c + 1) begin
            expect_read(trim_address(c), 32'hA5000000 + c);
            expect_read(trim_address(c) + 4, 7);
        end
        carrier_playing = {N{1'b0}};
        carrier_waiting = {N*2{1'b0}};
        carrier_playing[0] = 1'b1;
        carrier_playing[2] = 1'b1;
        carrier_waiting[3:2] = 2'b01;
        carrier_waiting[5:4] = 2'b10;
        carrier_waiting[(N-1)*2 +: 2] = 2'b10;
        step(1);
        expect_read(trim_address(0) + 4, 1);
        expect_read(trim_address(1) + 4, 2);
        expect_read(trim_address(2) + 4, 5);
        expect_read(trim_address(N - 1) + 4, 4);
        time_valid = 1'b0;
        mbist_busy = 1'b0;
        step(1);
        expect_read(STATUS, 32'h3);
        pkt_ready = 1'b0;
        step(3);
        expect_read(STATUS, 32'h1);
        pkt_ready = 1'b1;
        step(3);
        check(events_are_clear(), "status changes raised an event");

        // ACCESS TYPES
        axi_write(ENABLE, 32'hFFFFFFFF);
        check(last_write_latency == 2, $sformatf("write latency %0d", last_write_latency));
        expect_read(ENABLE, CARRIERS);
        check(cfg_enable == CARRIERS[N-1:0], "cfg_enable");
        axi_write(IRQ_MASK, 32'hFFFFFFFF);
        expect_read(IRQ_MASK, EVENT_MASK);
        axi_write(WINDOW, 32'hFFFFFFFF);
        expect_read(WINDOW, 32'hFFFF);
        check(cfg_window == 16'hFFFF, "cfg_window");
        axi_write(ENABLE, 0);
        axi_write(IRQ_MASK, 0);
        axi_write(WINDOW, 32'h00001234);
        expect_read(ENABLE, 0);
        expect_read(IRQ_MASK, 0);
        expect_read(WINDOW, 32'h1234);
        axi_write(MBIST_CONTROL, 32'hFFFFFFFE);
        expect_read(MBIST_CONTROL, 2);
        check(mbist_diagnostic, "mbist_diagnostic set");
        axi_write(MBIST_CONTROL, 0);
        check(!mbist_diagnostic, "mbist_diagnostic cleared");

        for (c = 0; c < N; c = c + 1) begin
            axi_write(freq_address(c), 32'hF0000000 + c);
            axi_write(freq_address(c) + 4, 32'h00100000 + c);
            axi_write(freq_address(c) + 8, 32'hFFFF8000 + c);
            axi_write(freq_address(c) + 12, 32'hFFFFFFFF);
        end
        for (c = 0; c < N; c = c + 1) begin
            expect_read(freq_address(c), 32'hF0000000 + c);
            expect_read(freq_address(c) + 4, 32'h00100000 + c);
            expect_read(freq_address(c) + 8, 32'h00008000 + c);
            expect_read(freq_address(c) + 12, 32'h00010F0F);
            check(cfg_freq[c*32 +: 32] == 32'hF0000000 + c, "cfg_freq");
            check(cfg_step[c*25 +: 25] == 25'h100000 + c, "cfg_step");
            check(cfg_gain[c*16 +: 16] == 16'h8000 + c, "cfg_gain");
            check(cfg_kp[c*4 +: 4] == 4'hF && cfg_ki[c*4 +: 4] == 4'hF && cfg_loop_enable[c], "cfg loop fields");
        end
        axi_write(freq_address(3) + 12, 32'h00000A05);
        expect_read(freq_address(3) + 12, 32'h00000A05);
        check(cfg_kp[12 +: 4] == 4'h5 && cfg_ki[12 +: 4] == 4'hA && !cfg_loop_enable[3], "LOOP fields");
        check(cfg_loop_enable[2] && cfg_kp[8 +: 4] == 4'hF, "LOOP of a neighbour carrier changed");

        // Read-only registers ignore writes and answer OKAY.
        axi_write(ID, 32'hFFFFFFFF);
        axi_write(BUILD, 32'hFFFFFFFF);
        axi_write(STATUS, 32'h0);
        axi_write(MBIST_STATUS, 32'h0);
        axi_write(PACKETS, 32'hFFFFFFFF);
        axi_write(MALFORMED, 32'hFFFFFFFF);
        axi_write(DROPPED, 32'hFFFFFFFF);
        axi_write(trim_address(1), 32'h0);
        axi_write(trim_address(1) + 4, 32'h0);
        expect_read(ID, 32'h4C4D4343);
        expect_read(BUILD, N);
        expect_read(STATUS, 32'h3);
        expect_read(MBIST_STATUS, FAIL_BITS | 32'h2);
        expect_read(trim_address(1), 32'hA5000001);

        // STEP LIMIT
        axi_write(freq_address(0) + 4, 32'h00FC0000);
        expect_read(freq_address(0) + 4, 32'h00FC0000);
        axi_write(freq_address(0) + 4, 32'h00FC0001);
        expect_read(freq_address(0) + 4, 32'h00FC0000);
        axi_write(freq_address(0) + 4, 32'h01000000);
        expect_read(freq_address(0) + 4, 32'h00FC0000);
        check(cfg_step[24:0] == 25'hFC0000, "cfg_step held at the limit");
        axi_write(freq_address(0) + 4, 32'hFFFFFFFF);
        expect_read(freq_address(0) + 4, 32'h00FC0000);
        axi_write(freq_address(0) + 4, 32'h00FBFFFF);
        expect_read(freq_address(0) + 4, 32'h00FBFFFF);

        // BYTE STROBES
        axi_write(freq_address(2), 32'h11223344);
        axi_write(freq_address(2), 32'hAABBCCDD, 4'b0101);
        expect_read(freq_address(2), 32'h11BB33DD);
        axi_write(freq_address(2), 32'h55667788, 4'b1010);
        expect_read(freq_address(2), 32'h55BB77DD);
        axi_write(freq_address(2), 32'h00000000, 4'b0000);
        expect_read(freq_address(2), 32'h55BB77DD);
        axi_write(freq_address(2) + 8, 32'h0000ABCD, 4'b0010);
        expect_read(freq_address(2) + 8, 32'h0000AB02);
        axi_write(freq_address(2) + 4, 32'h00F00000, 4'b0100);
        expect_read(freq_address(2) + 4, 32'h00F00002);
        axi_write(freq_address(2) + 4, 32'h01000000, 4'b1000);
        expect_read(freq_address(2) + 4, 32'h00FC0000);
        axi_write(freq_address(2) + 12, 32'h00010000, 4'b0100);
        expect_read(freq_address(2) + 12, 32'h00010F0F);
        axi_write(freq_address(2) + 12, 32'h00000000, 4'b0010);
        expect_read(freq_address(2) + 12, 32'h0001000F);
        axi_write(WINDOW, 32'h0000FF00, 4'b0010);
        expect_read(WINDOW, 32'hFF34);
        axi_write(ENABLE, 32'h000000FF, 4'b0010);
        expect_read(ENABLE, 0);
        axi_write(MBIST_CONTROL, 32'h00000003, 4'b1110);
        expect_read(MBIST_CONTROL, 0);
        check(mbist_starts == 0, "START written without its byte strobe");

        // TIME
        loads_before = time_loads;
        axi_write(TIME, 32'hCAFEF00D);
        check(time_loads == loads_before + 1, "time_load is one cycle per write");
        check(time_load_value == 32'hCAFEF00D, "time_load_value");
        expect_read(TIME, 32'h12345678);
        axi_write(TIME, 32'hAABBCCDD, 4'b1001);
        check(time_load_value == 32'hAA3456DD, "time_load_value with byte strobes");
        check(time_loads == loads_before + 2, "second time_load");
        axi_write(TIME, 32'hAABBCCDD, 4'b0000);
        check(time_loads == loads_before + 2, "time_load without byte strobes");

        // UNMAPPED ADDRESSES
        freq_before = cfg_freq;
        expect_read(12'h034, 0, 2'b10);
        expect_read(12'h0FC, 0, 2'b10);
        expect_read(freq_address(N), 0, 2'b10);
        expect_read(freq_address(N) + 12, 0, 2'b10);
        expect_read(12'h1FC, 0, 2'b10);
        expect_read(12'h208, 0, 2'b10);
        expect_read(12'h21C, 0, 2'b10);
        expect_read(trim_address(N), 0, 2'b10);
        expect_read(trim_address(N) + 4, 0, 2'b10);
        expect_read(12'h300, 0, 2'b10);
        expect_read(12'hFFC, 0, 2'b10);
        expect_write_error(12'h034, 32'hFFFFFFFF);
        expect_write_error(freq_address(N), 32'hFFFFFFFF);
        expect_write_error(freq_address(N) + 4, 32'hFFFFFFFF);
        expect_write_error(freq_address(N) + 12, 32'hFFFFFFFF);
        expect_write_error(trim_address(N), 32'hFFFFFFFF);
        expect_write_error(12'h808, 32'hFFFFFFFF);
        expect_write_error(12'hF10, 32'hFFFFFFFF);
        check(cfg_freq == freq_before && cfg_enable == 0 && cfg_window == 16'hFF34, "an unmapped write changed a register");
        expect_read(ENABLE, 0);
        expect_read(EVENTS, 0);

        // CHANNEL ORDER
        axi_write_full(freq_address(1), 32'h0BADCAFE, 4'hF, 0, 4, 0, response);
        check(response == 2'b00 && last_write_latency == 2, "AW before W");
        expect_read(freq_address(1), 32'h0BADCAFE);
        axi_write_full(freq_address(1), 32'h600DF00D, 4'hF, 5, 0, 0, response);
        check(response == 2'b00 && last_write_latency == 2, "W before AW");
        expect_read(freq_address(1), 32'h600DF00D);
        axi_write_full(freq_address(N), 32'h600DF00D, 4'hF, 3, 1, 0, response);
        check(response == 2'b10, "W before AW to an unmapped address");

        // BACK-PRESSURE
        start_write(freq_address(4), 32'h55555555, 2, 3);
        axi_write_full(freq_address(4), 32'h44444444, 4'hF, 0, 0, 7, response);
        wait (!write_request);
        check(response == 2'b00 && agent_write_response == 2'b00, "writes under back-pressure");
        expect_read(freq_address(4), 32'h55555555);
        axi_read_full(12'h300, 6, value, response);
        check(value == 0 && response == 2'b10, "held SLVERR read");
        start_read(freq_address(4), 0, 9);
        step(3);
        axi_write(freq_address(4), 32'h66666666);
        wait (!read_request);
        check(agent_read_data == 32'h55555555 && agent_read_response == 2'b00, "held read");
        expect_read(freq_address(4), 32'h66666666);

        // Valid held high across back-to-back transfers
        rready = 1'b1;
        bready = 1'b1;
        araddr = WINDOW;
        arvalid = 1'b1;
        awaddr = freq_address(1);
        awvalid = 1'b1;
        wdata = 32'h00000101;
        wstrb = 4'hF;
        wvalid = 1'b1;
        for (c = 0; c < 24; c = c + 1) begin
            if (arready) begin
                araddr = c[0] ? WINDOW : ID;
            end
            if (awready) begin
                awaddr = freq_address(c % 3);
            end
            if (wready) begin
                wdata = 32'h00000100 + c;
            end
            step(1);
        end
        arvalid = 1'b0;
        for (c = 0; c < 48; c = c + 1) begin
            if (awready) begin
                awaddr = freq_address(c % 3);
            end
            if (wready) begin
                wdata = 32'h00000200 + c;
            end
            wvalid = (c < 24) ? ((c % 8) >= 4) : ((c % 8) < 6);
            awvalid = (c < 24) ? ((c % 8) < 6) : ((c % 8) >= 4);
            step(1);
        end
        awvalid = 1'b0;
        wvalid = 1'b0;
        step(6);
        rready = 1'b0;
        bready = 1'b0;
        check(reads_open == 0 && addresses_open == 0 && data_open == 0, "back-to-back transfers left one open");

        // READ AND WRITE IN ONE CYCLE
        start_read(WINDOW, 0, 0);
        axi_write(WINDOW, 32'h00000077);
        wait (!read_request);
        check_value(agent_read_data, 32'hFF34, "read beside a write of WINDOW");
        expect_read(WINDOW, 32'h77);
        axi_read_full(freq_address(N - 1), 0, value2, response2);
        start_read(freq_address(N - 1), 0, 0);
        axi_write_full(freq_address(N - 1), 32'h12121212, 4'hF, 0, 0, 2, response);
        wait (!read_request);
        check_value(agent_read_data, value2, "read beside a write returns the old value");
        expect_read(freq_address(N - 1), 32'h12121212);
        start_read(freq_address(N - 1), 3, 0);
        axi_write_full(freq_address(N - 1), 32'h34343434, 4'hF, 3, 0, 0, response);
        wait (!read_request);
        check_value(agent_read_data, 32'h12121212, "read beside a W-first write returns the old value");

        // EVENTS FROM THE CORE
        for (c = 0; c < N; c = c + 1) begin
            underflow_toggle[c] = ~underflow_toggle[c];
            step(1);
            late_toggle[c] = ~late_toggle[c];
            clamp_toggle[c] = ~clamp_toggle[c];
            step(3);
            expect_read(EVENTS, (32'h1 << c) | (32'h100 << c) | (32'h10000 << c));
            axi_write(EVENTS, 32'hFFFFFFFF);
            expect_read(EVENTS, 0);
        end
        saturated_toggle = 1'b1;
        step(2);
        saturated_toggle = 1'b0;
        step(2);
        expect_read(EVENTS, 32'h02000000);
        mbist_done = 1'b0;
        step(2);
        mbist_done = 1'b1;
        step(2);
        expect_read(EVENTS, 32'h06000000);
        axi_write(EVENTS, 32'h02000000);
        expect_read(EVENTS, 32'h04000000);
        axi_write(EVENTS, 32'h04000000);

        // A core that is not ready raises no events and shows no status.
        core_ready = 1'b0;
        step(2);
        underflow_toggle = ~underflow_toggle;
        mbist_done = 1'b0;
        step(2);
        mbist_done = 1'b1;
        saturated_toggle = 1'b1;
        time_valid = 1'b1;
        mbist_busy = 1'b1;
        step(2);
        expect_read(EVENTS, 0);
        expect_read(STATUS, 32'h2);
        expect_read(TIME, 0);
        expect_read(MBIST_STATUS, 0);
        expect_read(trim_address(0), 0);
        expect_read(trim_address(0) + 4, 0);
        core_ready = 1'b1;
        mbist_busy = 1'b0;
        step(3);
        expect_read(EVENTS, 0);

        // PACKET COUNTERS
        packets_gray = 16'h8000;
        step(5);
        expect_read(PACKETS, 32'hFFFF);
        expect_read(EVENTS, 0);
        packets_gray = 16'h0006;
        malformed_gray = 16'h0001;
        step(5);
        expect_read(PACKETS, 32'h0004);
        expect_read(MALFORMED, 32'h0001);
        expect_read(EVENTS, 32'h01000000);
        dropped_gray = 16'h0003;
        step(5);
        expect_read(DROPPED, 32'h0002);
        expect_read(EVENTS, 32'h11000000);
        axi_write(EVENTS, 32'h11000000);
        pkt_ready = 1'b0;
        step(1);
        malformed_gray = 16'h0000;
        dropped_gray = 16'h0000;
        packets_gray = 16'h0000;
        step(6);
        pkt_ready = 1'b1;
        step(5);
        expect_read(EVENTS, 0);
        expect_read(MALFORMED, 0);

        // W1C AGAINST A HARDWARE SET
        // The write reaches the register bus one cycle after its handshake, and a toggle is taken at the
        // edge after it changes, so offset 1 sets the event in the cycle of the clear.
        for (offset = 0; offset <= 3; offset = offset + 1) begin
            axi_write(EVENTS, 32'hFFFFFFFF);
            toggle_delay = offset;
            toggle_request = 1'b1;
            axi_write(EVENTS, 32'h00000001);
            wait (!toggle_request);
            step(2);
            axi_read_full(EVENTS, 0, value, response);
            check_value(value, offset == 0 ? 0 : 1, $sformatf("hardware set at offset %0d against a clear", offset));
        end
        underflow_toggle[1] = ~underflow_toggle[1];
        late_toggle[1] = ~late_toggle[1];
        step(2);
        axi_write(EVENTS, 32'hFFFFFFFF, 4'b0001);
        expect_read(EVENTS, 32'h00000200);
        start_read(EVENTS, 0, 0);
        axi_write(EVENTS, 32'hFFFFFFFF);
        wait (!read_request);
        check_value(agent_read_data, 32'h00000200, "read beside a clear of EVENTS");
        expect_read(EVENTS, 0);

        // INTERRUPT
        axi_write(IRQ_MASK, 32'h00000004);
        underflow_toggle[3] = ~underflow_toggle[3];
        step(4);
        check(!irq, "irq with the event masked");
        underflow_toggle[2] = ~underflow_toggle[2];
        step(3);
        check(irq, "irq for a masked-in event");
        axi_write(IRQ_MASK, 32'h00000000);
        step(1);
        check(!irq, "irq after the mask cleared");
        axi_write(IRQ_MASK, EVENT_MASK);
        step(1);
        check(irq, "irq after the mask set");
        axi_write(EVENTS, 32'h00000004);
        step(1);
        check(irq, "irq while another event stays");
        axi_write(EVENTS, 32'h00000008);
        step(1);
        check(!irq, "irq after every event cleared");

        // MEMORY TEST START
        axi_write(EVENTS, 32'hFFFFFFFF);
        starts_before = mbist_starts;
        axi_write(ENABLE, 32'h00000010);
        axi_write(MBIST_CONTROL, 32'h00000001);
        check(mbist_starts == starts_before, "START accepted with a carrier enabled");
        expect_read(EVENTS, 32'h08000000);
        check(irq, "irq for MBIST_REFUSED");
        axi_write(EVENTS, 32'h08000000);
        axi_write(ENABLE, 0);
        mbist_busy = 1'b1;
        axi_write(MBIST_CONTROL, 32'h00000001);
        check(mbist_starts == starts_before, "START accepted while a test runs");
        expect_read(EVENTS, 32'h08000000);
        axi_write(EVENTS, 32'h08000000);
        mbist_busy = 1'b0;
        axi_write(MBIST_CONTROL, 32'h00000000);
        check(mbist_starts == starts_before, "START without the START bit");
        axi_write(MBIST_CONTROL, 32'h00000003);
        check(mbist_starts == starts_before + 1, "START accepted once");
        check(mbist_diagnostic, "DIAGNOSTIC with START");
        expect_read(MBIST_CONTROL, 32'h2);
        expect_read(EVENTS, 0);
        axi_write(MBIST_CONTROL, 32'h00000001);
        check(mbist_starts == starts_before + 2, "second START accepted");
        check(!mbist_diagnostic, "DIAGNOSTIC cleared");

        // RESET IN MID-TRANSFER
        awaddr = WINDOW;
        awvalid = 1'b1;
        step(1);
        awvalid = 1'b0;
        araddr = ID;
        arvalid = 1'b1;
        step(1);
        arvalid = 1'b0;
        rst_n = 1'b0;
        step(1);
        check(!awready && !wready && !arready && !bvalid && !rvalid, "ready or valid during reset");
        check(cfg_window == 16'h0040 && cfg_freq == 0 && cfg_enable == 0 && !irq && !mbist_diagnostic, "registers during reset");
        step(3);
        rst_n = 1'b1;
        check(!awready && !wready && !arready, "ready in the first cycle after reset");
        axi_write(WINDOW, 32'h00000099);
        check(last_write_latency == 2 && !rvalid, "write after reset");
        expect_read(WINDOW, 32'h99);
        axi_write(WINDOW, 32'h00000123);
        expect_read(WINDOW, 32'h123);

        step(5);
        $display("latency: read %0d cycles from AR handshake to rvalid, write %0d cycles from the last of AW and W to bvalid", last_read_latency, last_write_latency);
        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    function automatic bit events_are_clear();
        events_are_clear = u_regs.events == 0;
    endfunction

endmodule

`timescale 1ns / 1ps

module lavenham_mcc_tb #(
  parameter int CARRIERS = 6              // must equal the design's N_CARRIERS
);

  // SIZES AND LIMITS
  localparam int SLOTS = CARRIERS > 6 ? CARRIERS : 6;   // core cycles in a rotation
  localparam int PHASES = (SLOTS + 1) / 2;               // axil cycles in a rotation
  localparam int RESET_CYCLES = 40;
  localparam int QUIET_CYCLES = 12;       // internal reset at 10, port register at 11
  localparam real PKT_PERIOD = 8.0;
  localparam real SKEW = 1.0;             // inputs change this long after the sampling edge
  localparam int AXIL_TIMEOUT = 400;
  localparam int STREAM_TIMEOUT = 40000;
  localparam int MAX_ERRORS = 20;
  localparam int LIST_DEPTH = 4096;
  localparam int STREAM_DEPTH = 1 << 18;
  localparam int EXPECT_DEPTH = 1 << 18;
  localparam int RECORD_DEPTH = 1 << 19;
  localparam int MODEL_DEPTH = 1 << 13;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_BUILD = 12'h004;
  localparam logic [11:0] REG_ENABLE = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_EVENTS = 12'h010;
  localparam logic [11:0] REG_IRQ_MASK = 12'h014;
  localparam logic [11:0] REG_TIME = 12'h018;
  localparam logic [11:0] REG_WINDOW = 12'h01C;
  localparam logic [11:0] REG_MBIST_CONTROL = 12'h020;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h024;
  localparam logic [11:0] REG_PACKETS = 12'h028;
  localparam logic [11:0] REG_MALFORMED = 12'h02C;
  localparam logic [11:0] REG_DROPPED = 12'h030;

  localparam logic [31:0] EVENT_MALFORMED = 32'h0100_0000;
  localparam logic [31:0] EVENT_SATURATED = 32'h0200_0000;
  localparam logic [31:0] EVENT_MBIST_DONE = 32'h0400_0000;
  localparam logic [31:0] EVENT_MBIST_REFUSED = 32'h0800_0000;
  localparam logic [31:0] EVENT_DROPPED = 32'h1000_0000;
  localparam logic [31:0] EVENT_FIELDS = 32'h1F3F_3F3F;

  localparam logic [31:0] STATUS_CORE_READY = 32'h1;
  localparam logic [31:0] STATUS_PKT_READY = 32'h2;
  localparam logic [31:0] STATUS_TIME_VALID = 32'h4;
  localparam logic [31:0] STATUS_MBIST_BUSY = 32'h8;

  localparam logic [24:0] STEP_LIMIT = 25'hFC_0000;
  localparam logic [31:0] BUILD_VALUE = 32'h26;       // REVISION 2, N_CARRIERS 6
  localparam logic [31:0] WINDOW_RESET = 32'hC0;

  localparam int PATTERN_RAMP = 0;
  localparam int PATTERN_CONSTANT = 1;
  localparam int PATTERN_RANDOM = 2;
  localparam int PATTERN_FULL_SCALE = 3;
  localparam int PATTERN_POSITIVE = 4;

  function automatic logic [11:0] freq_address(input int carrier);
    return 12'h100 + 12'(carrier * 16);
  endfunction

  function automatic logic [11:0] step_address(input int carrier);
    return 12'h104 + 12'(carrier * 16);
  endfunction

  function automatic logic [11:0] gain_address(input int carrier);
    return 12'h108 + 12'(carrier * 16);
  endfunction

  function automatic logic [11:0] loop_address(input int carrier);
    return 12'h10C + 12'(carrier * 16);
  endfunction

  function automatic logic [11:0] trim_address(input int carrier);
    return 12'h200 + 12'(carrier * 16);
  endfunction

  function automatic logic [11:0] state_address(input int carrier);
    return 12'h204 + 12'(carrier * 16);
  endfunction

  function automatic logic [31:0] underflow_event(input int carrier);
    return 32'h1 << carrier;
  endfunction

  function automatic logic [31:0] late_event(input int carrier);
    return 32'h100 << carrier;
  endfunction

  // PORTS
  logic core_clk = 0;
  logic axil_clk = 0;
  logic pkt_clk = 0;
  logic core_rst_n = 0;
  logic pkt_rst_n = 0;
  logic axil_rst_n = 0;

  logic [31:0] s_axis_tdata = 0;
  logic s_axis_tvalid = 0;
  logic s_axis_tlast = 0;
  wire s_axis_tready;

  wire [31:0] duc_data;
  wire duc_valid;

  logic [11:0] s_axil_awaddr = 0;
  logic s_axil_awvalid = 0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = 0;
  logic [3:0] s_axil_wstrb = 0;
  logic s_axil_wvalid = 0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 0;
  logic [11:0] s_axil_araddr = 0;
  logic s_axil_arvalid = 0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 0;
  wire irq;

  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;

  lavenham_mcc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pkt_clk(pkt_clk),
    .pkt_rst_n(pkt_rst_n),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .duc_data(duc_data),
    .duc_valid(duc_valid),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name;
  real core_period;
  real pkt_offset;
  int seed;
  int errors = 0;
  string first_error = "";
  bit finished = 0;
  bit monitors_on = 0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    $finish;
  endtask

  task automatic error(input string message);
    errors++;
    if (errors == 1)
      first_error = message;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  task automatic note(input string message);
    $display("NOTE at %0.3f ns: %s", $realtime, message);
  endtask

  // CLOCKS
  // core_clk and axil_clk come from one time base, so that every rising edge of axil_clk falls on a
  // rising edge of core_clk in the same time step.
  task automatic start_clocks();
    fork
      begin : core_time_base
        longint half;
        half = 0;
        forever begin
          #(core_period / 2.0 * real'(half + 1) - $realtime);
          half++;
          core_clk = ~core_clk;
          if (core_clk)
            axil_clk = ~axil_clk;
        end
      end
      begin : packet_time_base
        #(pkt_offset);
        forever #(PKT_PERIOD / 2.0) pkt_clk = ~pkt_clk;
      end
    join_none
  endtask

  // RESET VIEWS
  longint core_cycle = 0;
  longint axil_cycle = 0;
  longint pkt_cycle = 0;
  int core_low = 0;
  int pkt_low = 0;
  int axil_low = 0;
  real core_fall_time = 0.0;
  real core_rise_time = 0.0;
  real pkt_fall_time = 0.0;
  real pkt_rise_time = 0.0;
  real last_pkt_edge = 0.0;

  always @(negedge core_rst_n) core_fall_time = $realtime;
  always @(posedge core_rst_n) core_rise_time = $realtime;
  always @(negedge pkt_rst_n) pkt_fall_time = $realtime;
  always @(posedge pkt_rst_n) pkt_rise_time = $realtime;

  // A port is judged quiet from QUIET_CYCLES into a reset up to the first edge after it ends.
  function automatic bit held(input logic reset_n, input int low);
    return (!reset_n && low + 1 >= QUIET_CYCLES) || (reset_n && low >= QUIET_CYCLES);
  endfunction

  function automatic bit core_held_at_pkt_edge();
    real length;
    if (!core_rst_n)
      return $realtime - core_fall_time >= QUIET_CYCLES * core_period;
    length = core_rise_time - core_fall_time;
    return core_rise_time > last_pkt_edge && length >= QUIET_CYCLES * core_period;
  endfunction

  // COMPOSITE MONITOR
  logic [31:0] composite_data [0:RECORD_DEPTH-1];
  longint composite_cycle [0:RECORD_DEPTH-1];
  int composite_count = 0;
  longint last_strobe = 0;
  bit duc_restart = 1;
  logic [31:0] held_data = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    core_low <= core_rst_n ? 0 : core_low + 1;
    if (monitors_on) begin
      if (!core_rst_n)
        duc_restart <= 1;
      if (held(core_rst_n, core_low)) begin
        if (duc_valid)
          error("duc_valid high while the core is in reset");
      end else if (duc_valid) begin
        if (core_rst_n && duc_restart && !pkt_rst_n)
          error("duc_valid restarted while the packet domain is in reset");
        if (core_rst_n && duc_restart && duc_data != 0)
          error($sformatf("first composite sample after a core reset is %08h, not zero", duc_data));
        if (core_rst_n && !duc_restart && core_cycle - last_strobe != SLOTS)
          error($sformatf("duc_valid strobes %0d cycles apart, not %0d", core_cycle - last_strobe,
                          SLOTS));
        if (core_rst_n)
          duc_restart <= 0;
        last_strobe <= core_cycle;
        held_data <= duc_data;
        if (composite_count < RECORD_DEPTH) begin
          composite_data[composite_count] <= duc_data;
          composite_cycle[composite_count] <= core_cycle;
        end
        composite_count <= composite_count + 1;
      end else if (!duc_restart && core_rst_n) begin
        if (core_cycle - last_strobe >= SLOTS) begin
          error("duc_valid strobe missing while the core is out of reset");
          duc_restart <= 1;
        end
        if (duc_data != held_data)
          error("duc_data changed between strobes");
      end
    end
  end

  // STREAM MONITOR
  int stream_accepted = 0;
  real stream_accept_time = 0.0;
  real stream_last_time = 0.0;

  always @(posedge pkt_clk) begin
    pkt_cycle <= pkt_cycle + 1;
    pkt_low <= pkt_rst_n ? 0 : pkt_low + 1;
    if (monitors_on && s_axis_tready) begin
      if (held(pkt_rst_n, pkt_low))
        error("s_axis_tready high while the packet domain is in reset");
      if (core_held_at_pkt_edge())
        error("s_axis_tready high while the core is in reset");
    end
    if (s_axis_tvalid && s_axis_tready) begin
      stream_accepted <= stream_accepted + 1;
      stream_accept_time <= $realtime;
      if (s_axis_tlast)
        stream_last_time <= $realtime;
    end
    last_pkt_edge <= $realtime;
  end

  // AXI4-LITE MONITOR
  logic previous_bvalid = 0;
  logic previous_bready = 0;
  logic [1:0] previous_bresp = 0;
  logic previous_rvalid = 0;
  logic previous_rready = 0;
  logic [1:0] previous_rresp = 0;
  logic [31:0] previous_rdata = 0;
  logic previous_axil_rst_n = 0;

  always @(posedge axil_clk) begin
    axil_cycle <= axil_cycle + 1;
    axil_low <= axil_rst_n ? 0 : axil_low + 1;
    if (monitors_on) begin
      if (held(axil_rst_n, axil_low)) begin
        if (s_axil_awready || s_axil_wready || s_axil_arready)
          error("AXI4-Lite ready high while the control domain is in reset");
        if (s_axil_bvalid || s_axil_rvalid)
          error("AXI4-Lite response valid while the control domain is in reset");
      end
      if (axil_rst_n && previous_axil_rst_n) begin
        if (previous_bvalid && !previous_bready
            && (!s_axil_bvalid || s_axil_bresp != previous_bresp))
          error("bvalid or bresp changed before bready");
        if (previous_rvalid && !previous_rready
            && (!s_axil_rvalid || s_axil_rdata != previous_rdata || s_axil_rresp != previous_rresp))
          error("rvalid, rdata or rresp changed before rready");
      end
    end
    previous_bvalid <= s_axil_bvalid;
    previous_bready <= s_axil_bready;
    previous_bresp <= s_axil_bresp;
    previous_rvalid <= s_axil_rvalid;
    previous_rready <= s_axil_rready;
    previous_rresp <= s_axil_rresp;
    previous_rdata <= s_axil_rdata;
    previous_axil_rst_n <= axil_rst_n;
  end

  // AXI4-LITE DRIVER
  // One process drives the bus and checks the replies, and tasks post a request to it and wait.
  // The simulator expands every task call in place, so the driver itself must appear only once.
  localparam int OPERATION_TRANSFER = 0;
  localparam int OPERATION_WRITE = 1;
  localparam int OPERATION_READ = 2;
  localparam int OPERATION_EXPECT = 3;
  localparam int OPERATION_WAIT = 4;

  bit axil_request = 0;
  int request_operation;
  bit request_write;
  bit request_read;
  bit request_immediate;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [3:0] request_strobes;
  logic [31:0] request_mask;
  int request_aw_delay;
  int request_w_delay;
  int request_b_delay;
  int request_r_delay;
  int request_limit;
  string request_what = "";
  logic [31:0] reply_data;
  logic [1:0] reply_write_response;
  logic [1:0] reply_read_response;
  longint write_edge;
  longint read_edge;
  real read_accept_time;

  function automatic void request_plain(input int operation, input logic [11:0] address);
    request_operation = operation;
    request_write = operation == OPERATION_WRITE;
    request_read = operation != OPERATION_WRITE;
    request_immediate = 0;
    request_address = address;
    request_strobes = 4'hF;
    request_aw_delay = 0;
    request_w_delay = 0;
    request_b_delay = 0;
    request_r_delay = 0;
  endfunction

  task automatic axil_go();
    wait (!axil_request);
    axil_request = 1;
    wait (!axil_request);
  endtask

  // Delays count axil cycles: aw_delay and w_delay from the start, b_delay and r_delay from the
  // first cycle with bvalid or rvalid high. With immediate set the transfer starts at once, which
  // must be just after an axil_clk edge.
  task automatic axil_transfer(input bit write, input bit read, input logic [11:0] address,
                               input logic [31:0] data, input logic [3:0] strobes,
                               input int aw_delay, input int w_delay, input int b_delay,
                               input int r_delay, input bit immediate);
    wait (!axil_request);
    request_operation = OPERATION_TRANSFER;
    request_write = write;
    request_read = read;
    request_address = address;
    request_data = data;
    request_strobes = strobes;
    request_aw_delay = aw_delay;
    request_w_delay = w_delay;
    request_b_delay = b_delay;
    request_r_delay = r_delay;
    request_immediate = immediate;
    axil_go();
  endtask

  initial begin : axil_server
    int cycle;
    int b_seen;
    int r_seen;
    int polls;
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    bit again;
    forever begin
      wait (axil_request);
      polls = 0;
      again = 1;
      while (again) begin
        if (!request_immediate || polls > 0) begin
          @(posedge axil_clk);
          #SKEW;
        end
        cycle = 0;
        b_seen = 0;
        r_seen = 0;
        aw_done = !request_write;
        w_done = !request_write;
        b_done = !request_write;
        ar_done = !request_read;
        r_done = !request_read;
        write_edge = 0;
        read_edge = 0;
        reply_data = 0;
        reply_write_response = 2'b11;
        reply_read_response = 2'b11;
        s_axil_awaddr = request_address;
        s_axil_wdata = request_data;
        s_axil_wstrb = request_strobes;
        s_axil_araddr = request_address;
        s_axil_awvalid = !aw_done && request_aw_delay == 0;
        s_axil_wvalid = !w_done && request_w_delay == 0;
        s_axil_bready = !b_done && request_b_delay == 0;
        s_axil_arvalid = !ar_done;
        s_axil_rready = !r_done && request_r_delay == 0;

        while (!(b_done && r_done) && cycle < AXIL_TIMEOUT) begin
          @(posedge axil_clk);
          cycle++;
          if (s_axil_bvalid && !b_done && !(aw_done && w_done))
            error($sformatf("write response to %03h before address and data were both accepted",
                            request_address));
          if (s_axil_rvalid && !r_done && !ar_done)
            error($sformatf("read data for %03h before its address was accepted", request_address));
          if (s_axil_bvalid && s_axil_bready) begin
            b_done = 1;
            reply_write_response = s_axil_bresp;
          end
          if (s_axil_rvalid && s_axil_rready) begin
            r_done = 1;
            reply_data = s_axil_rdata;
            reply_read_response = s_axil_rresp;
          end
          if (s_axil_awvalid && s_axil_awready)
            aw_done = 1;
          if (s_axil_wvalid && s_axil_wready)
            w_done = 1;
          if (request_write && aw_done && w_done && write_edge == 0)
            write_edge = axil_cycle;
          if (s_axil_arvalid && s_axil_arready) begin
            ar_done = 1;
            read_edge = axil_cycle;
            read_accept_time = $realtime;
          end
          if (s_axil_bvalid)
            b_seen++;
          if (s_axil_rvalid)
            r_seen++;
          #SKEW;
          s_axil_awvalid = !aw_done && cycle >= request_aw_delay;
          s_axil_wvalid = !w_done && cycle >= request_w_delay;
          s_axil_bready = !b_done && b_seen >= request_b_delay;
          s_axil_arvalid = !ar_done;
          s_axil_rready = !r_done && r_seen >= request_r_delay;
        end

        if (!(b_done && r_done))
          error($sformatf("transfer at %03h timed out", request_address));
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        s_axil_bready = 0;
        s_axil_arvalid = 0;
        s_axil_rready = 0;

        again = 0;
        if (request_operation == OPERATION_WRITE && reply_write_response != 2'b00)
          error($sformatf("write of %08h to %03h got response %b", request_data, request_address,
                          reply_write_response));
        if (request_operation >= OPERATION_READ && reply_read_response != 2'b00)
          error($sformatf("read of %03h got response %b", request_address, reply_read_response));
        if (request_operation >= OPERATION_EXPECT
            && (reply_data & request_mask) != (request_data & request_mask)) begin
          if (request_operation == OPERATION_WAIT && polls < request_limit) begin
            again = 1;
            polls++;
            repeat (15) @(posedge axil_clk);
          end else begin
            error($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h",
                            request_what, request_address, reply_data, request_data, request_mask));
          end
        end
      end
      axil_request = 0;
    end
  end

  task automatic axil_write_timed(input logic [11:0] address, input logic [31:0] data,
                                  input logic [3:0] strobes, input int aw_delay, input int w_delay,
                                  input int b_delay, output logic [1:0] response);
    axil_transfer(1, 0, address, data, strobes, aw_delay, w_delay, b_delay, 0, 0);
    response = reply_write_response;
  endtask

  task automatic axil_read_timed(input logic [11:0] address, input int r_delay, input bit immediate,
                                 output logic [31:0] data, output logic [1:0] response);
    axil_transfer(0, 1, address, 0, 0, 0, 0, 0, r_delay, immediate);
    data = reply_data;
    response = reply_read_response;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    wait (!axil_request);
    request_plain(OPERATION_WRITE, address);
    request_data = data;
    axil_go();
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    wait (!axil_request);
    request_plain(OPERATION_READ, address);
    axil_go();
    data = reply_data;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask,
                                 input logic [31:0] value, input string what);
    wait (!axil_request);
    request_plain(OPERATION_EXPECT, address);
    request_mask = mask;
    request_data = value;
    request_what = what;
    axil_go();
  endtask

  // polls every 16 axil cycles, at most limit more times
  task automatic wait_register(input logic [11:0] address, input logic [31:0] mask,
                               input logic [31:0] value, input int limit, input string what);
    wait (!axil_request);
    request_plain(OPERATION_WAIT, address);
    request_mask = mask;
    request_data = value;
    request_limit = limit;
    request_what = what;
    axil_go();
  endtask

  task automatic clear_events();
    write_register(REG_EVENTS, 32'hFFFF_FFFF);
  endtask

  task automatic read_time(output logic [31:0] tau);
    read_register(REG_TIME, tau);
  endtask

  // AXI4-STREAM DRIVER
  // Beats wait in a queue for one process that offers each until it is accepted.
  logic [40:0] stream_queue [$];
  int stream_queued = 0;
  int stream_sent = 0;
  bit stream_in_packet = 0;

  initial begin : stream_server
    logic [40:0] beat;
    int waited;
    @(posedge pkt_clk);
    #SKEW;
    forever begin
      if (stream_queue.size() == 0) begin
        @(posedge pkt_clk);
        #SKEW;
      end else begin
        beat = stream_queue.pop_front();
        repeat (int'(beat[40:33])) begin
          @(posedge pkt_clk);
          #SKEW;
        end
        s_axis_tdata = beat[31:0];
        s_axis_tlast = beat[32];
        s_axis_tvalid = 1;
        waited = 0;
        do begin
          @(posedge pkt_clk);
          waited++;
        end while (!s_axis_tready && waited < STREAM_TIMEOUT);
        if (!s_axis_tready)
          error("s_axis_tready stayed low, beat not accepted");
        stream_in_packet = !beat[32];
        #SKEW;
        s_axis_tvalid = 0;
        s_axis_tlast = 0;
        stream_sent++;
      end
    end
  end

  function automatic void queue_beat(input logic [31:0] data, input bit last, input int idle);
    stream_queue.push_back({8'(idle), last, data});
    stream_queued++;
  endfunction

  // returns just after the edge that accepted the last queued beat
  task automatic wait_stream_idle();
    wait (stream_sent >= stream_queued);
  endtask

  function automatic logic [31:0] header(input int carrier, input int count);
    return {4'hA, 9'd0, 3'(carrier), 8'd0, 8'(count - 1)};
  endfunction

  function automatic logic [31:0] scramble(input logic [31:0] value);
    logic [31:0] x;
    x = value ^ 32'h9E37_79B9;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 15);
    return x;
  endfunction

  function automatic logic [31:0] pattern_sample(input int pattern, input int pattern_seed,
                                                 input int index);
    int i_value;
    int q_value;
    case (pattern)
      PATTERN_RAMP: begin
        i_value = (index * 1500 + pattern_seed * 700) % 24000 - 12000;
        q_value = 9000 - (index * 1100 + pattern_seed * 300) % 18000;
      end
      PATTERN_CONSTANT: begin
        i_value = 6000 + pattern_seed * 100;
        q_value = -3000 - pattern_seed * 50;
      end
      PATTERN_FULL_SCALE: begin
        i_value = 32767;
        q_value = 32767;
      end
      PATTERN_POSITIVE: begin
        i_value = 12000 + (index * 1700 + pattern_seed * 900) % 8001;
        q_value = 20000 - (index * 1300 + pattern_seed * 500) % 8001;
      end
      default:
        return scramble(pattern_seed * 65536 + index);
    endcase
    return {16'(i_value), 16'(q_value)};
  endfunction

  function automatic void queue_packet(input int carrier, input logic [31:0] timestamp,
                                      input int count, input int pattern, input int pattern_seed);
    queue_beat(header(carrier, count), 0, 0);
    queue_beat(timestamp, 0, 0);
    for (int i = 0; i < count; i++)
      queue_beat(pattern_sample(pattern, pattern_seed, i), i == count - 1, 0);
  endfunction

  task automatic send_packet(input int carrier, input logic [31:0] timestamp, input int count,
                             input int pattern, input int pattern_seed);
    queue_packet(carrier, timestamp, count, pattern, pattern_seed);
    wait_stream_idle();
  endtask

  // One beat with tlast ends the discard that follows every packet-domain reset, the first one too.
  task automatic send_flush();
    queue_beat(32'h0, 1, 0);
    wait_stream_idle();
  endtask

  task automatic wait_beats(input int count);
    int waited;
    waited = 0;
    while (stream_accepted < count && waited < STREAM_TIMEOUT) begin
      @(posedge pkt_clk);
      waited++;
    end
    if (stream_accepted < count)
      error($sformatf("stream stalled at %0d beats, waiting for %0d", stream_accepted, count));
  endtask

  // CARRIER MODEL
  int sine [0:1023];
  longint expected_i [0:MODEL_DEPTH-1];
  longint expected_q [0:MODEL_DEPTH-1];
  int expected_length;
  logic [31:0] model_input [0:1023];
  int model_input_count;

  logic [24:0] carrier_step [0:CARRIERS-1];
  logic [31:0] carrier_freq [0:CARRIERS-1];
  logic [15:0] carrier_gain [0:CARRIERS-1];

  task automatic build_sine();
    real pi;
    pi = 3.14159265358979323846;
    for (int k = 0; k < 1024; k++)
      sine[k] = $rtoi(65535.0 * $sin(pi / 2.0 * (real'(k) + 0.5) / 1024.0) + 0.5);
  endtask

  function automatic longint rounded_shift(input longint value, input int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint interpolate(input longint h0, input longint h1, input longint h2,
                                         input longint h3, input longint m);
    longint d;
    longint c3;
    longint c2;
    longint c1;
    longint s2;
    longint s1;
    d = (h3 - h0) + 3 * (h1 - h2);
    c3 = rounded_shift(d * 10923, 16);
    c2 = ((h0 + h2) >>> 1) - h1;
    c1 = (h2 - h1) - c2 - c3;
    s2 = c2 + rounded_shift(c3 * m, 16);
    s1 = c1 + rounded_shift(s2 * m, 16);
    return h1 + rounded_shift(s1 * m, 16);
  endfunction

  function automatic longint sample_i(input logic [31:0] word);
    return longint'($signed(word[31:16]));
  endfunction

  function automatic longint sample_q(input logic [31:0] word);
    return longint'($signed(word[15:0]));
  endfunction

  task automatic expected_clear();
    for (int i = 0; i < MODEL_DEPTH; i++) begin
      expected_i[i] = 0;
      expected_q[i] = 0;
    end
    expected_length = 0;
    model_input_count = 0;
  endtask

  task automatic model_append(input int count, input int pattern, input int pattern_seed);
    for (int i = 0; i < count; i++)
      model_input[model_input_count + i] = pattern_sample(pattern, pattern_seed, i);
    model_input_count += count;
  endtask

  // Plays the appended samples from idle on a carrier with no rate loop, starting offset rotations
  // after the reference rotation, and adds its output to the expected composite.
  bit model_request = 0;
  int model_offset;
  logic [24:0] model_step;
  logic [31:0] model_freq;
  logic [15:0] model_gain;

  task automatic model_play(input int offset, input logic [24:0] step, input logic [31:0] freq,
                            input logic [15:0] gain);
    model_offset = offset;
    model_step = step;
    model_freq = freq;
    model_gain = gain;
    model_request = 1;
    wait (!model_request);
  endtask

  initial begin : model_server
    longint hi [0:3];
    longint hq [0:3];
    longint mu;
    longint acc;
    logic [31:0] theta;
    longint y_i;
    longint y_q;
    longint sin_value;
    longint cos_value;
    longint r_i;
    longint r_q;
    int k;
    int next;
    int visit;
    int quiet;
    forever begin
      wait (model_request);
      for (int j = 0; j < 4; j++) begin
        hi[j] = 0;
        hq[j] = 0;
      end
      mu = 0;
      theta = 0;
      next = 0;
      visit = 0;
      quiet = 0;

      while (quiet < 8 && model_offset + visit < MODEL_DEPTH) begin
        acc = mu + longint'(model_step);
        if (acc >= (longint'(1) << 24)) begin
          mu = acc - (longint'(1) << 24);
          for (int j = 0; j < 3; j++) begin
            hi[j] = hi[j + 1];
            hq[j] = hq[j + 1];
          end
          hi[3] = next < model_input_count ? sample_i(model_input[next]) : 0;
          hq[3] = next < model_input_count ? sample_q(model_input[next]) : 0;
          next++;
        end else begin
          mu = acc;
        end

        y_i = interpolate(hi[0], hi[1], hi[2], hi[3], mu >>> 8);
        y_q = interpolate(hq[0], hq[1], hq[2], hq[3], mu >>> 8);

        k = int'(theta[29:20]);
        case (theta[31:30])
          2'd0: begin
            sin_value = sine[k];
            cos_value = sine[1023 - k];
          end
          2'd1: begin
            sin_value = sine[1023 - k];
            cos_value = -sine[k];
          end
          2'd2: begin
            sin_value = -sine[k];
            cos_value = -sine[1023 - k];
          end
          default: begin
            sin_value = -sine[1023 - k];
            cos_value = sine[k];
          end
        endcase
        r_i = rounded_shift(y_i * cos_value - y_q * sin_value, 16);
        r_q = rounded_shift(y_i * sin_value + y_q * cos_value, 16);
        theta = theta + model_freq;

        expected_i[model_offset + visit] += rounded_shift(r_i * longint'($signed(model_gain)), 15);
        expected_q[model_offset + visit] += rounded_shift(r_q * longint'($signed(model_gain)), 15);

        if (next >= model_input_count && hi[0] == 0 && hi[1] == 0 && hi[2] == 0 && hi[3] == 0
            && hq[0] == 0 && hq[1] == 0 && hq[2] == 0 && hq[3] == 0)
          quiet++;
        visit++;
      end

      if (model_offset + visit > expected_length)
        expected_length = model_offset + visit;
      model_input_count = 0;
      model_request = 0;
    end
  end

  function automatic logic [15:0] saturate(input longint value);
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return 16'(value);
  endfunction

  function automatic logic [31:0] expected_word(input int index);
    return {saturate(expected_i[index]), saturate(expected_q[index])};
  endfunction

  task automatic wait_composite(input int index, input int limit, output bit present);
    int waited;
    waited = 0;
    while (composite_count <= index && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    present = composite_count > index;
  endtask

  // Compares the recorded composite from its first nonzero sample at or after from with the
  // expected composite from its first nonzero sample, through the expected tail of zeros.
  bit check_request = 0;
  int check_from;
  int check_limit;
  string check_name;

  task automatic expect_composite(input int from, input int limit_rotations, input string what);
    check_from = from;
    check_limit = limit_rotations;
    check_name = what;
    check_request = 1;
    wait (!check_request);
  endtask

  initial begin : composite_checker
    int first_expected;
    int first_recorded;
    int mismatches;
    int j;
    bit present;
    bit failed;
    forever begin
      wait (check_request);
      failed = 0;
      first_expected = -1;
      for (int i = 0; i < expected_length; i++)
        if (first_expected < 0 && expected_word(i) != 0)
          first_expected = i;
      if (first_expected < 0) begin
        error($sformatf("%s: the model gives no nonzero sample", check_name));
        failed = 1;
      end

      first_recorded = check_from;
      while (!failed) begin
        wait_composite(first_recorded, 12 * check_limit, present);
        if (!present || first_recorded - check_from > check_limit) begin
          error($sformatf("%s: no nonzero composite sample within %0d rotations", check_name,
                          check_limit));
          failed = 1;
        end else if (composite_data[first_recorded] != 0) begin
          break;
        end else begin
          first_recorded++;
        end
      end

      mismatches = 0;
      for (int i = first_expected; i < expected_length && !failed; i++) begin
        j = first_recorded + i - first_expected;
        wait_composite(j, 60, present);
        if (!present) begin
          error($sformatf("%s: composite stopped at sample %0d", check_name, i - first_expected));
          failed = 1;
        end else if (composite_data[j] != expected_word(i)) begin
          mismatches++;
          if (mismatches <= 4)
            $display("  %s: sample %0d is %08h, expected %08h", check_name, i - first_expected,
                     composite_data[j], expected_word(i));
        end
      end
      if (mismatches > 0)
        error($sformatf("%s: %0d of %0d composite samples differ from the model", check_name,
                        mismatches, expected_length - first_expected));
      check_request = 0;
    end
  end

  task automatic expect_composite_zero(input int from, input int to, input string what);
    for (int i = from; i < to && i < composite_count; i++)
      if (composite_data[i] != 0) begin
        error($sformatf("%s: composite sample %0d is %08h, expected zero", what, i - from,
                        composite_data[i]));
        return;
      end
  endtask

  // Saves the expected composite so that a second model run can be compared beside it.
  longint alternate_i [0:MODEL_DEPTH-1];
  longint alternate_q [0:MODEL_DEPTH-1];
  int alternate_length;

  task automatic save_alternate();
    for (int i = 0; i < MODEL_DEPTH; i++) begin
      alternate_i[i] = expected_i[i];
      alternate_q[i] = expected_q[i];
    end
    alternate_length = expected_length;
  endtask

  function automatic logic [31:0] alternate_word(input int index);
    return {saturate(alternate_i[index]), saturate(alternate_q[index])};
  endfunction

  function automatic int first_recorded(input int from);
    for (int i = from; i < composite_count; i++)
      if (composite_data[i] != 0)
        return i;
    return -1;
  endfunction

  function automatic int first_alternate();
    for (int i = 0; i < alternate_length; i++)
      if (alternate_word(i) != 0)
        return i;
    return -1;
  endfunction

  // After a change in mid-packet every sample must follow the saved composite, then the expected
  // one from some sample on, and never go back.
  task automatic expect_switch(input int from, input string what);
    int recorded;
    int expected;
    bit switched;
    logic [31:0] sample;
    recorded = first_recorded(from);
    expected = first_alternate();
    switched = 0;
    if (recorded < 0 || expected < 0) begin
      error({what, ": no nonzero composite sample"});
      return;
    end
    for (int i = 0; expected + i < expected_length || expected + i < alternate_length; i++) begin
      if (recorded + i >= composite_count) begin
        error({what, ": composite ended early"});
        return;
      end
      sample = composite_data[recorded + i];
      if (!switched && sample != alternate_word(expected + i))
        switched = 1;
      if (switched && sample != expected_word(expected + i)) begin
        error($sformatf("%s: sample %0d is %08h, expected %08h before the change or %08h after it",
                        what, i, sample, alternate_word(expected + i),
                        expected_word(expected + i)));
        return;
      end
    end
    if (!switched)
      error({what, ": the change never took effect"});
  endtask

  task automatic wait_playing(input int from);
    while (composite_count <= from || composite_data[composite_count - 1] == 0)
      @(posedge core_clk);
  endtask

  task automatic wait_rotations(input int count);
    repeat (SLOTS * count) @(posedge core_clk);
  endtask

  // CARRIER SET-UP
  task automatic configure_carrier(input int carrier, input logic [31:0] freq,
                                   input logic [24:0] step, input logic [15:0] gain);
    write_register(freq_address(carrier), freq);
    write_register(step_address(carrier), 32'(step));
    write_register(gain_address(carrier), 32'(gain));
    write_register(loop_address(carrier), 0);
    carrier_freq[carrier] = freq;
    carrier_step[carrier] = step;
    carrier_gain[carrier] = gain;
  endtask

  // delivery at one beat per packet cycle, plus margin
  function automatic int arrival_margin(input int count);
    return 30 + count / 4;
  endfunction

  // one packet from idle on an enabled carrier, against the model
  task automatic play_known_packet(input int carrier, input int count, input int pattern,
                                   input int pattern_seed, input string what);
    logic [31:0] tau;
    int from;
    read_time(tau);
    from = composite_count;
    expected_clear();
    model_append(count, pattern, pattern_seed);
    model_play(0, carrier_step[carrier], carrier_freq[carrier], carrier_gain[carrier]);
    send_packet(carrier, tau + arrival_margin(count), count, pattern, pattern_seed);
    expect_composite(from, 400, what);
  endtask

  // The packet is already lateness rotations late when it is sent, so it plays only while WINDOW
  // holds a value above that, such as its reset value of 192 rotations.
  task automatic play_late_packet(input int carrier, input int lateness, input string when);
    logic [31:0] tau;
    int from;
    write_register(REG_EVENTS, late_event(carrier));
    read_time(tau);
    from = composite_count;
    expected_clear();
    model_append(16, PATTERN_RAMP, lateness);
    model_play(0, carrier_step[carrier], carrier_freq[carrier], carrier_gain[carrier]);
    send_packet(carrier, tau - lateness, 16, PATTERN_RAMP, lateness);
    expect_composite(from, 60, $sformatf("packet %0d rotations late %s", lateness, when));
    expect_register(REG_EVENTS, late_event(carrier), 0,
                    $sformatf("LATE[%0d] for a packet %0d rotations late %s", carrier, lateness,
                              when));
  endtask

  // RESETS
  task automatic pulse_core_reset();
    @(posedge core_clk);
    #SKEW;
    core_rst_n = 0;
    #(RESET_CYCLES * core_period);
    core_rst_n = 1;
  endtask

  task automatic pulse_pkt_reset();
    @(posedge pkt_clk);
    #SKEW;
    pkt_rst_n = 0;
    #(RESET_CYCLES * PKT_PERIOD);
    pkt_rst_n = 1;
  endtask

  task automatic wait_ready();
    wait_register(REG_STATUS, STATUS_CORE_READY | STATUS_PKT_READY,
                  STATUS_CORE_READY | STATUS_PKT_READY, 40, "ready after reset");
  endtask

  task automatic bring_up();
    repeat (RESET_CYCLES + 4) @(posedge axil_clk);
    #SKEW;
    core_rst_n = 1;
    pkt_rst_n = 1;
    axil_rst_n = 1;
    monitors_on = 1;
    wait_ready();
    send_flush();
  endtask

  // CASE FILES
  logic [35:0] setup_list [0:LIST_DEPTH-1];
  logic [35:0] final_list [0:LIST_DEPTH-1];
  logic [51:0] stream_list [0:STREAM_DEPTH-1];
  logic [35:0] expect_list [0:EXPECT_DEPTH-1];

  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  // Lists are one hex digit wider than their lines and filled with a marker first, so a short file
  // shows as a marker where data should be.
  task automatic load_case(input string folder, output bit loaded);
    string names [4];
    names = '{"setup.hex", "stream.hex", "expect.hex", "final.hex"};
    loaded = 1;
    foreach (names[i])
      if (!readable({folder, names[i]})) begin
        error({"cannot read ", folder, names[i]});
        loaded = 0;
      end
    if (!loaded)
      return;
    for (int i = 0; i < LIST_DEPTH; i++) begin
      setup_list[i] = 36'hF_0000_0000;
      final_list[i] = 36'hF_0000_0000;
    end
    for (int i = 0; i < STREAM_DEPTH; i++)
      stream_list[i] = 52'hF_0000_0000_0000;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expect_list[i] = 36'hF_0000_0000;
    $readmemh({folder, "setup.hex"}, setup_list);
    $readmemh({folder, "stream.hex"}, stream_list);
    $readmemh({folder, "expect.hex"}, expect_list);
    $readmemh({folder, "final.hex"}, final_list);
  endtask

  task automatic case_setup(input string folder, output bit good);
    int i;
    i = 0;
    good = 1;
    while (good) begin
      if (i + 1 >= LIST_DEPTH || setup_list[i][35:32] != 0) begin
        error({folder, "setup.hex has no end line FFFFFFFF"});
        good = 0;
      end else if (setup_list[i][31:0] == 32'hFFFF_FFFF) begin
        break;
      end else if (setup_list[i + 1][35:32] != 0 || setup_list[i][31:12] != 0) begin
        error($sformatf("%ssetup.hex: bad entry at line %0d", folder, i));
        good = 0;
      end else begin
        write_register(setup_list[i][11:0], setup_list[i + 1][31:0]);
        i += 2;
      end
    end
  endtask

  task automatic case_stream(input int beats);
    for (int i = 1; i <= beats; i++)
      queue_beat(stream_list[i][31:0], stream_list[i][32], int'(stream_list[i][47:40]));
    wait_stream_idle();
  endtask

  task automatic case_compare(input string name, input int from, input int samples);
    int first;
    int mismatches;
    longint cycles;
    bit present;
    first = from;
    forever begin
      wait_composite(first, 400000, present);
      if (!present) begin
        error({name, ": no nonzero composite sample"});
        return;
      end
      if (composite_data[first] != 0)
        break;
      first++;
    end

    mismatches = 0;
    for (int i = 0; i < samples; i++) begin
      wait_composite(first + i, 60, present);
      if (!present) begin
        error($sformatf("%s: composite stopped at sample %0d of %0d", name, i, samples));
        return;
      end
      if (composite_data[first + i] != expect_list[1 + i][31:0]) begin
        mismatches++;
        if (mismatches <= 8)
          $display("  %s: sample %0d is %08h, expected %08h", name, i, composite_data[first + i],
                   expect_list[1 + i][31:0]);
      end
    end
    if (mismatches > 0)
      error($sformatf("%s: %0d of %0d composite samples differ from expect.hex", name, mismatches,
                      samples));

    if (samples > 1) begin
      cycles = composite_cycle[first + samples - 1] - composite_cycle[first];
      if (name == "workload")
        $display("FIGURE composite_cycles %0.4f", real'(cycles) / real'(samples - 1));
    end
  endtask

  task automatic case_final(input string folder);
    int i;
    logic [31:0] data;
    i = 0;
    while (1) begin
      if (i + 2 >= LIST_DEPTH || final_list[i][35:32] != 0) begin
        error({folder, "final.hex has no end line FFFFFFFF"});
        return;
      end
      if (final_list[i][31:0] == 32'hFFFF_FFFF)
        return;
      if (final_list[i + 1][35:32] != 0 || final_list[i + 2][35:32] != 0
          || final_list[i][31:12] != 0) begin
        error($sformatf("%sfinal.hex: bad entry at line %0d", folder, i));
        return;
      end
      read_register(final_list[i][11:0], data);
      if ((data & final_list[i + 1][31:0]) != final_list[i + 2][31:0])
        error($sformatf("final register %03h reads %08h, expected %08h under mask %08h",
                        final_list[i][11:0], data, final_list[i + 2][31:0],
                        final_list[i + 1][31:0]));
      i += 3;
    end
  endtask

  task automatic run_case(input string name);
    string folder;
    bit good;
    int beats;
    int samples;
    int from;
    folder = {"tests/cases/", name, "/"};
    load_case(folder, good);
    if (!good)
      return;

    beats = int'(stream_list[0][47:0]);
    samples = int'(expect_list[0][31:0]);
    if (stream_list[0][51:48] != 0 || beats < 1 || beats >= STREAM_DEPTH
        || stream_list[beats][51:48] != 0) begin
      error({folder, "stream.hex: beat count does not match its lines"});
      return;
    end
    for (int i = 1; i <= beats; i++)
      if (stream_list[i][39:33] != 0) begin
        error($sformatf("%sstream.hex: bad beat line %0d", folder, i));
        return;
      end
    if (expect_list[0][35:32] != 0 || samples < 1 || samples >= EXPECT_DEPTH
        || expect_list[samples][35:32] != 0 || samples >= RECORD_DEPTH / 2) begin
      error({folder, "expect.hex: sample count does not match its lines"});
      return;
    end

    from = composite_count;
    case_setup(folder, good);
    if (!good)
      return;
    fork
      case_stream(beats);
      case_compare(name, from, samples);
    join
    case_final(folder);
  endtask

  // RUN: MALFORMED
  task automatic send_malformed(input int kind, input logic [31:0] timestamp);
    logic [31:0] good_header;
    good_header = header(0, 4);
    case (kind)
      0: begin
        queue_beat({4'hB, good_header[27:0]}, 0, 0);
        queue_beat(timestamp, 0, 0);
        for (int i = 0; i < 4; i++)
          queue_beat(pattern_sample(PATTERN_CONSTANT, 1, i), i == 3, 0);
      end
      1, 2, 3, 4: begin
        case (kind)
          1: good_header[23] = 1;
          2: good_header[12] = 1;
          3: good_header[18:16] = 3'd6;
          default: good_header[18:16] = 3'd7;
        endcase
        queue_beat(good_header, 0, 0);
        queue_beat(timestamp, 0, 0);
        for (int i = 0; i < 4; i++)
          queue_beat(pattern_sample(PATTERN_CONSTANT, 1, i), i == 3, 0);
      end
      5:
        queue_beat(good_header, 1, 0);
      6: begin
        queue_beat(good_header, 0, 0);
        queue_beat(timestamp, 1, 0);
      end
      7: begin
        queue_beat(header(0, 8), 0, 0);
        queue_beat(timestamp, 0, 0);
        for (int i = 0; i < 5; i++)
          queue_beat(pattern_sample(PATTERN_CONSTANT, 1, i), i == 4, 0);
      end
      default: begin
        queue_beat(good_header, 0, 0);
        queue_beat(timestamp, 0, 0);
        for (int i = 0; i < 7; i++)
          queue_beat(pattern_sample(PATTERN_CONSTANT, 1, i), i == 6, 0);
      end
    endcase
    wait_stream_idle();
  endtask

  task automatic run_malformed();
    logic [31:0] tau;
    logic [31:0] start;
    logic [31:0] expected_events;
    int from;
    int beats;
    int playing_from;
    int waiting;

    bring_up();
    write_register(REG_TIME, 32'h0000_1000);
    // The boundary cases below are timed for a window of 64 rotations, not the reset value.
    write_register(REG_WINDOW, 32'h40);
    configure_carrier(0, 32'h0100_0000, 25'h80_0000, 16'h3000);
    configure_carrier(1, 32'h0, 25'hC0_0000, 16'h4000);
    configure_carrier(2, 32'h0, 25'hC0_0000, 16'h4000);
    configure_carrier(3, 32'h0080_0000, 25'h80_0000, 16'h2000);
    configure_carrier(5, 32'h0, 25'hC0_0000, 16'h4000);
    write_register(REG_ENABLE, 32'h1F);

    // malformed packets of every kind
    read_time(tau);
    from = composite_count;
    for (int kind = 0; kind < 9; kind++)
      send_malformed(kind, tau + 20);
    wait_rotations(60);
    expect_composite_zero(from, composite_count, "malformed packets");
    expect_register(REG_MALFORMED, 32'hFFFF, 9, "MALFORMED after nine malformed packets");
    expect_register(REG_PACKETS, 32'hFFFF, 0, "PACKETS after malformed packets");
    expect_register(REG_DROPPED, 32'hFFFF, 0, "DROPPED after malformed packets");
    expect_register(REG_EVENTS, EVENT_FIELDS, EVENT_MALFORMED, "EVENTS after malformed packets");
    expect_register(state_address(0), 32'h7, 0, "STATE[0] after malformed packets");

    // good packets after them
    play_known_packet(0, 12, PATTERN_RAMP, 3, "good packet after malformed ones");
    expected_events = EVENT_MALFORMED | underflow_event(0);
    wait_register(REG_EVENTS, EVENT_FIELDS, expected_events, 20,
                  "UNDERFLOW[0] after the good packet");
    play_known_packet(0, 1, PATTERN_CONSTANT, 4, "packet of one sample");
    expect_register(REG_PACKETS, 32'hFFFF, 2, "PACKETS after the good packets");

    // late packet
    read_time(tau);
    from = composite_count;
    send_packet(1, tau - 300, 16, PATTERN_CONSTANT, 2);
    wait_rotations(40);
    expected_events |= late_event(1);
    expect_register(REG_EVENTS, EVENT_FIELDS, expected_events, "EVENTS after a late packet");
    expect_register(state_address(1), 32'h7, 0, "STATE[1] after a late packet");
    expect_register(REG_PACKETS, 32'hFFFF, 3, "PACKETS after a late packet");

    // packet for a disabled carrier
    send_packet(5, tau + 40, 16, PATTERN_CONSTANT, 3);
    wait_rotations(40);
    expect_composite_zero(from, composite_count, "late packet and packet for a disabled carrier");
    expected_events |= EVENT_DROPPED;
    expect_register(REG_EVENTS, EVENT_FIELDS, expected_events,
                    "EVENTS after a packet for a disabled carrier");
    expect_register(REG_DROPPED, 32'hFFFF, 1, "DROPPED after a packet for a disabled carrier");
    expect_register(REG_PACKETS, 32'hFFFF, 3, "PACKETS after a packet for a disabled carrier");

    // early packet at a boundary
    write_register(REG_EVENTS, underflow_event(0));
    expected_events &= ~underflow_event(0);
    read_time(tau);
    start = tau + arrival_margin(24);
    from = composite_count;
    expected_clear();
    model_append(12, PATTERN_RAMP, 7);
    model_play(0, carrier_step[0], carrier_freq[0], carrier_gain[0]);
    model_append(12, PATTERN_RANDOM, 8);
    model_play(150, carrier_step[0], carrier_freq[0], carrier_gain[0]);
    queue_packet(0, start, 12, PATTERN_RAMP, 7);
    queue_packet(0, start + 150, 12, PATTERN_RANDOM, 8);
    fork
      expect_composite(from, 200, "next packet early at the boundary");
      begin
        do
          read_time(tau);
        while ($signed(tau - start) < 100);
        expect_register(state_address(0), 32'h7, 32'h2,
                        "STATE[0] between a packet and an early one");
        expect_register(REG_EVENTS, EVENT_FIELDS, expected_events,
                        "EVENTS between a packet and an early one");
      end
    join
    expected_events |= underflow_event(0);
    wait_register(REG_EVENTS, EVENT_FIELDS, expected_events, 20,
                  "UNDERFLOW[0] after the early packet");

    // late packet at a boundary
    configure_carrier(4, 32'hF000_0000, 25'hA0_0000, 16'h5000);
    read_time(tau);
    start = tau + arrival_margin(24);
    from = composite_count;
    expected_clear();
    model_append(16, PATTERN_RAMP, 9);
    model_play(0, carrier_step[4], carrier_freq[4], carrier_gain[4]);
    queue_packet(4, start, 16, PATTERN_RAMP, 9);
    queue_packet(4, start - 200, 8, PATTERN_FULL_SCALE, 0);
    expect_composite(from, 200, "next packet late at the boundary");
    expected_events |= late_event(4);
    expect_register(REG_EVENTS, EVENT_FIELDS, expected_events,
                    "EVENTS after a late packet at the boundary");
    expect_register(state_address(4), 32'h7, 0, "STATE[4] after a late packet at the boundary");
    expect_register(REG_PACKETS, 32'hFFFF, 7, "PACKETS after the boundary cases");
    clear_events();
    expected_events = 0;

    // carrier disabled while the ingress waits
    read_time(tau);
    from = composite_count;
    expected_clear();
    model_append(256, PATTERN_RAMP, 5);
    model_append(64, PATTERN_RANDOM, 6);
    model_play(0, carrier_step[3], carrier_freq[3], carrier_gain[3]);
    beats = stream_accepted;
    queue_packet(3, tau + arrival_margin(256), 256, PATTERN_RAMP, 5);
    queue_packet(2, tau + 100000, 256, PATTERN_CONSTANT, 7);
    queue_packet(2, tau + 100300, 256, PATTERN_CONSTANT, 8);
    queue_packet(2, tau + 100600, 16, PATTERN_CONSTANT, 9);
    queue_packet(3, tau + arrival_margin(256) + 512, 64, PATTERN_RANDOM, 6);
    wait_beats(beats + 258 * 3 + 2);
    playing_from = stream_accepted;
    repeat (250) @(posedge pkt_clk);
    if (stream_accepted != playing_from)
      error("ingress took a sample of a packet whose carrier has no room");
    expect_register(state_address(2), 32'h7, 32'h4, "STATE[2] with two packets waiting");
    expect_register(REG_PACKETS, 32'hFFFF, 10, "PACKETS while the ingress waits");
    expect_register(REG_EVENTS, EVENT_FIELDS, expected_events, "EVENTS while the ingress waits");
    write_register(REG_ENABLE, 32'h1B);
    expect_register(REG_ENABLE, 32'hFFFF_FFFF, 32'h1B, "ENABLE with carrier 2 disabled");
    wait_beats(beats + 258 * 3 + 18 + 66);
    expect_composite(from, 600, "carrier 3 while carrier 2 is disabled");
    wait_stream_idle();
    expect_register(state_address(2), 32'h7, 0, "STATE[2] after the carrier was disabled");
    expected_events |= underflow_event(3);
    wait_register(REG_EVENTS, EVENT_FIELDS, expected_events, 20, "EVENTS at the end");
    expect_register(REG_PACKETS, 32'hFFFF, 12, "PACKETS at the end");
    expect_register(REG_MALFORMED, 32'hFFFF, 9, "MALFORMED at the end");
    expect_register(REG_DROPPED, 32'hFFFF, 1, "DROPPED at the end");

    // two waiting packets on every carrier
    // The single packet between the two pairs makes the second pair start at the other descriptor.
    // Beats are queued without waiting for them, so that a pair the ingress refuses shows in STATE.
    write_register(REG_ENABLE, 32'h3F);
    wait_rotations(4);
    for (int c = 0; c < CARRIERS; c++) begin
      for (int round = 0; round < 3; round++) begin
        waiting = round == 1 ? 1 : 2;
        read_time(tau);
        for (int k = 0; k < waiting; k++)
          queue_packet(c, tau + 20000 + 500 * k, 4, PATTERN_CONSTANT, k);
        repeat (6 * waiting + 40) @(posedge pkt_clk);
        wait_rotations(4);
        expect_register(state_address(c), 32'h7, 32'(waiting << 1),
                        $sformatf("STATE[%0d] with %0d early packets sent", c, waiting));
        write_register(REG_ENABLE, 32'h3F & ~(32'h1 << c));
        wait_stream_idle();
        wait_rotations(4);
        expect_register(state_address(c), 32'h7, 0,
                        $sformatf("STATE[%0d] after its early packets were discarded", c));
        write_register(REG_ENABLE, 32'h3F);
        wait_rotations(4);
      end
    end
    expect_register(REG_PACKETS, 32'hFFFF, 42, "PACKETS after the waiting packets");
    expect_register(REG_DROPPED, 32'hFFFF, 1, "DROPPED after the waiting packets");
  endtask

  // RUN: RESET_CORE
  task automatic run_reset_core();
    logic [31:0] tau;
    logic [31:0] data;
    int from;
    int beats;

    bring_up();
    write_register(REG_TIME, 32'h0010_0000);
    write_register(REG_IRQ_MASK, 32'h1000_0001);
    configure_carrier(0, 32'h0200_0000, 25'hC0_0000, 16'h3000);
    configure_carrier(1, 32'hFE00_0000, 25'h60_0000, 16'h2800);
    write_register(REG_ENABLE, 32'h03);

    // mid-packet traffic
    read_time(tau);
    from = composite_count;
    send_packet(0, tau + arrival_margin(160), 160, PATTERN_RAMP, 1);
    wait_playing(from);
    beats = stream_accepted;
    queue_packet(1, tau + 400, 200, PATTERN_RANDOM, 2);
    wait_beats(beats + 60);

    // reset with reads during it
    fork
      pulse_core_reset();
      begin
        repeat (8) @(posedge axil_clk);
        expect_register(REG_STATUS, 32'hF, STATUS_PKT_READY, "STATUS during a core reset");
        expect_register(REG_TIME, 32'hFFFF_FFFF, 0, "TIME during a core reset");
      end
    join
    from = composite_count;

    // interrupted packet dropped
    wait_stream_idle();
    wait_ready();
    expect_register(REG_DROPPED, 32'hFFFF, 1, "DROPPED after a core reset interrupted a packet");
    expect_register(REG_EVENTS, EVENT_DROPPED, EVENT_DROPPED, "EVENTS.DROPPED after a core reset");
    expect_register(REG_STATUS, 32'hF, STATUS_CORE_READY | STATUS_PKT_READY,
                    "STATUS after a core reset");
    for (int c = 0; c < CARRIERS; c++)
      expect_register(state_address(c), 32'h7, 0, "STATE after a core reset");

    // registers keep their values
    expect_register(REG_ENABLE, 32'hFFFF_FFFF, 32'h03, "ENABLE after a core reset");
    expect_register(REG_IRQ_MASK, 32'hFFFF_FFFF, 32'h1000_0001, "IRQ_MASK after a core reset");
    expect_register(REG_WINDOW, 32'hFFFF_FFFF, WINDOW_RESET, "WINDOW after a core reset");
    expect_register(REG_BUILD, 32'hFFFF_FFFF, BUILD_VALUE, "BUILD after a core reset");
    expect_register(freq_address(0), 32'hFFFF_FFFF, 32'h0200_0000, "FREQ[0] after a core reset");
    expect_register(step_address(0), 32'hFFFF_FFFF, 32'hC0_0000, "STEP[0] after a core reset");
    expect_register(gain_address(1), 32'hFFFF_FFFF, 32'h2800, "GAIN[1] after a core reset");

    // packet before the TIME write
    clear_events();
    send_packet(0, 32'h0000_0010, 16, PATTERN_CONSTANT, 4);
    wait_rotations(40);
    expect_register(REG_EVENTS, late_event(0), late_event(0),
                    "EVENTS.LATE[0] before TIME is written");
    expect_register(state_address(0), 32'h7, 0, "STATE[0] before TIME is written");
    expect_composite_zero(from, composite_count, "composite after a core reset");

    // traffic after the TIME write
    write_register(REG_TIME, 32'h0020_0000);
    expect_register(REG_STATUS, STATUS_TIME_VALID, STATUS_TIME_VALID,
                    "TIME_VALID after TIME is written");
    play_known_packet(0, 24, PATTERN_RAMP, 9, "packet after a core reset");
    expect_register(REG_PACKETS, 32'hFFFF, 3, "PACKETS after a core reset");
    expect_register(REG_MALFORMED, 32'hFFFF, 0, "MALFORMED after a core reset");
    read_register(REG_DROPPED, data);
    if (data[15:0] != 1)
      error($sformatf("DROPPED is %0d at the end, expected 1", data[15:0]));

    // late packet with WINDOW unwritten
    play_late_packet(0, 128, "after a core reset");
  endtask

  // RUN: RESET_PKT
  task automatic run_reset_pkt();
    logic [31:0] tau;
    logic [31:0] data;
    int from;
    int beats;

    bring_up();
    write_register(REG_TIME, 32'h0300_0000);
    configure_carrier(0, 32'h0100_0000, 25'hC0_0000, 16'h3000);
    configure_carrier(1, 32'h0, 25'hA0_0000, 16'h3800);
    configure_carrier(2, 32'h0, 25'hA0_0000, 16'h3800);
    write_register(REG_ENABLE, 32'h07);

    // mid-packet traffic
    read_time(tau);
    from = composite_count;
    send_packet(0, tau + arrival_margin(160), 160, PATTERN_RAMP, 2);
    send_packet(2, tau + 20000, 16, PATTERN_CONSTANT, 3);
    wait_rotations(4);
    expect_register(state_address(2), 32'h7, 32'h2, "STATE[2] with one packet waiting");
    wait_playing(from);
    clear_events();
    beats = stream_accepted;
    queue_packet(1, tau + 400, 200, PATTERN_RANDOM, 4);
    wait_beats(beats + 60);

    fork
      pulse_pkt_reset();
      begin
        repeat (12) @(posedge axil_clk);
        expect_register(REG_STATUS, 32'h3, STATUS_CORE_READY,
                        "STATUS during a packet-domain reset");
      end
    join

    // state after the reset
    wait_stream_idle();
    wait_ready();
    wait_rotations(16);
    from = composite_count;
    for (int c = 0; c < CARRIERS; c++)
      expect_register(state_address(c), 32'h7, 0, "STATE after a packet-domain reset");
    expect_register(REG_PACKETS, 32'hFFFF, 0, "PACKETS after a packet-domain reset");
    expect_register(REG_MALFORMED, 32'hFFFF, 0, "MALFORMED after a packet-domain reset");
    read_register(REG_DROPPED, data);
    if (data[15:0] > 1)
      error($sformatf("DROPPED is %0d after a packet-domain reset", data[15:0]));
    expect_register(REG_STATUS, 32'h7, 32'h7, "STATUS after a packet-domain reset");
    expect_register(REG_EVENTS, 32'h3F, 0, "UNDERFLOW after a packet-domain reset");
    expect_register(REG_ENABLE, 32'hFFFF_FFFF, 32'h07, "ENABLE after a packet-domain reset");
    expect_register(step_address(1), 32'hFFFF_FFFF, 32'hA0_0000,
                    "STEP[1] after a packet-domain reset");
    expect_register(REG_WINDOW, 32'hFFFF_FFFF, WINDOW_RESET, "WINDOW after a packet-domain reset");
    expect_register(REG_BUILD, 32'hFFFF_FFFF, BUILD_VALUE, "BUILD after a packet-domain reset");
    wait_rotations(30);
    expect_composite_zero(from, composite_count, "composite after a packet-domain reset");

    // traffic plays again
    play_known_packet(1, 20, PATTERN_RAMP, 5, "packet after a packet-domain reset");
    expect_register(REG_PACKETS, 32'hFFFF, 1, "PACKETS after the packet that follows the reset");
    expect_register(REG_MALFORMED, 32'hFFFF, 0, "MALFORMED at the end");
  endtask

  // RUN: RESET_AXIL
  task automatic run_reset_axil();
    logic [31:0] tau;
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] packets;
    int from;
    int beats;
    int waited;
    bit address_taken;
    bit read_taken;
    real release_time;

    bring_up();
    write_register(REG_TIME, 32'h0400_0000);
    write_register(REG_IRQ_MASK, 32'h1F3F_3F3F);
    write_register(REG_WINDOW, 32'h80);
    configure_carrier(0, 32'h0300_0000, 25'hC0_0000, 16'h3000);
    configure_carrier(1, 32'h0, 25'hA0_0000, 16'h3800);
    write_register(loop_address(1), 32'h0001_0302);
    write_register(REG_ENABLE, 32'h03);
    clear_events();

    // mid-packet traffic
    read_time(tau);
    from = composite_count;
    send_packet(0, tau + arrival_margin(160), 160, PATTERN_RAMP, 3);
    wait_playing(from);
    beats = stream_accepted;
    queue_packet(1, tau + 500, 200, PATTERN_RANDOM, 4);
    wait_beats(beats + 60);

    // transfers in progress
    wait (!axil_request);
    @(posedge axil_clk);
    #SKEW;
    s_axil_awaddr = REG_ENABLE;
    s_axil_awvalid = 1;
    s_axil_araddr = REG_ID;
    s_axil_arvalid = 1;
    s_axil_rready = 0;
    s_axil_bready = 0;
    waited = 0;
    address_taken = 0;
    read_taken = 0;
    while ((s_axil_awvalid || s_axil_arvalid) && waited < 8) begin
      @(posedge axil_clk);
      waited++;
      if (s_axil_awvalid && s_axil_awready)
        address_taken = 1;
      if (s_axil_arvalid && s_axil_arready)
        read_taken = 1;
      #SKEW;
      s_axil_awvalid = !address_taken;
      s_axil_arvalid = !read_taken;
    end
    repeat (2) @(posedge axil_clk);
    #SKEW;
    if (!address_taken)
      note("no write address was taken without its data, so no write is in progress at the reset");
    if (!s_axil_rvalid)
      note("no read response is pending at the reset");

    // reset and a first-cycle read
    axil_rst_n = 0;
    s_axil_awvalid = 0;
    s_axil_arvalid = 0;
    #(RESET_CYCLES * 2.0 * core_period);
    axil_rst_n = 1;
    release_time = $realtime;
    axil_read_timed(REG_ENABLE, 0, 1, data, response);
    if (response != 2'b00 || data != 0)
      error($sformatf("first read after a control reset gives %08h, response %b", data, response));
    expect_register(REG_WINDOW, 32'hFFFF_FFFF, WINDOW_RESET, "WINDOW after a control reset");
    expect_register(REG_BUILD, 32'hFFFF_FFFF, BUILD_VALUE, "BUILD after a control reset");

    // The address taken before the reset must be forgotten, so data offered alone for eight cycles
    // completes nothing and the write lands where the later address points.
    axil_write_timed(REG_WINDOW, 32'h55, 4'hF, 8, 0, 0, response);
    if (response != 2'b00)
      error($sformatf("write after a control reset got response %b", response));
    expect_register(REG_WINDOW, 32'hFFFF_FFFF, 32'h55, "WINDOW written after a control reset");

    // reset values
    wait_stream_idle();
    expect_register(REG_ENABLE, 32'hFFFF_FFFF, 0, "ENABLE after a control reset");
    expect_register(REG_IRQ_MASK, 32'hFFFF_FFFF, 0, "IRQ_MASK after a control reset");
    expect_register(REG_MBIST_CONTROL, 32'hFFFF_FFFF, 0, "MBIST_CONTROL after a control reset");
    expect_register(freq_address(0), 32'hFFFF_FFFF, 0, "FREQ[0] after a control reset");
    expect_register(step_address(0), 32'hFFFF_FFFF, 0, "STEP[0] after a control reset");
    expect_register(gain_address(0), 32'hFFFF_FFFF, 0, "GAIN[0] after a control reset");
    expect_register(loop_address(1), 32'hFFFF_FFFF, 0, "LOOP[1] after a control reset");
    expect_register(REG_EVENTS, 32'hFFFF_FFFF, 0, "EVENTS after a control reset");
    expect_register(REG_STATUS, 32'hF, STATUS_CORE_READY | STATUS_PKT_READY | STATUS_TIME_VALID,
                    "STATUS after a control reset");
    if (irq)
      error("irq high after a control reset");
    for (int c = 0; c < CARRIERS; c++)
      expect_register(state_address(c), 32'h7, 0, "STATE after a control reset");
    while ($realtime < release_time + 24 * core_period)
      @(posedge core_clk);
    from = composite_count;
    wait_rotations(20);
    expect_composite_zero(from, composite_count, "composite after a control reset");

    // traffic after set-up
    read_register(REG_PACKETS, packets);
    configure_carrier(0, 32'h0300_0000, 25'hC0_0000, 16'h3000);
    write_register(REG_ENABLE, 32'h01);
    play_known_packet(0, 24, PATTERN_RAMP, 6, "packet after a control reset");
    expect_register(REG_PACKETS, 32'hFFFF, packets + 1,
                    "PACKETS after the packet that follows the reset");
  endtask

  // RUN: RESET_ALL
  task automatic random_configuration();
    logic [31:0] value;
    for (int c = 0; c < CARRIERS; c++) begin
      write_register(freq_address(c), $urandom);
      value = 32'h10_0000 + $urandom_range(32'hEC_0000);
      write_register(step_address(c), value);
      write_register(gain_address(c), $urandom);
      write_register(loop_address(c), $urandom & 32'h0001_0F0F);
    end
    write_register(REG_WINDOW, $urandom_range(200, 16));
    write_register(REG_IRQ_MASK, $urandom);
    write_register(REG_TIME, $urandom);
    write_register(REG_ENABLE, $urandom_range(63, 1));
  endtask

  bit traffic_stop = 0;

  task automatic random_traffic();
    logic [31:0] tau;
    int count;
    read_time(tau);
    while (!traffic_stop) begin
      count = $urandom_range(64, 1);
      if ($urandom_range(7) == 0)
        send_malformed($urandom_range(8), tau);
      else
        send_packet($urandom_range(5), tau + $urandom_range(150) - 100, count, PATTERN_RANDOM,
                    $urandom_range(1000));
      tau += count / 4;
    end
  endtask

  // Sends a short packet, asserts one reset offset core cycles after its last beat was accepted,
  // then plays a known packet on the same carrier.
  task automatic handover_reset(input bit core, input int offset);
    logic [31:0] tau;
    logic [31:0] packets;
    logic [31:0] dropped;
    int from;
    string what;
    what = $sformatf("%s reset %0d core cycles after a commit", core ? "core" : "packet-domain",
                     offset);
    read_register(REG_PACKETS, packets);
    read_register(REG_DROPPED, dropped);
    read_time(tau);
    from = composite_count;
    send_packet(2, tau + 30, 12, PATTERN_CONSTANT, 11);
    repeat (offset) @(posedge core_clk);
    #SKEW;
    if (core) begin
      core_rst_n = 0;
      #(RESET_CYCLES * core_period);
      core_rst_n = 1;
    end else begin
      pkt_rst_n = 0;
      #(RESET_CYCLES * PKT_PERIOD);
      pkt_rst_n = 1;
    end
    wait_ready();
    if (core)
      write_register(REG_TIME, tau + 12);
    else
      send_flush();
    expect_register(state_address(2), 32'h7, 0, {"STATE[2] after a ", what});
    play_known_packet(2, 8, PATTERN_RAMP, offset, what);
    if (core) begin
      expect_register(REG_PACKETS, 32'hFFFF, packets + 2, {"PACKETS after a ", what});
      expect_register(REG_DROPPED, 32'hFFFF, dropped, {"DROPPED after a ", what});
    end else begin
      expect_register(REG_PACKETS, 32'hFFFF, 1, {"PACKETS after a ", what});
    end
    expect_register(REG_MALFORMED, 32'hFFFF, 0, {"MALFORMED after a ", what});
  endtask

  task automatic run_reset_all();
    logic [31:0] data;
    logic [1:0] response;
    int from;
    real release_time;

    bring_up();
    random_configuration();
    traffic_stop = 0;
    fork
      random_traffic();
    join_none
    repeat ($urandom_range(600, 250)) @(posedge pkt_clk);
    while (!stream_in_packet)
      @(posedge pkt_clk);

    // all resets together
    wait (!axil_request);
    @(posedge axil_clk);
    #SKEW;
    core_rst_n = 0;
    pkt_rst_n = 0;
    axil_rst_n = 0;
    traffic_stop = 1;
    fork
      begin
        #(RESET_CYCLES * core_period);
        core_rst_n = 1;
      end
      begin
        #(RESET_CYCLES * PKT_PERIOD);
        pkt_rst_n = 1;
        release_time = $realtime;
      end
      begin
        #(RESET_CYCLES * 2.0 * core_period);
        axil_rst_n = 1;
      end
    join
    axil_read_timed(REG_WINDOW, 0, 1, data, response);
    if (response != 2'b00 || data != WINDOW_RESET)
      error($sformatf("first read after all resets gives %08h, response %b", data, response));
    from = composite_count;

    // The random packet may have ended just before the reset, and then no tlast ends the discard.
    wait_stream_idle();
    if (stream_last_time < release_time)
      send_flush();
    wait_ready();
    expect_register(REG_STATUS, 32'hF, STATUS_CORE_READY | STATUS_PKT_READY,
                    "STATUS after all resets");
    expect_register(REG_ENABLE, 32'hFFFF_FFFF, 0, "ENABLE after all resets");
    expect_register(REG_BUILD, 32'hFFFF_FFFF, BUILD_VALUE, "BUILD after all resets");
    expect_register(REG_IRQ_MASK, 32'hFFFF_FFFF, 0, "IRQ_MASK after all resets");
    expect_register(REG_EVENTS, ~EVENT_DROPPED, 0, "EVENTS after all resets");
    expect_register(REG_PACKETS, 32'hFFFF, 0, "PACKETS after all resets");
    expect_register(REG_MALFORMED, 32'hFFFF, 0, "MALFORMED after all resets");
    read_register(REG_DROPPED, data);
    if (data[15:0] > 1)
      error($sformatf("DROPPED is %0d after all resets", data[15:0]));
    for (int c = 0; c < CARRIERS; c++) begin
      expect_register(state_address(c), 32'h7, 0, "STATE after all resets");
      expect_register(trim_address(c), 32'hFFFF_FFFF, 0, "TRIM after all resets");
      expect_register(step_address(c), 32'hFFFF_FFFF, 0, "STEP after all resets");
    end
    expect_composite_zero(from, composite_count, "composite after all resets");

    // known traffic
    write_register(REG_TIME, 32'h0500_0000);
    configure_carrier(2, 32'h0040_0000, 25'hE0_0000, 16'h3000);
    write_register(REG_ENABLE, 32'h04);
    play_known_packet(2, 16, PATTERN_RAMP, 21, "packet after all resets");
    expect_register(REG_PACKETS, 32'hFFFF, 1, "PACKETS after the packet that follows all resets");
    play_late_packet(2, 128, "after all resets");

    // slot hand-over sweep
    for (int offset = 0; offset < 16; offset++) begin
      handover_reset(1, offset);
      handover_reset(0, offset);
    end
  endtask

  // RUN: MBIST
  int offered_beat;

  task automatic run_mbist();
    logic [31:0] tau;
    logic [31:0] data;
    longint start_cycle;
    longint last_busy_cycle;
    longint done_cycle;
    real last_busy_time;
    real tlast_time;
    real offered_time;
    int beats;

    bring_up();
    write_register(REG_TIME, 32'h0600_0000);
    configure_carrier(0, 32'h0, 25'hC0_0000, 16'h3000);
    write_register(REG_ENABLE, 32'h01);

    // refused start
    write_register(REG_MBIST_CONTROL, 32'h1);
    expect_register(REG_EVENTS, EVENT_MBIST_REFUSED, EVENT_MBIST_REFUSED,
                    "MBIST_REFUSED with a carrier enabled");
    repeat (8) @(posedge axil_clk);
    expect_register(REG_MBIST_STATUS, 32'hFFFF_FFFF, 0, "MBIST_STATUS after a refused start");
    clear_events();

    // start in mid-packet
    read_time(tau);
    beats = stream_accepted;
    tlast_time = 0.0;
    offered_time = 0.0;
    fork
      begin
        send_packet(0, tau + 1000, 256, PATTERN_RANDOM, 1);
        tlast_time = $realtime;
        offered_beat = stream_queued + 1;
        queue_packet(0, tau + 1200, 16, PATTERN_CONSTANT, 2);
        wait (stream_sent >= offered_beat);
        offered_time = $realtime;
      end
    join_none
    wait_beats(beats + 40);
    write_register(REG_ENABLE, 0);
    write_register(REG_MBIST_CONTROL, 32'h1);
    start_cycle = core_cycle;
    expect_register(REG_MBIST_STATUS, 32'h3, 32'h1, "MBIST_STATUS after START");
    write_register(REG_MBIST_CONTROL, 32'h1);
    expect_register(REG_EVENTS, EVENT_MBIST_REFUSED, EVENT_MBIST_REFUSED,
                    "MBIST_REFUSED during a test");

    // poll until done
    last_busy_cycle = core_cycle;
    last_busy_time = $realtime;
    read_register(REG_MBIST_STATUS, data);
    while (data[0] && core_cycle - start_cycle < 30000) begin
      last_busy_cycle = core_cycle;
      last_busy_time = $realtime;
      repeat (32) @(posedge axil_clk);
      read_register(REG_MBIST_STATUS, data);
    end
    done_cycle = core_cycle;
    if (data[0])
      error("MBIST still busy after 30,000 core cycles");
    $display("memory test took between %0d and %0d core cycles", last_busy_cycle - start_cycle,
             done_cycle - start_cycle);
    if (done_cycle - start_cycle < 19000 || last_busy_cycle - start_cycle > 23000)
      error($sformatf("memory test took about %0d core cycles, expected about 20,500",
                      done_cycle - start_cycle));
    if (data != 32'h2)
      error($sformatf("MBIST_STATUS is %08h after the test, expected DONE alone", data));
    expect_register(REG_EVENTS, EVENT_MBIST_DONE, EVENT_MBIST_DONE, "MBIST_DONE after the test");

    // ingress held during the test
    wait_stream_idle();
    if (tlast_time > last_busy_time)
      error("the packet in flight was still being taken when the test ended");
    if (offered_time <= last_busy_time)
      error("a beat was taken while the memory test was running");
    if (stream_accepted != beats + 258 + 18)
      error("beats lost around the memory test");
    for (int c = 0; c < CARRIERS; c++)
      expect_register(state_address(c), 32'h7, 0, "STATE after the memory test");
    read_register(REG_DROPPED, data);
    if (data[15:0] < 1 || data[15:0] > 2)
      error($sformatf("DROPPED is %0d after the memory test, expected 1 or 2", data[15:0]));
    expect_register(REG_MBIST_STATUS, 32'hFFFF_FFFF, 32'h2, "MBIST_STATUS keeps DONE");

    // traffic plays again
    write_register(REG_ENABLE, 32'h01);
    play_known_packet(0, 32, PATTERN_RAMP, 3, "packet after the memory test");

    // diagnostic test
    write_register(REG_ENABLE, 0);
    wait_rotations(20);
    clear_events();
    write_register(REG_MBIST_CONTROL, 32'h3);
    expect_register(REG_MBIST_STATUS, 32'h3, 32'h1, "MBIST_STATUS after a diagnostic START");
    expect_register(REG_MBIST_CONTROL, 32'hFFFF_FFFF, 32'h2,
                    "MBIST_CONTROL after a diagnostic START");
    wait_register(REG_MBIST_STATUS, 32'h3, 32'h2, 1000, "diagnostic memory test");
    expect_register(REG_MBIST_STATUS, 32'hFFFF_FFFF, 32'h0FFF_0002,
                    "MBIST_STATUS after the diagnostic test");
    expect_register(REG_EVENTS, EVENT_MBIST_DONE, EVENT_MBIST_DONE,
                    "MBIST_DONE after the diagnostic test");
    write_register(REG_MBIST_CONTROL, 0);
    write_register(REG_ENABLE, 32'h01);
    play_known_packet(0, 16, PATTERN_RANDOM, 4, "packet after the diagnostic test");

    // control reset during a test
    write_register(REG_ENABLE, 0);
    wait_rotations(20);
    write_register(REG_MBIST_CONTROL, 32'h1);
    expect_register(REG_MBIST_STATUS, 32'h3, 32'h1, "MBIST_STATUS before a control reset");
    repeat (2000) @(posedge axil_clk);
    #SKEW;
    axil_rst_n = 0;
    #(RESET_CYCLES * 2.0 * core_period);
    axil_rst_n = 1;
    expect_register(REG_STATUS, STATUS_MBIST_BUSY, STATUS_MBIST_BUSY,
                    "MBIST_BUSY after a control reset");
    expect_register(REG_MBIST_STATUS, 32'h1, 32'h1, "BUSY after a control reset");
    wait_register(REG_MBIST_STATUS, 32'h3, 32'h2, 1000, "memory test after a control reset");
    expect_register(REG_MBIST_STATUS, 32'h0FFF_0000, 0, "FAIL of a test through a control reset");
    expect_register(REG_EVENTS, EVENT_MBIST_DONE, EVENT_MBIST_DONE,
                    "MBIST_DONE after a control reset");
    configure_carrier(0, 32'h0, 25'hC0_0000, 16'h3000);
    write_register(REG_ENABLE, 32'h01);
    play_known_packet(0, 16, PATTERN_RAMP, 5, "packet after a test through a control reset");
  endtask

  // RUN: AXIL
  task automatic expect_response(input logic [11:0] address, input bit write,
                                 input logic [1:0] want);
    logic [31:0] data;
    logic [1:0] response;
    if (write)
      axil_write_timed(address, 32'hFFFF_FFFF, 4'hF, 0, 0, 0, response);
    else
      axil_read_timed(address, 0, 0, data, response);
    if (response != want)
      error($sformatf("%s of %03h got response %b, expected %b", write ? "write" : "read", address,
                      response, want));
    if (!write && want == 2'b10 && data != 0)
      error($sformatf("read of unmapped %03h gives %08h", address, data));
  endtask

  task automatic check_read_write(input logic [11:0] address, input logic [31:0] fields,
                                  input string name);
    logic [31:0] values [3];
    values = '{32'hFFFF_FFFF, 32'hA5C3_5A3C, 32'h0};
    foreach (values[i]) begin
      write_register(address, values[i]);
      expect_register(address, 32'hFFFF_FFFF, values[i] & fields, name);
    end
  endtask

  task automatic check_strobes(input logic [11:0] address, input logic [31:0] base,
                               input logic [31:0] data, input logic [31:0] fields,
                               input string name);
    logic [31:0] lanes;
    logic [3:0] strobes;
    logic [1:0] response;
    for (int b = -1; b < 4; b++) begin
      strobes = b < 0 ? 4'b0000 : 4'(1 << b);
      for (int k = 0; k < 4; k++)
        lanes[8 * k +: 8] = {8{strobes[k]}};
      write_register(address, base);
      axil_write_timed(address, data, strobes, 0, 0, 0, response);
      if (response != 2'b00)
        error($sformatf("%s: write with strobes %b got response %b", name, strobes, response));
      expect_register(address, 32'hFFFF_FFFF, ((data & lanes) | (base & ~lanes)) & fields,
                      $sformatf("%s after a write with strobes %b", name, strobes));
    end
  endtask

  task automatic check_read_only(input logic [11:0] address, input string name);
    logic [31:0] original;
    read_register(address, original);
    write_register(address, ~original);
    expect_register(address, 32'hFFFF_FFFF, original, {name, " after a write"});
  endtask

  task automatic run_axil();
    logic [31:0] data;
    logic [31:0] tau;
    logic [1:0] response;
    logic [11:0] unmapped [14];
    int from;
    int no_drop;
    int drops;
    bit dropped;

    bring_up();

    // reset values
    expect_register(REG_ID, 32'hFFFF_FFFF, 32'h4C4D_4343, "ID");
    expect_register(REG_BUILD, 32'hFFFF_FFFF, BUILD_VALUE, "BUILD");
    expect_register(REG_ENABLE, 32'hFFFF_FFFF, 0, "ENABLE reset value");
    expect_register(REG_STATUS, 32'hFFFF_FFFF, STATUS_CORE_READY | STATUS_PKT_READY,
                    "STATUS reset value");
    expect_register(REG_EVENTS, 32'hFFFF_FFFF, 0, "EVENTS reset value");
    expect_register(REG_IRQ_MASK, 32'hFFFF_FFFF, 0, "IRQ_MASK reset value");
    expect_register(REG_WINDOW, 32'hFFFF_FFFF, WINDOW_RESET, "WINDOW reset value");
    expect_register(REG_MBIST_CONTROL, 32'hFFFF_FFFF, 0, "MBIST_CONTROL reset value");
    expect_register(REG_MBIST_STATUS, 32'hFFFF_FFFF, 0, "MBIST_STATUS reset value");
    expect_register(REG_PACKETS, 32'hFFFF_FFFF, 0, "PACKETS reset value");
    expect_register(REG_MALFORMED, 32'hFFFF_FFFF, 0, "MALFORMED reset value");
    expect_register(REG_DROPPED, 32'hFFFF_FFFF, 0, "DROPPED reset value");
    for (int c = 0; c < CARRIERS; c++) begin
      expect_register(freq_address(c), 32'hFFFF_FFFF, 0, "FREQ reset value");
      expect_register(step_address(c), 32'hFFFF_FFFF, 0, "STEP reset value");
      expect_register(gain_address(c), 32'hFFFF_FFFF, 0, "GAIN reset value");
      expect_register(loop_address(c), 32'hFFFF_FFFF, 0, "LOOP reset value");
      expect_register(trim_address(c), 32'hFFFF_FFFF, 0, "TRIM reset value");
      expect_register(state_address(c), 32'hFFFF_FFFF, 0, "STATE reset value");
    end
    read_register(REG_TIME, data);
    if (data > 1000)
      error($sformatf("TIME reads %08h after reset", data));
    if (irq)
      error("irq high after reset");

    // access types
    check_read_write(REG_ENABLE, 32'h3F, "ENABLE");
    check_read_write(REG_IRQ_MASK, EVENT_FIELDS, "IRQ_MASK");
    check_read_write(REG_WINDOW, 32'hFFFF, "WINDOW");
    for (int c = 0; c < CARRIERS; c++) begin
      check_read_write(freq_address(c), 32'hFFFF_FFFF, "FREQ");
      check_read_write(gain_address(c), 32'hFFFF, "GAIN");
      check_read_write(loop_address(c), 32'h0001_0F0F, "LOOP");
    end
    write_register(REG_MBIST_CONTROL, 32'hFFFF_FFFE);
    expect_register(REG_MBIST_CONTROL, 32'hFFFF_FFFF, 32'h2, "MBIST_CONTROL DIAGNOSTIC");
    write_register(REG_MBIST_CONTROL, 0);
    expect_register(REG_MBIST_STATUS, 32'hFFFF_FFFF, 0, "MBIST_STATUS after DIAGNOSTIC alone");
    check_read_only(REG_ID, "ID");
    check_read_only(REG_BUILD, "BUILD");
    check_read_only(REG_STATUS, "STATUS");
    check_read_only(REG_MBIST_STATUS, "MBIST_STATUS");
    check_read_only(REG_PACKETS, "PACKETS");
    check_read_only(REG_MALFORMED, "MALFORMED");
    check_read_only(REG_DROPPED, "DROPPED");
    for (int c = 0; c < CARRIERS; c++) begin
      check_read_only(trim_address(c), "TRIM");
      check_read_only(state_address(c), "STATE");
    end
    write_register(REG_EVENTS, 32'hFFFF_FFFF);
    expect_register(REG_EVENTS, 32'hFFFF_FFFF, 0, "EVENTS after writing ones");
    write_register(REG_TIME, 32'h1234_5678);
    read_register(REG_TIME, data);
    if (data < 32'h1234_5678 || data > 32'h1234_5678 + 8)
      error($sformatf("TIME reads %08h just after it was loaded with 12345678", data));

    // STEP clamp
    write_register(step_address(0), 32'hFFFF_FFFF);
    expect_register(step_address(0), 32'hFFFF_FFFF, STEP_LIMIT, "STEP clamp of all ones");
    write_register(step_address(1), 32'h00FC_0001);
    expect_register(step_address(1), 32'hFFFF_FFFF, STEP_LIMIT, "STEP clamp of 0xFC0001");
    write_register(step_address(2), 32'h00FC_0000);
    expect_register(step_address(2), 32'hFFFF_FFFF, STEP_LIMIT, "STEP of 0xFC0000");
    write_register(step_address(3), 32'h00FB_FFFF);
    expect_register(step_address(3), 32'hFFFF_FFFF, 32'h00FB_FFFF, "STEP of 0xFBFFFF");
    write_register(step_address(4), 32'h0100_0000);
    expect_register(step_address(4), 32'hFFFF_FFFF, STEP_LIMIT, "STEP clamp of 1.0");
    write_register(step_address(5), 32'h0012_3456);
    expect_register(step_address(5), 32'hFFFF_FFFF, 32'h0012_3456, "STEP of 0x123456");

    // unmapped addresses and ignored address bits
    unmapped = '{12'h034, 12'h038, 12'h0FC, 12'h0F0, 12'h160, 12'h164, 12'h16C, 12'h1F0,
                 12'h208, 12'h20C, 12'h260, 12'h264, 12'h300, 12'hFFC};
    for (int c = 0; c < CARRIERS; c++)
      write_register(freq_address(c), 32'h1111_1111 * (c + 1));
    foreach (unmapped[i]) begin
      expect_response(unmapped[i], 0, 2'b10);
      expect_response(unmapped[i], 1, 2'b10);
    end
    for (int c = 0; c < CARRIERS; c++)
      expect_register(freq_address(c), 32'hFFFF_FFFF, 32'h1111_1111 * (c + 1),
                      "FREQ after writes to unmapped addresses");
    expect_register(REG_ID | 12'h3, 32'hFFFF_FFFF, 32'h4C4D_4343, "ID read at address 003");
    write_register(REG_WINDOW | 12'h2, 32'h0000_0123);
    expect_register(REG_WINDOW, 32'hFFFF_FFFF, 32'h123, "WINDOW written at address 01E");

    // byte strobes
    // Every lane is written alone with data that differs from the old value in every bit, so a lane
    // that is written without its strobe shows as well as one that is not written.
    for (int c = 0; c < CARRIERS; c++) begin
      check_strobes(freq_address(c), 32'h1234_5678 + c, 32'hEDCB_A987 - c, 32'hFFFF_FFFF,
                    $sformatf("FREQ[%0d]", c));
      check_strobes(step_address(c), 32'h0012_3456 + c, 32'h00ED_CBA9 - c, 32'h01FF_FFFF,
                    $sformatf("STEP[%0d]", c));
      check_strobes(gain_address(c), 32'h0000_1234 + c, 32'hFFFF_EDCB - c, 32'hFFFF,
                    $sformatf("GAIN[%0d]", c));
      check_strobes(loop_address(c), 32'h0000_0A05, 32'hFFFF_F5FA, 32'h0001_0F0F,
                    $sformatf("LOOP[%0d]", c));

      // bit 24 alone takes STEP above the limit
      write_register(step_address(c), 32'h0012_3456);
      axil_write_timed(step_address(c), 32'hFF00_0000, 4'b1000, 0, 0, 0, response);
      expect_register(step_address(c), 32'hFFFF_FFFF, STEP_LIMIT,
                      $sformatf("STEP[%0d] after setting bit 24 alone", c));
    end
    check_strobes(REG_ENABLE, 32'h0000_0015, 32'hFFFF_FFEA, 32'h3F, "ENABLE");
    check_strobes(REG_IRQ_MASK, 32'h0A15_2A05, 32'hF5EA_D5FA, EVENT_FIELDS, "IRQ_MASK");
    write_register(REG_ENABLE, 0);
    write_register(REG_IRQ_MASK, 0);
    write_register(REG_WINDOW, 32'h1234);
    axil_write_timed(REG_WINDOW, 32'hABCD, 4'b0010, 0, 0, 0, response);
    expect_register(REG_WINDOW, 32'hFFFF_FFFF, 32'hAB34, "WINDOW after a write of byte 1");
    axil_write_timed(REG_WINDOW, 32'h0, 4'b0000, 0, 0, 0, response);
    expect_register(REG_WINDOW, 32'hFFFF_FFFF, 32'hAB34, "WINDOW after a write with no strobes");
    if (response != 2'b00)
      error("write with no strobes got an error response");

    // events and irq
    write_register(REG_WINDOW, 32'h40);
    write_register(REG_TIME, 32'h0700_0000);
    configure_carrier(0, 32'h0, 25'hC0_0000, 16'h3000);
    configure_carrier(4, 32'h0, STEP_LIMIT, 16'h7FFF);
    write_register(REG_ENABLE, 32'h11);
    read_time(tau);
    send_malformed(0, tau);
    send_packet(2, tau, 4, PATTERN_CONSTANT, 1);
    send_packet(0, tau - 200, 4, PATTERN_CONSTANT, 1);
    wait_register(REG_EVENTS, 32'hFFFF_FFFF, EVENT_MALFORMED | EVENT_DROPPED | late_event(0), 20,
                  "EVENTS after a malformed, a dropped and a late packet");
    if (irq)
      error("irq high with IRQ_MASK zero");
    write_register(REG_IRQ_MASK, EVENT_SATURATED);
    repeat (4) @(posedge axil_clk);
    if (irq)
      error("irq high with no masked event set");
    write_register(REG_IRQ_MASK, late_event(0));
    repeat (4) @(posedge axil_clk);
    if (!irq)
      error("irq low with a masked event set");
    axil_write_timed(REG_EVENTS, 32'hFFFF_FFFF, 4'b0010, 0, 0, 0, response);
    expect_register(REG_EVENTS, 32'hFFFF_FFFF, EVENT_MALFORMED | EVENT_DROPPED,
                    "EVENTS after clearing byte 1");
    repeat (4) @(posedge axil_clk);
    if (irq)
      error("irq high after its event was cleared");

    // write and read collision
    write_register(REG_WINDOW, 32'h11);
    axil_transfer(1, 1, REG_WINDOW, 32'h22, 4'hF, 0, 0, 0, 0, 0);
    data = reply_data;
    if (read_edge <= write_edge && data != 32'h11)
      error($sformatf("read accepted with a write of WINDOW returns %08h, not the old value",
                      data));
    if (read_edge > write_edge)
      note("read of WINDOW accepted after the write, so no collision was made");
    expect_register(REG_WINDOW, 32'hFFFF_FFFF, 32'h22, "WINDOW after the colliding write");
    axil_transfer(1, 1, REG_EVENTS, 32'hFFFF_FFFF, 4'b1000, 0, 0, 0, 0, 0);
    data = reply_data;
    if (read_edge <= write_edge && data != (EVENT_MALFORMED | EVENT_DROPPED))
      error($sformatf("read accepted with a write of EVENTS returns %08h, not the old value",
                      data));
    expect_register(REG_EVENTS, 32'hFFFF_FFFF, 0, "EVENTS after clearing byte 3");

    // channel order and back-pressure
    axil_write_timed(REG_WINDOW, 32'h33, 4'hF, 0, 3, 0, response);
    if (response != 2'b00)
      error("write with data after address got an error response");
    expect_register(REG_WINDOW, 32'hFFFF_FFFF, 32'h33, "WINDOW written with data after address");
    axil_write_timed(REG_WINDOW, 32'h44, 4'hF, 3, 0, 0, response);
    if (response != 2'b00)
      error("write with address after data got an error response");
    expect_register(REG_WINDOW, 32'hFFFF_FFFF, 32'h44, "WINDOW written with address after data");
    axil_write_timed(REG_WINDOW, 32'h40, 4'hF, 0, 0, 5, response);
    if (response != 2'b00)
      error("write with a held response got an error response");
    axil_read_timed(REG_ID, 5, 0, data, response);
    if (data != 32'h4C4D_4343 || response != 2'b00)
      error("ID read with a held response is wrong");

    // W1C against a hardware set
    read_time(tau);
    from = composite_count;
    send_packet(4, tau + arrival_margin(256), 256, PATTERN_FULL_SCALE, 0);
    wait_register(REG_EVENTS, EVENT_SATURATED, EVENT_SATURATED, 200,
                  "SATURATED from a full-scale carrier");
    write_register(REG_IRQ_MASK, EVENT_SATURATED);
    no_drop = 0;
    drops = 0;
    // A full-scale carrier clips in every rotation, which is three axil cycles, so writes
    // started at each phase of axil_cycle modulo 3 meet the hardware set once.
    for (int phase = 0; phase < 6; phase++) begin
      repeat (8) @(posedge axil_clk);
      while (axil_cycle % 3 != phase % 3)
        @(posedge axil_clk);
      dropped = 0;
      fork
        axil_write_timed(REG_EVENTS, EVENT_SATURATED, 4'hF, 0, 0, 0, response);
        repeat (14) begin
          @(posedge axil_clk);
          if (!irq)
            dropped = 1;
        end
      join
      if (dropped)
        drops++;
      else
        no_drop++;
    end
    if (drops == 0)
      error("writing 1 to SATURATED never cleared it");
    if (no_drop == 0)
      error("a write of 1 to SATURATED in the cycle of a hardware set cleared it");
    if (composite_data[composite_count - 1][15:0] != 16'h7FFF)
      error($sformatf("full-scale carrier gives %08h, expected a clipped Q rail",
                      composite_data[composite_count - 1]));
    write_register(REG_ENABLE, 32'h01);
    write_register(REG_IRQ_MASK, 0);
    wait_rotations(40);

    // TIME load while packets wait
    clear_events();
    read_time(tau);
    send_packet(0, tau + 5000, 16, PATTERN_CONSTANT, 5);
    wait_rotations(20);
    expect_register(state_address(0), 32'h7, 32'h2, "STATE[0] with an early packet");
    write_register(REG_TIME, tau + 5000 + 64 + 20);
    wait_rotations(4);
    expect_register(REG_EVENTS, late_event(0), late_event(0),
                    "LATE[0] after TIME passed a waiting packet");
    expect_register(state_address(0), 32'h7, 0, "STATE[0] after its waiting packet became late");

    read_time(tau);
    send_packet(0, tau + 6000, 20, PATTERN_RAMP, 6);
    wait_rotations(20);
    write_register(REG_TIME, tau + 3000);
    wait_rotations(10);
    expect_register(state_address(0), 32'h7, 32'h2, "STATE[0] with a packet still early");
    from = composite_count;
    expected_clear();
    model_append(20, PATTERN_RAMP, 6);
    model_play(0, carrier_step[0], carrier_freq[0], carrier_gain[0]);
    write_register(REG_TIME, tau + 6000 - 5);
    fork
      expect_composite(from, 100, "waiting packet made due by a TIME write");
      begin
        wait_rotations(12);
        write_register(REG_TIME, tau + 9000);
      end
    join

    // GAIN change in mid-packet
    write_register(gain_address(0), 32'h7000);
    carrier_gain[0] = 16'h7000;
    read_time(tau);
    from = composite_count;
    expected_clear();
    model_append(64, PATTERN_RANDOM, 10);
    model_play(0, carrier_step[0], carrier_freq[0], 16'h7000);
    save_alternate();
    expected_clear();
    model_append(64, PATTERN_RANDOM, 10);
    model_play(0, carrier_step[0], carrier_freq[0], 16'hC800);
    send_packet(0, tau + arrival_margin(64), 64, PATTERN_RANDOM, 10);
    wait_playing(from);
    wait_rotations(20);
    write_register(gain_address(0), 32'hC800);
    carrier_gain[0] = 16'hC800;
    wait_rotations(80);
    expect_switch(from, "GAIN written in mid-packet");

    // carrier disabled in mid-packet
    read_time(tau);
    from = composite_count;
    expected_clear();
    model_append(64, PATTERN_RAMP, 11);
    model_play(0, carrier_step[0], carrier_freq[0], carrier_gain[0]);
    save_alternate();
    expected_clear();
    send_packet(0, tau + arrival_margin(64), 64, PATTERN_RAMP, 11);
    send_packet(0, tau + 5000, 16, PATTERN_CONSTANT, 12);
    wait_playing(from);
    wait_rotations(20);
    write_register(REG_ENABLE, 0);
    wait_rotations(80);
    expected_length = alternate_length;
    expect_switch(from, "carrier disabled in mid-packet");
    expect_register(state_address(0), 32'h7, 0, "STATE[0] after the carrier was disabled");
    write_register(REG_ENABLE, 32'h01);
    play_known_packet(0, 20, PATTERN_RANDOM, 13, "packet after the carrier was enabled again");

    // packets before TIME after a core reset
    read_time(tau);
    from = composite_count;
    send_packet(0, tau + arrival_margin(200), 200, PATTERN_RAMP, 7);
    wait_playing(from);
    fork
      pulse_core_reset();
      begin
        repeat (6) @(posedge axil_clk);
        expect_register(state_address(0), 32'h7, 0, "STATE[0] during a core reset");
        expect_register(trim_address(0), 32'hFFFF_FFFF, 0, "TRIM[0] during a core reset");
      end
    join
    wait_ready();
    clear_events();
    expect_register(REG_STATUS, STATUS_TIME_VALID, 0, "TIME_VALID after a core reset");
    expect_register(REG_WINDOW, 32'hFFFF_FFFF, 32'h40, "WINDOW written before a core reset");
    send_packet(0, 32'h0000_0020, 8, PATTERN_CONSTANT, 8);
    wait_rotations(30);
    expect_register(REG_EVENTS, late_event(0), late_event(0), "LATE[0] before TIME is written");
    write_register(REG_TIME, 32'h0800_0000);
    expect_register(REG_STATUS, STATUS_TIME_VALID, STATUS_TIME_VALID,
                    "TIME_VALID after TIME is written");
    play_known_packet(0, 12, PATTERN_RANDOM, 9, "packet after TIME is written");
  endtask

  // CHAINED RUNS
  // These runs start by stopping every carrier and write all that they use, so +then=NAME can run
  // one of them after another run in the same simulation.
  task automatic stop_carriers();
    wait_stream_idle();
    write_register(REG_ENABLE, 0);
    write_register(REG_IRQ_MASK, 0);
    write_register(REG_MBIST_CONTROL, 0);
    wait_rotations(8);
    clear_events();
  endtask

  // RUN: FLUSH
  // Packet A plays with B, and in some cases C, waiting behind it. ENABLE is written low and high
  // again while A plays, so that one to three visits see the carrier disabled.
  task automatic flush_case(input int carrier, input int phase, input int gap, input bit third,
                            input int pattern_seed, output int spacing);
    logic [31:0] tau;
    logic [31:0] start;
    longint disable_edge;
    int from;
    int recorded;
    int expected;
    int cut;
    string what;

    write_register(REG_ENABLE, 32'h1 << carrier);
    read_time(tau);
    start = tau + arrival_margin(26);
    from = composite_count;
    expected_clear();
    model_append(12, PATTERN_POSITIVE, pattern_seed);
    model_play(0, carrier_step[carrier], carrier_freq[carrier], carrier_gain[carrier]);
    save_alternate();
    expected_clear();
    queue_packet(carrier, start, 12, PATTERN_POSITIVE, pattern_seed);
    queue_packet(carrier, start + 12, 9, PATTERN_POSITIVE, pattern_seed + 1);
    if (third)
      queue_packet(carrier, start + 21, 5, PATTERN_POSITIVE, pattern_seed + 2);
    wait_playing(from);
    wait_rotations(3);

    // The enable starts in the cycle after the disable's response, or gap cycles later, so the two
    // writes are accepted 8 + 2 * gap core cycles apart.
    while (axil_cycle % PHASES != phase)
      @(posedge axil_clk);
    write_register(REG_ENABLE, 0);
    disable_edge = write_edge;
    repeat (gap) @(posedge axil_clk);
    #SKEW;
    axil_transfer(1, 0, REG_ENABLE, 32'h1 << carrier, 4'hF, 0, 0, 0, 0, 1);
    if (reply_write_response != 2'b00)
      error($sformatf("write of ENABLE got response %b", reply_write_response));
    spacing = 2 * int'(write_edge - disable_edge);
    what = $sformatf("carrier %0d enabled %0d core cycles after a disable with B", carrier,
                     spacing);
    what = {what, third ? " and C waiting" : " waiting"};

    wait_rotations(8);
    expect_register(state_address(carrier), 32'h7, 0, {"STATE after ", what});
    wait_stream_idle();
    wait_rotations(60);

    // A up to the cut, then zero
    recorded = first_recorded(from);
    expected = first_alternate();
    if (recorded < 0) begin
      error({what, ": packet A never played"});
      return;
    end
    cut = -1;
    for (int i = 0; recorded + i < composite_count; i++) begin
      if (cut < 0 && composite_data[recorded + i] != alternate_word(expected + i))
        cut = i;
      if (cut >= 0 && composite_data[recorded + i] != 0) begin
        error($sformatf("%s: composite sample %0d is %08h, %0d after packet A was cut", what, i,
                        composite_data[recorded + i], i - cut));
        return;
      end
    end
    if (cut < 0 || expected + cut >= alternate_length)
      error({what, ": packet A was not cut"});
  endtask

  task automatic run_flush();
    logic [31:0] tau;
    int spacing;
    int least;
    int most;
    int beats;
    int waited;

    stop_carriers();
    write_register(REG_TIME, 32'h0900_0000);
    write_register(REG_WINDOW, 32'h400);
    configure_carrier(1, 32'h0, STEP_LIMIT, 16'h2000);
    configure_carrier(2, 32'h0, STEP_LIMIT, 16'h2000);

    // The gap runs up to three visits less two cycles (16 core cycles at six carriers). The writes
    // take every phase of a rotation and the two carriers lie one core cycle apart, so the
    // alignments cover every core cycle of the visit.
    least = 1000;
    most = 0;
    for (int gap = 0; 8 + 2 * gap <= 3 * SLOTS - 2; gap++)
      for (int alignment = 0; alignment < 2 * PHASES; alignment++) begin
        flush_case(1 + alignment / PHASES, alignment % PHASES, gap, (gap + alignment) % 2 == 1,
                   10 * gap + alignment, spacing);
        if (spacing < least)
          least = spacing;
        if (spacing > most)
          most = spacing;
      end
    note($sformatf("ENABLE written high again %0d to %0d core cycles after the disable", least,
                   most));

    // The flushed packets' space is back, so two packets that fill the ring are taken in full.
    write_register(REG_ENABLE, 32'h02);
    read_time(tau);
    beats = stream_accepted;
    queue_packet(1, tau + 20000, 256, PATTERN_RANDOM, 1);
    queue_packet(1, tau + 20300, 256, PATTERN_RANDOM, 2);
    waited = 0;
    while (stream_accepted < beats + 516 && waited < 2000) begin
      @(posedge pkt_clk);
      waited++;
    end
    if (stream_accepted < beats + 516)
      error("the ring of a flushed carrier did not take two packets of 256 samples");
    wait_rotations(4);
    expect_register(state_address(1), 32'h7, 32'h4, "STATE[1] with a full ring after the flushes");
    write_register(REG_ENABLE, 0);
    wait_stream_idle();
    wait_rotations(4);
    expect_register(state_address(1), 32'h7, 0, "STATE[1] after its full ring was discarded");

    write_register(REG_ENABLE, 32'h06);
    play_known_packet(1, 20, PATTERN_RAMP, 1, "carrier 1 after the flushes");
    play_known_packet(2, 20, PATTERN_RAMP, 2, "carrier 2 after the flushes");
  endtask

  // RUN: MBIST_ENABLE
  // The carrier is disabled for the START and enabled again while the ingress still takes a packet
  // for it. That packet must be discarded, and nothing read from a macro under test may play.
  task automatic mbist_enable_case(input int delay, input bit diagnostic, input int pattern_seed);
    logic [31:0] tau;
    int from;
    int beats;
    string what;

    if (diagnostic)
      what = $sformatf("carrier 3 enabled %0d core cycles after a diagnostic START", delay);
    else
      what = $sformatf("carrier 3 enabled %0d core cycles after a START", delay);
    write_register(REG_ENABLE, 32'h08);
    clear_events();
    wait_rotations(4);
    read_time(tau);
    from = composite_count;
    beats = stream_accepted;

    // 100 samples, due 50 rotations ago, with 0 to 2 idle cycles before each sample beat
    queue_beat(header(3, 100), 0, 0);
    queue_beat(tau - 50, 0, 0);
    for (int i = 0; i < 100; i++)
      queue_beat({16'(15000), 16'(-9000)}, i == 99, i % 3);
    wait_beats(beats + 7);

    write_register(REG_ENABLE, 0);
    write_register(REG_MBIST_CONTROL, diagnostic ? 32'h3 : 32'h1);
    repeat (delay) @(posedge core_clk);
    write_register(REG_ENABLE, 32'h08);
    if (stream_accepted >= beats + 102)
      note({what, ": the packet was complete before the enable"});

    wait_register(REG_MBIST_STATUS, 32'h3, 32'h2, 1000, {"memory test with ", what});
    for (int c = 0; c < CARRIERS; c++)
      expect_register(state_address(c), 32'h7, 0,
                      $sformatf("STATE[%0d] at the end of a memory test with %s", c, what));
    expect_register(REG_MBIST_STATUS, 32'hFFFF_FFFF, diagnostic ? 32'h0FFF_0002 : 32'h2,
                    {"MBIST_STATUS after a memory test with ", what});
    expect_register(REG_EVENTS, EVENT_MBIST_REFUSED | EVENT_MBIST_DONE, EVENT_MBIST_DONE,
                    {"EVENTS after a memory test with ", what});
    wait_stream_idle();
    wait_rotations(20);
    expect_composite_zero(from, composite_count, {"composite through a memory test with ", what});

    write_register(REG_MBIST_CONTROL, 0);
    play_known_packet(3, 24, PATTERN_RAMP, pattern_seed,
                      {"packet after a memory test with ", what});
  endtask

  task automatic run_mbist_enable();
    stop_carriers();
    write_register(REG_TIME, 32'h0A00_0000);
    write_register(REG_WINDOW, WINDOW_RESET);
    configure_carrier(3, 32'h0, 25'h80_0000, 16'h4000);
    mbist_enable_case(0, 1, 1);
    mbist_enable_case(30, 0, 2);
    mbist_enable_case(60, 1, 3);
  endtask

  // RUN: STEP_FLOOR
  // B follows A 100 rotations ahead of its timestamp, so KP 15 clamps the trim at -2^18 and STEP
  // plus trim falls to zero or below. At the floor of 2^12, B's one sample must enter the history
  // within 4,096 visits of the follow. Carrier 3 then clamps at STEP 2^18, and its packet C, timed to
  // follow B at STEP alone, is late at B's boundary. The discard must clear the trim, so that D plays
  // at STEP and not at the floor.
  task automatic run_step_floor();
    logic [24:0] steps [3];
    logic [31:0] boundary [3];
    logic [31:0] finish [3];
    logic [31:0] tau;
    logic [31:0] start;
    logic [31:0] latest;
    logic [31:0] follow;
    logic [31:0] discard;
    logic [31:0] ending;
    logic [31:0] events;
    longint visits;
    longint mu;
    bit ended [3];
    bit all_ended;

    steps = '{25'h03_FFFF, 25'h02_0000, 25'h00_8000};
    stop_carriers();
    write_register(REG_TIME, 32'h0B00_0000);
    write_register(REG_WINDOW, 32'hFFFF);
    for (int c = 0; c < 3; c++) begin
      configure_carrier(c, 32'h0, steps[c], 16'h4000);
      write_register(loop_address(c), 32'h0001_000F);
    end
    write_register(REG_ENABLE, 32'h07);

    // A's one sample enters the history at the visit whose running sum of steps first reaches
    // 2^24, and mu carries the rest into B.
    read_time(tau);
    start = tau + 300;
    latest = start;
    for (int c = 0; c < 3; c++) begin
      visits = ((longint'(1) << 24) + longint'(steps[c]) - 1) / longint'(steps[c]);
      boundary[c] = start + 32'(visits - 1);
      mu = visits * longint'(steps[c]) - (longint'(1) << 24);
      finish[c] = boundary[c] + 32'(((longint'(1) << 24) - mu + 4095) / 4096);
      if ($signed(finish[c] - latest) > 0)
        latest = finish[c];
      queue_packet(c, start, 1, PATTERN_CONSTANT, c);
      queue_packet(c, boundary[c] + 100, 1, PATTERN_CONSTANT, c + 3);
    end
    wait_stream_idle();

    // trim clamped at A's boundary
    read_time(tau);
    wait_rotations(int'(boundary[2] - tau) + 8);
    expect_register(REG_EVENTS, 32'h0007_0000, 32'h0007_0000, "CLAMP after the early follows");
    for (int c = 0; c < 3; c++) begin
      expect_register(trim_address(c), 32'hFFFF_FFFF, 32'hFFFC_0000,
                      $sformatf("TRIM[%0d] after an early follow", c));
      expect_register(state_address(c), 32'h7, 32'h1, $sformatf("STATE[%0d] while B plays", c));
    end

    // B ends within the floor's bound
    read_time(tau);
    wait_rotations(int'(finish[0] - tau) - 24);
    read_time(tau);
    all_ended = 0;
    ended = '{0, 0, 0};
    while (!all_ended && $signed(tau - latest) <= 16) begin
      read_register(REG_EVENTS, events);
      all_ended = 1;
      for (int c = 0; c < 3; c++) begin
        if (events[c] && !ended[c]) begin
          ended[c] = 1;
          if ($signed(tau - finish[c]) < -8 || $signed(tau - finish[c]) > 16)
            error($sformatf("carrier %0d at STEP %06h: B ended about %0d rotations after its %s",
                            c, steps[c], tau - boundary[c],
                            $sformatf("follow, expected %0d at a step of 2^12",
                                      finish[c] - boundary[c])));
        end
        all_ended &= ended[c];
      end
      read_time(tau);
    end
    for (int c = 0; c < 3; c++)
      if (!ended[c])
        error($sformatf("carrier %0d at STEP %06h: B has not ended %0d rotations after its %s", c,
                        steps[c], tau - boundary[c],
                        $sformatf("follow, the bound at a step of 2^12 is %0d",
                                  finish[c] - boundary[c])));
    expect_register(REG_EVENTS, 32'h0000_0707, 32'h0000_0007, "UNDERFLOW and LATE after B");
    for (int c = 0; c < 3; c++)
      expect_register(state_address(c), 32'h7, 0, $sformatf("STATE[%0d] after B", c));
    write_register(REG_ENABLE, 0);

    // clamp at STEP 2^18
    // A's three samples take 64 visits each from its start, and B is due 128 rotations after A's
    // last sample enters the history, so KP 11 alone takes the trim to -2^18 - 128.
    clear_events();
    write_register(REG_WINDOW, WINDOW_RESET);
    configure_carrier(3, 32'h0, 25'h04_0000, 16'h4000);
    write_register(loop_address(3), 32'h0001_000B);
    write_register(REG_ENABLE, 32'h08);
    read_time(tau);
    start = tau + 100;
    follow = start + 3 * 64 - 1;
    discard = follow + 4096;
    queue_packet(3, start, 3, PATTERN_CONSTANT, 6);
    queue_packet(3, follow + 128, 1, PATTERN_CONSTANT, 7);
    wait_stream_idle();
    read_time(tau);
    wait_rotations(int'(follow - tau) + 8);
    expect_register(REG_EVENTS, 32'h0008_0808, 32'h0008_0000,
                    "CLAMP[3] after B follows 128 rotations early");
    expect_register(trim_address(3), 32'hFFFF_FFFF, 32'hFFFC_0000,
                    "TRIM[3] after B follows 128 rotations early");

    // C late at B's boundary
    // C is due 64 rotations after B, but B's sample takes 4,096 visits at the floor.
    send_packet(3, follow + 128 + 64, 1, PATTERN_CONSTANT, 8);
    read_time(tau);
    wait_rotations(int'(discard - tau) - 8);
    expect_register(state_address(3), 32'h7, 32'h3, "STATE[3] while B plays at the floor");
    read_time(tau);
    wait_rotations(int'(discard - tau) + 16);
    expect_register(REG_EVENTS, 32'h0000_0808, 32'h0000_0800,
                    "LATE[3] without UNDERFLOW[3] after C is discarded at B's boundary");
    expect_register(state_address(3), 32'h7, 0, "STATE[3] after C is discarded");
    expect_register(trim_address(3), 32'hFFFF_FFFF, 0, "TRIM[3] after C is discarded as late");

    // D from idle at STEP
    clear_events();
    read_time(tau);
    start = tau + 32'(arrival_margin(4));
    ending = start + 4 * 64 - 1;
    send_packet(3, start, 4, PATTERN_CONSTANT, 9);
    read_time(tau);
    wait_rotations(int'(ending - tau) - 8);
    expect_register(state_address(3), 32'h7, 32'h1, "STATE[3] while D plays");
    read_time(tau);
    wait_rotations(int'(ending - tau) + 16);
    expect_register(REG_EVENTS, 32'h0000_0808, 32'h0000_0008,
                    "UNDERFLOW[3] by 16 rotations after D's end at 64 visits a sample");
    expect_register(state_address(3), 32'h7, 0, "STATE[3] after D");
    write_register(REG_ENABLE, 0);
  endtask

  // RUN: STATE_READ
  // STATE is read back to back while a carrier's packets start, follow, end and are discarded, one
  // group of packets after another. Every read must give a state that the carrier held, in the
  // order in which it held them. states[] lists them from idle to idle.
  task automatic read_states(input int carrier, input logic [2:0] states [8], input int count,
                             ref bit done, input string what);
    logic [31:0] data;
    string recent;
    int position;
    int index;
    int reads;
    int mismatches;
    position = 0;
    reads = 0;
    mismatches = 0;
    recent = "";
    while (!done) begin
      read_register(state_address(carrier), data);
      reads++;
      if (recent.len() > 12)
        recent = recent.substr(recent.len() - 12, recent.len() - 1);
      recent = {recent, $sformatf(" %0h", data)};
      if (position == count - 1)
        position = 0;
      index = position;
      while (index < count && {29'h0, states[index]} != data)
        index++;
      if (index == count) begin
        mismatches++;
        if (mismatches <= 3)
          error($sformatf("%s: reads%s of STATE[%0d], up to read %0d, %s", what, recent, carrier,
                          reads, "are not states that the carrier held in that order"));
        recent = "";
        index = 0;
        while (index < count - 1 && {29'h0, states[index]} != data)
          index++;
      end
      position = index;
    end
    if (mismatches == 0 && position != 0 && position != count - 1)
      error($sformatf("%s: STATE[%0d] reads %0h at the end, expected 0", what, carrier,
                      states[position]));
  endtask

  task automatic wait_until_rotation(input longint base_cycle, input logic [31:0] base_tau,
                                     input logic [31:0] target);
    while (core_cycle < base_cycle + SLOTS * longint'($signed(target - base_tau)))
      @(posedge core_clk);
  endtask

  // A back-to-back read takes 10 core cycles and a group 29 or 59 rotations, so the reads fall at
  // another even core cycle after each group's changes, and five groups cover them all.
  task automatic state_groups(input int carrier, input bit late, input string what);
    logic [31:0] tau;
    logic [31:0] start;
    longint base_cycle;
    int period;
    bit done;

    period = late ? 59 : 29;
    read_time(tau);
    base_cycle = core_cycle;
    start = tau + 40;
    done = 0;
    fork
      begin
        for (int group = 0; group < 6; group++) begin
          wait_until_rotation(base_cycle, tau, start - 11);
          if (late) begin
            queue_packet(carrier, start, 16, PATTERN_CONSTANT, group);
            wait_until_rotation(base_cycle, tau, start + 3);
            queue_packet(carrier, start + 31 - 500, 4, PATTERN_CONSTANT, group + 1);
            queue_packet(carrier, start + 40, 4, PATTERN_CONSTANT, group + 2);
          end else begin
            queue_packet(carrier, start, 4, PATTERN_CONSTANT, group);
            queue_packet(carrier, start + 8, 4, PATTERN_CONSTANT, group + 1);
          end
          start += period;
        end
        wait_until_rotation(base_cycle, tau, start);
        done = 1;
      end
      if (late)
        read_states(carrier, '{3'h0, 3'h2, 3'h1, 3'h3, 3'h5, 3'h2, 3'h1, 3'h0}, 8, done, what);
      else
        read_states(carrier, '{3'h0, 3'h2, 3'h4, 3'h3, 3'h1, 3'h0, 3'h0, 3'h0}, 6, done, what);
    join
    expect_register(REG_EVENTS, late_event(carrier) | underflow_event(carrier),
                    (late ? late_event(carrier) : 0) | underflow_event(carrier),
                    {"EVENTS after ", what});
    clear_events();
  endtask

  task automatic run_state_read();
    stop_carriers();
    write_register(REG_TIME, 32'h0C00_0000);
    write_register(REG_WINDOW, 32'h40);
    configure_carrier(1, 32'h0, 25'h80_0000, 16'h1000);
    configure_carrier(2, 32'h0, 25'h80_0000, 16'h1000);
    write_register(REG_ENABLE, 32'h06);
    state_groups(1, 0, "starts and follows on carrier 1");
    state_groups(2, 0, "starts and follows on carrier 2");
    state_groups(1, 1, "late packets at boundaries on carrier 1");
    state_groups(2, 1, "late packets at boundaries on carrier 2");
  endtask

  // RUN: COUNTER_FREEZE
  // While the packet domain is in reset, PACKETS, MALFORMED and DROPPED must read their values from
  // before the reset, also once the ingress has cleared them, and zero when the domain is ready. A
  // control reset alone leaves them as they were, from the first read after it on.
  task automatic run_counter_freeze();
    logic [11:0] counters [3];
    logic [15:0] frozen [3];
    logic [31:0] tau;
    logic [31:0] data;
    logic [1:0] response;
    bit cleared [3];
    bit ready;
    bit in_reset;
    int index;
    int late_reads;
    string name;

    counters = '{REG_PACKETS, REG_MALFORMED, REG_DROPPED};
    stop_carriers();
    write_register(REG_TIME, 32'h0D00_0000);
    write_register(REG_WINDOW, 32'h40);
    configure_carrier(0, 32'h0, 25'hC0_0000, 16'h2000);
    write_register(REG_ENABLE, 32'h01);

    for (int round = 0; round < 3; round++) begin
      read_time(tau);
      for (int k = 0; k < 3 + round; k++)
        send_packet(0, tau + 40 + 8 * k, 4, PATTERN_CONSTANT, k);
      for (int k = 0; k < 2 + round; k++)
        send_malformed(k, tau);
      for (int k = 0; k < 1 + round; k++)
        send_packet(4, tau, 4, PATTERN_CONSTANT, k);
      wait_rotations(60);
      for (int i = 0; i < 3; i++) begin
        read_register(counters[i], data);
        frozen[i] = data[15:0];
        if (frozen[i] == 0)
          error($sformatf("counter %03h reads zero before the reset", counters[i]));
      end
      clear_events();

      // The ingress clears the counters about 80 ns into the reset, so reads from 160 ns on are
      // taken from the cleared counters. STATUS is read only once the reset input is high.
      repeat (round) @(posedge pkt_clk);
      cleared = '{0, 0, 0};
      late_reads = 0;
      fork
        pulse_pkt_reset();
        begin
          wait (!pkt_rst_n);
          index = round;
          ready = 0;
          while (!ready) begin
            read_register(counters[index], data);
            name = $sformatf("counter %03h read %0.1f ns into a packet-domain reset",
                             counters[index], read_accept_time - pkt_fall_time);
            in_reset = !pkt_rst_n || read_accept_time < pkt_rise_time;
            if (in_reset && read_accept_time > pkt_fall_time + 160.0)
              late_reads++;
            if (in_reset) begin
              if (data != 32'(frozen[index]))
                error($sformatf("%s gives %0d, expected its last value %0d", name, data,
                                frozen[index]));
            end else if (data == 0) begin
              cleared[index] = 1;
            end else if (cleared[index] || data != 32'(frozen[index])) begin
              error($sformatf("%s gives %0d after the reset, expected %0d and then 0", name,
                              data, frozen[index]));
            end
            if (pkt_rst_n) begin
              read_register(REG_STATUS, data);
              ready = data[1];
            end
            index = (index + 1) % 3;
          end
        end
      join
      if (late_reads < 2)
        error($sformatf("only %0d counter reads fell in the reset after the counters cleared",
                        late_reads));

      // zero once ready
      for (int i = 0; i < 3; i++)
        expect_register(counters[i], 32'hFFFF_FFFF, 0,
                        $sformatf("counter %03h once the packet domain is ready", counters[i]));
      send_flush();
      wait_rotations(8);
      expect_register(REG_EVENTS, EVENT_MALFORMED | EVENT_DROPPED, 0,
                      "EVENTS after the counters cleared in a packet-domain reset");
      play_known_packet(0, 8, PATTERN_RAMP, round, "packet after a packet-domain reset");
      expect_register(REG_PACKETS, 32'hFFFF_FFFF, 1,
                      "PACKETS after the packet that follows the reset");
    end

    // counts before a control reset
    read_time(tau);
    for (int k = 0; k < 2; k++)
      send_malformed(k, tau);
    for (int k = 0; k < 3; k++)
      send_packet(4, tau, 4, PATTERN_CONSTANT, k);
    wait_rotations(60);
    for (int i = 0; i < 3; i++) begin
      read_register(counters[i], data);
      frozen[i] = data[15:0];
      if (frozen[i] == 0)
        error($sformatf("counter %03h reads zero before the control reset", counters[i]));
    end

    // control reset and back-to-back reads
    wait (!axil_request);
    @(posedge axil_clk);
    #SKEW;
    axil_rst_n = 0;
    #(RESET_CYCLES * 2.0 * core_period);
    axil_rst_n = 1;
    for (int i = 0; i < 3; i++) begin
      axil_read_timed(counters[i], 0, 1, data, response);
      if (response != 2'b00 || data != 32'(frozen[i]))
        error($sformatf("counter %03h in read %0d after a control reset gives %0d (%b), not %0d",
                        counters[i], i + 1, data, response, frozen[i]));
    end
  endtask

  // RUN: EIGHT_CARRIERS
  // The two highest carriers alone and then every carrier at once, against the model. The run
  // works at any carrier count, and tb/eight_carriers.sh builds it with eight.
  task automatic run_eight_carriers();
    logic [31:0] tau;
    logic [31:0] start;
    int from;

    stop_carriers();
    expect_register(REG_BUILD, 32'hF, CARRIERS, "BUILD.N_CARRIERS against the testbench");
    write_register(REG_TIME, 32'h0E00_0000);
    write_register(REG_WINDOW, 32'h40);

    // highest carriers alone
    for (int c = CARRIERS - 2; c < CARRIERS; c++) begin
      configure_carrier(c, 32'h0, STEP_LIMIT, 16'h4000);
      write_register(REG_ENABLE, 32'h1 << c);
      play_known_packet(c, 40, PATTERN_RAMP, c, $sformatf("carrier %0d alone", c));
    end

    // every carrier at once
    for (int c = 0; c < CARRIERS; c++)
      configure_carrier(c, 32'h0100_0000 * c, 25'h80_0000 + 25'h10_0000 * c,
                        16'h1800 + 16'h100 * c);
    write_register(REG_ENABLE, (32'h1 << CARRIERS) - 1);
    wait_rotations(4);
    read_time(tau);
    start = tau + 80;
    from = composite_count;
    expected_clear();
    for (int c = 0; c < CARRIERS; c++) begin
      model_append(32, PATTERN_RANDOM, 40 + c);
      model_play(0, carrier_step[c], carrier_freq[c], carrier_gain[c]);
      queue_packet(c, start, 32, PATTERN_RANDOM, 40 + c);
    end
    wait_stream_idle();
    expect_composite(from, 400, $sformatf("all %0d carriers at once", CARRIERS));
  endtask

  task automatic run_chained(input string name);
    case (name)
      "flush": run_flush();
      "mbist_enable": run_mbist_enable();
      "step_floor": run_step_floor();
      "state_read": run_state_read();
      "counter_freeze": run_counter_freeze();
      "eight_carriers": run_eight_carriers();
      default: error({"unknown test ", name});
    endcase
  endtask

  // MAIN
  initial begin
    longint watchdog_ns;
    string then_name;
    string run_name;
    int offset_ps;

    for (int c = 0; c < CARRIERS; c++) begin
      carrier_step[c] = 0;
      carrier_freq[c] = 0;
      carrier_gain[c] = 0;
    end
    build_sine();
    expected_clear();

    // plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.2727;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("then=%s", then_name))
      then_name = "";
    void'($urandom(seed));

    // pkt_clk phase of each run
    case (test_name)
      "workload": offset_ps = 370;
      "formats": offset_ps = 1910;
      "boundary": offset_ps = 3130;
      "malformed": offset_ps = 5290;
      "reset_core": offset_ps = 6710;
      "reset_pkt": offset_ps = 2470;
      "reset_axil": offset_ps = 7530;
      "reset_all": offset_ps = 4070;
      "mbist": offset_ps = 890;
      "ring": offset_ps = 6190;
      "step_one": offset_ps = 2750;
      "flush": offset_ps = 1170;
      "mbist_enable": offset_ps = 3490;
      "step_floor": offset_ps = 4610;
      "state_read": offset_ps = 5570;
      "counter_freeze": offset_ps = 7090;
      "eight_carriers": offset_ps = 2210;
      default: offset_ps = 5830;
    endcase
    if ($value$plusargs("pkt_offset_ps=%d", offset_ps))
      note($sformatf("pkt_clk offset %0d ps", offset_ps));
    pkt_offset = real'(offset_ps) / 1000.0;

    case (test_name)
      "workload", "formats", "boundary", "ring", "step_one": watchdog_ns = 3_000_000;
      "mbist": watchdog_ns = 600_000;
      "mbist_enable": watchdog_ns = 800_000;
      "reset_all", "flush", "step_floor": watchdog_ns = 500_000;
      default: watchdog_ns = 300_000;
    endcase
    case (then_name)
      "": ;
      "mbist_enable": watchdog_ns += 800_000;
      "flush", "step_floor": watchdog_ns += 500_000;
      default: watchdog_ns += 300_000;
    endcase
    run_name = then_name == "" ? test_name : {test_name, " then ", then_name};
    $display("test %s, core_clk %0.4f ns, pkt_clk offset %0.3f ns, seed %0d", run_name,
             core_period, pkt_offset, seed);
    start_clocks();
    fork
      begin
        wait (errors >= MAX_ERRORS);
        finish_run();
      end
      begin
        #(real'(watchdog_ns));
        error($sformatf("watchdog: run %s still going after %0d ns", run_name, watchdog_ns));
        finish_run();
      end
    join_none

    case (test_name)
      "workload", "formats", "boundary", "ring", "step_one": begin
        bring_up();
        run_case(test_name);
      end
      "malformed": run_malformed();
      "reset_core": run_reset_core();
      "reset_pkt": run_reset_pkt();
      "reset_axil": run_reset_axil();
      "reset_all": run_reset_all();
      "mbist": run_mbist();
      "axil": run_axil();
      default: begin
        bring_up();
        run_chained(test_name);
      end
    endcase
    if (then_name != "")
      run_chained(then_name);
    repeat (20) @(posedge axil_clk);
    finish_run();
  end

endmodule

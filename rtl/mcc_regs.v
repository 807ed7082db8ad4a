// Control and status registers on the AXI4-Lite register bus.
module mcc_regs #(
    parameter N_CARRIERS = 6
) (
    input                       axil_clk,
    input                       rst_n,
    input                       test_mode,

    // REGISTER BUS
    input                       bus_write,
    input      [11:2]           bus_write_address,
    input      [31:0]           bus_write_data,
    input      [3:0]            bus_write_strobe,
    output reg                  bus_write_error,
    input                       bus_read,
    input      [11:2]           bus_read_address,
    output reg [31:0]           bus_read_data,
    output reg                  bus_read_error,

    // CONFIGURATION TO THE CORE
    output reg [N_CARRIERS-1:0]    cfg_enable,
    output     [N_CARRIERS*32-1:0] cfg_freq,
    output     [N_CARRIERS*25-1:0] cfg_step,
    output     [N_CARRIERS*16-1:0] cfg_gain,
    output     [N_CARRIERS*4-1:0]  cfg_kp,
    output     [N_CARRIERS*4-1:0]  cfg_ki,
    output     [N_CARRIERS-1:0]    cfg_loop_enable,
    output reg [15:0]              cfg_window,
    output reg                     time_load,
    output reg [31:0]              time_load_value,
    output reg                     mbist_start,
    output reg                     mbist_diagnostic,

    // STATUS FROM THE CORE
    input                          core_ready,
    input      [31:0]              time_value,
    input                          time_valid,
    input      [N_CARRIERS*32-1:0] carrier_trim,
    input      [N_CARRIERS-1:0]    carrier_playing,
    input      [N_CARRIERS*2-1:0]  carrier_waiting,
    input      [N_CARRIERS-1:0]    underflow_toggle,
    input      [N_CARRIERS-1:0]    late_toggle,
    input      [N_CARRIERS-1:0]    clamp_toggle,
    input                          saturated_toggle,
    input                          mbist_busy,
    input                          mbist_done,
    input      [N_CARRIERS*2-1:0]  mbist_fail,

    // STATUS FROM THE PACKET DOMAIN
    input                          pkt_ready,
    input      [15:0]              packets_gray,
    input      [15:0]              malformed_gray,
    input      [15:0]              dropped_gray,

    output reg                     irq
);

    // ADDRESS MAP
    localparam [11:2] ADDRESS_ID            = 10'h000;
    localparam [11:2] ADDRESS_BUILD         = 10'h001;
    localparam [11:2] ADDRESS_ENABLE        = 10'h002;
    localparam [11:2] ADDRESS_STATUS        = 10'h003;
    localparam [11:2] ADDRESS_EVENTS        = 10'h004;
    localparam [11:2] ADDRESS_IRQ_MASK      = 10'h005;
    localparam [11:2] ADDRESS_TIME          = 10'h006;
    localparam [11:2] ADDRESS_WINDOW        = 10'h007;
    localparam [11:2] ADDRESS_MBIST_CONTROL = 10'h008;
    localparam [11:2] ADDRESS_MBIST_STATUS  = 10'h009;
    localparam [11:2] ADDRESS_PACKETS       = 10'h00A;
    localparam [11:2] ADDRESS_MALFORMED     = 10'h00B;
    localparam [11:2] ADDRESS_DROPPED       = 10'h00C;

    localparam [3:0] PAGE_GLOBAL = 4'h0;
    localparam [3:0] PAGE_CONFIG = 4'h1;
    localparam [3:0] PAGE_STATUS = 4'h2;

    localparam [31:0] BLOCK_ID = 32'h4C4D4343;
    localparam [24:0] STEP_LIMIT = 25'hFC0000;
    localparam [15:0] WINDOW_RESET = 16'h00C0;
    localparam [3:0] REVISION = 4'd2;

    // EVENT BITS
    localparam EVENT_UNDERFLOW     = 0;
    localparam EVENT_LATE          = 8;
    localparam EVENT_CLAMP         = 16;
    localparam EVENT_MALFORMED     = 24;
    localparam EVENT_SATURATED     = 25;
    localparam EVENT_MBIST_DONE    = 26;
    localparam EVENT_MBIST_REFUSED = 27;
    localparam EVENT_DROPPED       = 28;

    localparam [31:0] CARRIER_BITS = (32'd1 << N_CARRIERS) - 32'd1;
    localparam [31:0] EVENT_MASK = (32'h1F << EVENT_MALFORMED) | (CARRIER_BITS << EVENT_CLAMP) | (CARRIER_BITS << EVENT_LATE) | (CARRIER_BITS << EVENT_UNDERFLOW);

    // FUNCTIONS
    function [31:0] merge;
        input [31:0] old_value;
        input [31:0] new_value;
        input [3:0] strobe;
        integer i;
        begin
            for (i = 0; i < 4; i = i + 1) begin
                merge[i*8 +: 8] = strobe[i] ? new_value[i*8 +: 8] : old_value[i*8 +: 8];
            end
        end
    endfunction

    function [15:0] gray_to_binary;
        input [15:0] gray;
        integer i;
        begin
            gray_to_binary[15] = gray[15];
            for (i = 14; i >= 0; i = i - 1) begin
                gray_to_binary[i] = gray_to_binary[i+1] ^ gray[i];
            end
        end
    endfunction

    function mapped;
        input [11:2] address;
        begin
            case (address[11:8])
                PAGE_GLOBAL: mapped = address[7:2] <= ADDRESS_DROPPED[7:2];
                PAGE_CONFIG: mapped = address[7:4] < N_CARRIERS;
                PAGE_STATUS: mapped = (address[7:4] < N_CARRIERS) & ~address[3];
                default:     mapped = 1'b0;
            endcase
        end
    endfunction

    // STATUS SAMPLING
    reg core_ready_q;
    reg [N_CARRIERS-1:0] underflow_q;
    reg [N_CARRIERS-1:0] late_q;
    reg [N_CARRIERS-1:0] clamp_q;
    reg saturated_q;
    reg mbist_done_q;

    always @(posedge axil_clk or negedge rst_n) begin
        if (!rst_n) begin
            core_ready_q <= 1'b0;
            underflow_q <= {N_CARRIERS{1'b0}};
            late_q <= {N_CARRIERS{1'b0}};
            clamp_q <= {N_CARRIERS{1'b0}};
            saturated_q <= 1'b0;
            mbist_done_q <= 1'b0;
        end else begin
            core_ready_q <= core_ready;
            underflow_q <= underflow_toggle;
            late_q <= late_toggle;
            clamp_q <= clamp_toggle;
            saturated_q <= saturated_toggle;
            mbist_done_q <= mbist_done;
        end
    end

    // PACKET-DOMAIN STATUS
    // Counter events wait for pkt_ready to have been high for a cycle after the synchronizer. A counter
    // that clears in a packet reset, or a synchronizer that fills after our own reset, then raises none.
    wire [48:0] pkt_sync;
    reg pkt_ready_q;
    reg [15:0] malformed_previous;
    reg [15:0] dropped_previous;

    mcc_sync #(
        .WIDTH(49)
    ) u_pkt_sync (
        .clk(axil_clk),
        .rst_n(rst_n),
        .d({pkt_ready, dropped_gray, malformed_gray, packets_gray}),
        .q(pkt_sync)
    );

    wire [15:0] packets_sync = pkt_sync[15:0];
    wire [15:0] malformed_sync = pkt_sync[31:16];
    wire [15:0] dropped_sync = pkt_sync[47:32];
    wire pkt_ready_sync = pkt_sync[48];

    always @(posedge axil_clk or negedge rst_n) begin
        if (!rst_n) begin
            pkt_ready_q <= 1'b0;
            malformed_previous <= 16'd0;
            dropped_previous <= 16'd0;
        end else begin
            pkt_ready_q <= pkt_ready_sync;
            malformed_previous <= malformed_sync;
            dropped_previous <= dropped_sync;
        end
    end

    // While the packet domain is announced, the counters are read from copies taken before the announce. Its
    // counters clear together in its reset, many Gray bits at once, and only the announce reaches us before that.
    reg [15:0] packets_held;
    reg [15:0] malformed_held;
    reg [15:0] dropped_held;

    always @(posedge axil_clk or negedge rst_n) begin
        if (!rst_n) begin
            packets_held <= 16'd0;
            malformed_held <= 16'd0;
            dropped_held <= 16'd0;
        end else if (pkt_ready_sync) begin
            packets_held <= packets_sync;
            malformed_held <= malformed_sync;
            dropped_held <= dropped_sync;
        end
    end

    wire [15:0] packets_read = pkt_ready_sync ? packets_sync : packets_held;
    wire [15:0] malformed_read = pkt_ready_sync ? malformed_sync : malformed_held;
    wire [15:0] dropped_read = pkt_ready_sync ? dropped_sync : dropped_held;

    // WRITE DECODE
    wire write_global = bus_write & (bus_write_address[11:8] == PAGE_GLOBAL);
    wire write_enable = write_global & (bus_write_address == ADDRESS_ENABLE);
    wire write_events = write_global & (bus_write_address == ADDRESS_EVENTS);
    wire write_irq_mask = write_global & (bus_write_address == ADDRESS_IRQ_MASK);
    wire write_time = write_global & (bus_write_address == ADDRESS_TIME) & (|bus_write_strobe);
    wire write_window = write_global & (bus_write_address == ADDRESS_WINDOW);
    wire write_mbist = write_global & (bus_write_address == ADDRESS_MBIST_CONTROL) & bus_write_strobe[0];

    wire start_request = write_mbist & bus_write_data[0];
    wire mbist_refused = start_request & ((|cfg_enable) | mbist_busy);

    wire [31:0] byte_mask = {{8{bus_write_strobe[3]}}, {8{bus_write_strobe[2]}}, {8{bus_write_strobe[1]}}, {8{bus_write_strobe[0]}}};
    wire [31:0] events_clear = write_events ? (bus_write_data & byte_mask) : 32'd0;
    wire [31:0] time_read = core_ready_q ? time_value : 32'd0;
    wire [N_CARRIERS-1:0] enable_merged = bus_write_strobe[0] ? bus_write_data[N_CARRIERS-1:0] : cfg_enable;
    wire [15:0] window_merged = {bus_write_strobe[1] ? bus_write_data[15:8] : cfg_window[15:8],
                                 bus_write_strobe[0] ? bus_write_data[7:0] : cfg_window[7:0]};

    // EVENT SOURCES
    // Core toggles count only while the core is ready, because they return to zero in a core reset.
    reg [31:0] events_set;

    always @(*) begin
        events_set = 32'd0;
        events_set[EVENT_UNDERFLOW +: N_CARRIERS] = (underflow_toggle ^ underflow_q) & {N_CARRIERS{core_ready_q}};
        events_set[EVENT_LATE +: N_CARRIERS] = (late_toggle ^ late_q) & {N_CARRIERS{core_ready_q}};
        events_set[EVENT_CLAMP +: N_CARRIERS] = (clamp_toggle ^ clamp_q) & {N_CARRIERS{core_ready_q}};
        events_set[EVENT_SATURATED] = (saturated_toggle ^ saturated_q) & core_ready_q;
        events_set[EVENT_MBIST_DONE] = mbist_done & ~mbist_done_q & core_ready_q;
        events_set[EVENT_MBIST_REFUSED] = mbist_refused;
        events_set[EVENT_MALFORMED] = (malformed_sync != malformed_previous) & pkt_ready_q;
        events_set[EVENT_DROPPED] = (dropped_sync != dropped_previous) & pkt_ready_q;
    end

    // GLOBAL REGISTERS
    reg [31:0] events;
    reg [31:0] irq_mask;

    always @(posedge axil_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_enable <= {N_CARRIERS{1'b0}};
            events <= 32'd0;
            irq_mask <= 32'd0;
            cfg_window <= WINDOW_RESET;
            time_load <= 1'b0;
            time_load_value <= 32'd0;
            mbist_start <= 1'b0;
            mbist_diagnostic <= 1'b0;
            irq <= 1'b0;
        end else begin
            if (write_enable) begin
                cfg_enable <= enable_merged;
            end

            // A hardware set wins over a clear in the same cycle, so no event is lost.
            events <= ((events & ~events_clear) | events_set) & EVENT_MASK;

            if (write_irq_mask) begin
                irq_mask <= merge(irq_mask, bus_write_data, bus_write_strobe) & EVENT_MASK;
            end

            if (write_window) begin
                cfg_window <= window_merged;
            end

            time_load <= write_time;
            if (write_time) begin
                time_load_value <= merge(time_read, bus_write_data, bus_write_strobe);
            end

            mbist_start <= start_request & ~mbist_refused;
            if (write_mbist) begin
                mbist_diagnostic <= bus_write_data[1];
            end

            irq <= |(events & irq_mask);
        end
    end

    // CARRIER REGISTER GROUPS
    wire write_config = bus_write & (bus_write_address[11:8] == PAGE_CONFIG);

    genvar c;
    generate
        for (c = 0; c < N_CARRIERS; c = c + 1) begin : g_carrier
            wire group_clk;
            reg [31:0] freq;
            reg [24:0] step;
            reg [15:0] gain;
            reg [3:0] kp;
            reg [3:0] ki;
            reg loop_enable;

            mcc_clock_gate u_clock_gate (
                .clk(axil_clk),
                .enable(write_config & (bus_write_address[7:4] == c)),
                .test_enable(test_mode),
                .gated_clk(group_clk)
            );

            wire [31:0] freq_merged = merge(freq, bus_write_data, bus_write_strobe);
            wire [24:0] step_merged = {bus_write_strobe[3] ? bus_write_data[24] : step[24],
                                       bus_write_strobe[2] ? bus_write_data[23:16] : step[23:16],
                                       bus_write_strobe[1] ? bus_write_data[15:8] : step[15:8],
                                       bus_write_strobe[0] ? bus_write_data[7:0] : step[7:0]};
            wire [15:0] gain_merged = {bus_write_strobe[1] ? bus_write_data[15:8] : gain[15:8],
                                       bus_write_strobe[0] ? bus_write_data[7:0] : gain[7:0]};
            wire [3:0] kp_merged = bus_write_strobe[0] ? bus_write_data[3:0] : kp;
            wire [3:0] ki_merged = bus_write_strobe[1] ? bus_write_data[11:8] : ki;
            wire loop_enable_merged = bus_write_strobe[2] ? bus_write_data[16] : loop_enable;

            // These registers have no load enable of their own. The gate opens only for a write to this carrier.
            always @(posedge group_clk or negedge rst_n) begin
                if (!rst_n) begin
                    freq <= 32'd0;
                    step <= 25'd0;
                    gain <= 16'd0;
                    kp <= 4'd0;
                    ki <= 4'd0;
                    loop_enable <= 1'b0;
                end else begin
                    case (bus_write_address[3:2])
                        2'd0: freq <= freq_merged;
                        2'd1: step <= (step_merged > STEP_LIMIT) ? STEP_LIMIT : step_merged;
                        2'd2: gain <= gain_merged;
                        default: begin
                            kp <= kp_merged;
                            ki <= ki_merged;
                            loop_enable <= loop_enable_merged;
                        end
                    endcase
                end
            end

            assign cfg_freq[c*32 +: 32] = freq;
            assign cfg_step[c*25 +: 25] = step;
            assign cfg_gain[c*16 +: 16] = gain;
            assign cfg_kp[c*4 +: 4] = kp;
            assign cfg_ki[c*4 +: 4] = ki;
            assign cfg_loop_enable[c] = loop_enable;
        end
    endgenerate

    // READ MULTIPLEXER
    wire [3:0] read_carrier = bus_read_address[7:4];
    reg [31:0] config_value;
    reg [31:0] status_value;
    reg [31:0] global_value;
    reg [31:0] read_value;
    reg [31:0] mbist_status;
    integer k;

    always @(*) begin
        mbist_status = 32'd0;
        mbist_status[0] = mbist_busy;
        mbist_status[1] = mbist_done;
        mbist_status[16 +: 2*N_CARRIERS] = mbist_fail;
        mbist_status = mbist_status & {32{core_ready_q}};
    end

    always @(*) begin
        config_value = 32'd0;
        status_value = 32'd0;
        for (k = 0; k < N_CARRIERS; k = k + 1) begin
            if (read_carrier == k[3:0]) begin
                case (bus_read_address[3:2])
                    2'd0: config_value = cfg_freq[k*32 +: 32];
                    2'd1: config_value = {7'd0, cfg_step[k*25 +: 25]};
                    2'd2: config_value = {16'd0, cfg_gain[k*16 +: 16]};
                    default: config_value = {15'd0, cfg_loop_enable[k], 4'd0, cfg_ki[k*4 +: 4], 4'd0, cfg_kp[k*4 +: 4]};
                endcase

                if (!bus_read_address[2]) begin
                    status_value = carrier_trim[k*32 +: 32];
                end else begin
                    status_value = {29'd0, carrier_waiting[k*2 +: 2], carrier_playing[k]};
                end
            end
        end
    end

    always @(*) begin
        case (bus_read_address[7:2])
            ADDRESS_ID[7:2]:            global_value = BLOCK_ID;
            ADDRESS_BUILD[7:2]:         global_value = {24'd0, REVISION, 4'd0} | N_CARRIERS;
            ADDRESS_ENABLE[7:2]:        global_value = {{(32-N_CARRIERS){1'b0}}, cfg_enable};
            ADDRESS_STATUS[7:2]:        global_value = {28'd0, mbist_busy & core_ready_q, time_valid & core_ready_q, pkt_ready_sync, core_ready_q};
            ADDRESS_EVENTS[7:2]:        global_value = events;
            ADDRESS_IRQ_MASK[7:2]:      global_value = irq_mask;
            ADDRESS_TIME[7:2]:          global_value = time_read;
            ADDRESS_WINDOW[7:2]:        global_value = {16'd0, cfg_window};
            ADDRESS_MBIST_CONTROL[7:2]: global_value = {30'd0, mbist_diagnostic, 1'b0};
            ADDRESS_MBIST_STATUS[7:2]:  global_value = mbist_status;
            ADDRESS_PACKETS[7:2]:       global_value = {16'd0, gray_to_binary(packets_read)};
            ADDRESS_MALFORMED[7:2]:     global_value = {16'd0, gray_to_binary(malformed_read)};
            ADDRESS_DROPPED[7:2]:       global_value = {16'd0, gray_to_binary(dropped_read)};
            default:                    global_value = 32'd0;
        endcase
    end

    always @(*) begin
        case (bus_read_address[11:8])
            PAGE_GLOBAL: read_value = global_value;
            PAGE_CONFIG: read_value = config_value;
            PAGE_STATUS: read_value = status_value & {32{core_ready_q & ~bus_read_address[3]}};
            default:     read_value = 32'd0;
        endcase
    end

    // BUS RESPONSES
    always @(posedge axil_clk) begin
        if (bus_read) begin
            bus_read_data <= read_value;
            bus_read_error <= ~mapped(bus_read_address);
        end

        if (bus_write) begin
            bus_write_error <= ~mapped(bus_write_address);
        end
    end

endmodule

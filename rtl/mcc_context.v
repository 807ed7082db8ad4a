// Carrier contexts, phase step and the history multiplexer in front of the datapath.
module mcc_context #(
    parameter N_CARRIERS = 6
) (
    input                                       clk,
    input                                       rst_n,
    input                                       test_mode,
    input  [((N_CARRIERS > 6) ? N_CARRIERS : 6)-1:0] select_next,
    input                                       running,

    // CONFIGURATION
    input  [N_CARRIERS*25-1:0]                  cfg_step,
    input  [N_CARRIERS*32-1:0]                  cfg_freq,
    input  [N_CARRIERS*16-1:0]                  cfg_gain,
    input  [19:0]                               selected_trim,  // from the rate loop, one cycle after select_next

    // PREFETCH WORDS
    input  [N_CARRIERS*32-1:0]                  rd_data,

    // PHASE STEP
    output                                      advance_keep,
    output                                      advance_start,
    input                                       step_start,
    input                                       step_take,
    input                                       step_clear,

    // DATAPATH INPUT
    output reg                                  dp_valid,
    output reg [30:0]                           dp_tag,      // {slot, theta[31:20], gain}
    output reg [15:0]                           dp_h0_i,
    output reg [15:0]                           dp_h0_q,
    output reg [15:0]                           dp_h1_i,
    output reg [15:0]                           dp_h1_q,
    output reg [15:0]                           dp_h2_i,
    output reg [15:0]                           dp_h2_q,
    output reg [15:0]                           dp_h3_i,
    output reg [15:0]                           dp_h3_q,
    output reg [15:0]                           dp_mu
);

localparam SLOTS = (N_CARRIERS > 6) ? N_CARRIERS : 6;
localparam [24:0] ONE = 25'h1000000;
localparam [24:0] FLOOR = 25'h0001000;

integer i;
genvar c;

// ============================================================
// ROTATION
// ============================================================

// Stages of a visit in cycle t: select (t-2), head (t-1), visit (t), step (t+1).
reg [SLOTS-1:0] head_select;
reg [SLOTS-1:0] visit_select;
reg [SLOTS-1:0] step_select;
reg [2:0]       head_slot;
reg [2:0]       visit_slot;
reg [2:0]       step_slot;

reg [2:0] select_slot;

always @(*) begin
    select_slot = 3'd0;
    for (i = 0; i < SLOTS; i = i + 1) begin
        select_slot = select_slot | ({3{select_next[i]}} & i[2:0]);
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        head_select <= {SLOTS{1'b0}};
        visit_select <= {SLOTS{1'b0}};
        step_select <= {SLOTS{1'b0}};
        head_slot <= 3'd0;
        visit_slot <= 3'd0;
        step_slot <= 3'd0;
    end else begin
        head_select <= select_next;
        visit_select <= head_select;
        step_select <= visit_select;
        head_slot <= select_slot;
        visit_slot <= head_slot;
        step_slot <= visit_slot;
    end
end

// ============================================================
// CARRIER CONTEXTS
// ============================================================

// A history holds four {I, Q} words, h0 (oldest) in the low word.
reg  [127:0] next_history;
reg  [23:0]  next_mu;
reg  [31:0]  next_theta;

wire [N_CARRIERS*128-1:0] history_all;
wire [N_CARRIERS*24-1:0]  mu_all;
wire [N_CARRIERS*32-1:0]  theta_all;

generate
    for (c = 0; c < N_CARRIERS; c = c + 1) begin : g_carrier
        wire         context_clk;
        reg  [127:0] history;
        reg  [23:0]  mu;
        reg  [31:0]  theta;

        mcc_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (step_select[c]),
            .test_enable (test_mode),
            .gated_clk   (context_clk)
        );

        always @(posedge context_clk or negedge rst_n) begin
            if (!rst_n) begin
                history <= 128'd0;
                mu <= 24'd0;
                theta <= 32'd0;
            end else begin
                history <= next_history;
                mu <= next_mu;
                theta <= next_theta;
            end
        end

        assign history_all[c*128 +: 128] = history;
        assign mu_all[c*24 +: 24] = mu;
        assign theta_all[c*32 +: 32] = theta;
    end
endgenerate

// ============================================================
// SELECT AND HEAD STAGES
// ============================================================

reg [24:0] select_step;
reg [31:0] select_freq;
reg [15:0] select_gain;

always @(*) begin
    select_step = 25'd0;
    select_freq = 32'd0;
    select_gain = 16'd0;
    for (i = 0; i < N_CARRIERS; i = i + 1) begin
        select_step = select_step | ({25{select_next[i]}} & cfg_step[i*25 +: 25]);
        select_freq = select_freq | ({32{select_next[i]}} & cfg_freq[i*32 +: 32]);
        select_gain = select_gain | ({16{select_next[i]}} & cfg_gain[i*16 +: 16]);
    end
end

reg [24:0] head_step;
reg [31:0] head_freq;
reg [15:0] head_gain;

always @(posedge clk) begin
    head_step <= select_step;
    head_freq <= select_freq;
    head_gain <= select_gain;
end

// Effective step, clamped to 2^-12 and 1.0
// The floor keeps every carrier advancing, so every packet ends. Its compare is a 14-bit zero test beside
// the 24-bit one at 1.0, so it adds no level to the path into visit_s.
wire [26:0] trimmed_step = {2'b00, head_step} + {{7{selected_trim[19]}}, selected_trim};
wire        step_below = trimmed_step[26] || (trimmed_step[25:12] == 14'd0);
wire        step_above = !trimmed_step[26] && (trimmed_step[25] || (trimmed_step[24] && (trimmed_step[23:0] != 24'd0)));
wire [24:0] head_s = step_below ? FLOOR : step_above ? ONE : trimmed_step[24:0];

// The phase is read a cycle early to leave only the adder in front of the step registers.
reg [23:0] head_mu;

always @(*) begin
    head_mu = 24'd0;
    for (i = 0; i < N_CARRIERS; i = i + 1) begin
        head_mu = head_mu | ({24{head_select[i]}} & mu_all[i*24 +: 24]);
    end
end

reg [24:0] visit_s;
reg [23:0] visit_mu;
reg [31:0] visit_freq;
reg [15:0] visit_gain;

always @(posedge clk) begin
    visit_s <= head_s;
    visit_mu <= head_mu;
    visit_freq <= head_freq;
    visit_gain <= head_gain;
end

// ============================================================
// VISIT STAGE
// ============================================================

// Phase, NCO phase and prefetch word
// Only the multiplexer lies before the step registers, because the prefetch words come from channels up
// to 2,200 um away.
reg [31:0]  visit_theta;
reg [31:0]  visit_word;

always @(*) begin
    visit_theta = 32'd0;
    visit_word = 32'd0;
    for (i = 0; i < N_CARRIERS; i = i + 1) begin
        visit_theta = visit_theta | ({32{visit_select[i]}} & theta_all[i*32 +: 32]);
        visit_word = visit_word | ({32{visit_select[i]}} & rd_data[i*32 +: 32]);
    end
end

reg [24:0]  step_sum;
reg [31:0]  step_theta;
reg [31:0]  step_word;
reg [24:0]  step_s;
reg [31:0]  step_freq;
reg [15:0]  step_gain;

always @(posedge clk) begin
    step_sum <= {1'b0, visit_mu} + visit_s;
    step_theta <= visit_theta;
    step_word <= visit_word;
    step_s <= visit_s;
    step_freq <= visit_freq;
    step_gain <= visit_gain;
end

// ============================================================
// STEP STAGE
// ============================================================

// The history is selected in the step cycle itself, beside the decision that moves it.
reg [127:0] step_history;

always @(*) begin
    step_history = 128'd0;
    for (i = 0; i < N_CARRIERS; i = i + 1) begin
        step_history = step_history | ({128{step_select[i]}} & history_all[i*128 +: 128]);
    end
end

wire [31:0] theta_sum = step_theta + step_freq;

assign advance_keep = step_sum[24];
assign advance_start = step_s[24];

wire advance = step_start ? advance_start : advance_keep;

always @(*) begin
    if (step_clear) begin
        next_history = 128'd0;
        next_mu = 24'd0;
        next_theta = 32'd0;
    end else begin
        next_history = step_history;
        if (advance) begin
            next_history = {(step_take ? step_word : 32'd0), step_history[127:32]};
        end
        next_mu = step_start ? step_s[23:0] : step_sum[23:0];
        next_theta = step_start ? step_freq : theta_sum;
    end
end

wire [11:0] theta_used = (step_clear || step_start) ? 12'd0 : step_theta[31:20];
wire [15:0] gain_used = step_clear ? 16'd0 : step_gain;

// ============================================================
// DATAPATH INPUT
// ============================================================

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        dp_valid <= 1'b0;
    end else begin
        dp_valid <= running;
    end
end

always @(posedge clk) begin
    dp_tag <= {step_slot, theta_used, gain_used};
    dp_h0_i <= next_history[31:16];
    dp_h0_q <= next_history[15:0];
    dp_h1_i <= next_history[63:48];
    dp_h1_q <= next_history[47:32];
    dp_h2_i <= next_history[95:80];
    dp_h2_q <= next_history[79:64];
    dp_h3_i <= next_history[127:112];
    dp_h3_q <= next_history[111:96];
    dp_mu <= next_mu[23:8];
end

endmodule

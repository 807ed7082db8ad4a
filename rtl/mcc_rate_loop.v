// Proportional-integral rate loop that trims each carrier's step.
module mcc_rate_loop #(
    parameter N_CARRIERS = 6
) (
    input                                       clk,
    input                                       rst_n,
    input                                       test_mode,
    input  [((N_CARRIERS > 6) ? N_CARRIERS : 6)-1:0] select_next,

    // CONFIGURATION
    input  [N_CARRIERS*4-1:0]                   cfg_kp,
    input  [N_CARRIERS*4-1:0]                   cfg_ki,
    input  [N_CARRIERS-1:0]                     cfg_loop_enable,

    // VISIT
    output reg [19:0]                           selected_trim,  // one cycle after select_next
    input  [31:0]                               loop_error,     // tau - T, one cycle before loop_follow
    input                                       loop_follow,
    input                                       loop_clear,

    // STATUS
    output [N_CARRIERS*32-1:0]                  carrier_trim,
    output reg [N_CARRIERS-1:0]                 clamp_toggle
);

localparam SLOTS = (N_CARRIERS > 6) ? N_CARRIERS : 6;
localparam signed [19:0] TRIM_HIGH = 20'sh40000;
localparam signed [19:0] TRIM_LOW = -20'sh40000;

integer i;
genvar c;

// ============================================================
// CARRIER STATE
// ============================================================

reg  [N_CARRIERS-1:0]    sum_write;
wire [N_CARRIERS-1:0]    integrator_write;
reg  [19:0]              next_trim;
reg  [31:0]              next_integrator;

wire [N_CARRIERS*20-1:0] trim_all;
wire [N_CARRIERS*32-1:0] integrator_all;

generate
    for (c = 0; c < N_CARRIERS; c = c + 1) begin : g_carrier
        wire        trim_clk;
        wire        integrator_clk;
        reg  [19:0] trim;
        reg  [31:0] integrator;

        mcc_clock_gate u_trim_clock_gate (
            .clk         (clk),
            .enable      (sum_write[c]),
            .test_enable (test_mode),
            .gated_clk   (trim_clk)
        );

        mcc_clock_gate u_integrator_clock_gate (
            .clk         (clk),
            .enable      (integrator_write[c]),
            .test_enable (test_mode),
            .gated_clk   (integrator_clk)
        );

        always @(posedge trim_clk or negedge rst_n) begin
            if (!rst_n) begin
                trim <= 20'd0;
            end else begin
                trim <= next_trim;
            end
        end

        always @(posedge integrator_clk or negedge rst_n) begin
            if (!rst_n) begin
                integrator <= 32'd0;
            end else begin
                integrator <= next_integrator;
            end
        end

        assign trim_all[c*20 +: 20] = trim;
        assign integrator_all[c*32 +: 32] = integrator;
        assign carrier_trim[c*32 +: 32] = {{12{trim[19]}}, trim};
    end
endgenerate

// ============================================================
// SELECT STAGE
// ============================================================

// The loop settings are sampled with the rest of the carrier's configuration, two cycles ahead of the visit.
reg [19:0] select_trim;
reg [3:0]  select_kp;
reg [3:0]  select_ki;
reg        select_enable;

always @(*) begin
    select_trim = 20'd0;
    select_kp = 4'd0;
    select_ki = 4'd0;
    select_enable = 1'b0;
    for (i = 0; i < N_CARRIERS; i = i + 1) begin
        select_trim = select_trim | ({20{select_next[i] && cfg_loop_enable[i]}} & trim_all[i*20 +: 20]);
        select_kp = select_kp | ({4{select_next[i]}} & cfg_kp[i*4 +: 4]);
        select_ki = select_ki | ({4{select_next[i]}} & cfg_ki[i*4 +: 4]);
        select_enable = select_enable | (select_next[i] && cfg_loop_enable[i]);
    end
end

// Settings travel with the visit: head (t-1), visit (t), step (t+1).
reg [SLOTS-1:0] head_select;
reg [SLOTS-1:0] visit_select;
reg [SLOTS-1:0] step_select;
reg [3:0]       head_kp;
reg [3:0]       head_ki;
reg             head_enable;
reg [3:0]       visit_kp;
reg [3:0]       visit_ki;
reg             visit_enable;
reg [3:0]       step_kp;
reg [3:0]       step_ki;
reg             step_enable;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        head_select <= {SLOTS{1'b0}};
        visit_select <= {SLOTS{1'b0}};
        step_select <= {SLOTS{1'b0}};
        selected_trim <= 20'd0;
        head_enable <= 1'b0;
        visit_enable <= 1'b0;
        step_enable <= 1'b0;
    end else begin
        head_select <= select_next;
        visit_select <= head_select;
        step_select <= visit_select;
        selected_trim <= select_trim;
        head_enable <= select_enable;
        visit_enable <= head_enable;
        step_enable <= visit_enable;
    end
end

always @(posedge clk) begin
    head_kp <= select_kp;
    head_ki <= select_ki;
    visit_kp <= head_kp;
    visit_ki <= head_ki;
    step_kp <= visit_kp;
    step_ki <= visit_ki;
end

// ============================================================
// ERROR STAGE
// ============================================================

// The update starts in the step cycle, before the scheduler has decided whether the next packet follows.
wire        error_above = !loop_error[31] && (loop_error[30:15] != 16'h0000);
wire        error_below = loop_error[31] && (loop_error[30:15] != 16'hFFFF);
wire [15:0] error_value = error_above ? 16'h7FFF : error_below ? 16'h8000 : loop_error[15:0];

wire signed [30:0] error_wide = {{15{error_value[15]}}, error_value};
wire signed [30:0] proportional = error_wide <<< step_kp;
wire signed [30:0] integral_step = error_wide <<< step_ki;

reg [31:0] step_integrator;

always @(*) begin
    step_integrator = 32'd0;
    for (i = 0; i < N_CARRIERS; i = i + 1) begin
        step_integrator = step_integrator | ({32{step_select[i]}} & integrator_all[i*32 +: 32]);
    end
end

reg signed [30:0]    error_proportional;
reg signed [30:0]    error_integral_step;
reg        [31:0]    error_integrator;
reg                  error_enable;
reg [N_CARRIERS-1:0] error_select;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        error_enable <= 1'b0;
        error_select <= {N_CARRIERS{1'b0}};
    end else begin
        error_enable <= step_enable;
        error_select <= step_select[N_CARRIERS-1:0];
    end
end

always @(posedge clk) begin
    error_proportional <= proportional;
    error_integral_step <= integral_step;
    error_integrator <= step_integrator;
end

// ============================================================
// INTEGRAL STAGE
// ============================================================

// Only an unclamped update stores the integral, and it then fits in 32 bits.
wire        [31:0] integral = error_integrator + {error_integral_step[30], error_integral_step};
// A carry-save step reduces the three terms of the control value to two in front of a single adder.
wire [33:0] term_integrator = {{2{error_integrator[31]}}, error_integrator};
wire [33:0] term_integral = {{3{error_integral_step[30]}}, error_integral_step};
wire [33:0] term_proportional = {{3{error_proportional[30]}}, error_proportional};
wire [33:0] partial_sum = term_integrator ^ term_integral ^ term_proportional;
wire [32:0] partial_carry = (term_integrator[32:0] & term_integral[32:0]) | (term_integrator[32:0] & term_proportional[32:0]) | (term_integral[32:0] & term_proportional[32:0]);
wire [33:0] control = partial_sum + {partial_carry, 1'b0};

wire update = loop_follow && error_enable && !loop_clear;
wire clear = loop_clear || !error_enable;

reg        [31:0]    sum_integral;
reg signed [33:0]    sum_control;
reg                  sum_update;
reg                  sum_clear;
reg [N_CARRIERS-1:0] sum_select;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        sum_update <= 1'b0;
        sum_clear <= 1'b0;
        sum_select <= {N_CARRIERS{1'b0}};
        sum_write <= {N_CARRIERS{1'b0}};
    end else begin
        sum_update <= update;
        sum_clear <= clear;
        sum_select <= error_select;
        sum_write <= error_select & {N_CARRIERS{update || clear}};
    end
end

always @(posedge clk) begin
    sum_integral <= integral;
    sum_control <= control;
end

// ============================================================
// SUM STAGE
// ============================================================

wire control_high = !sum_control[33] && ((sum_control[32:19] != 14'd0) || (sum_control[18] && (sum_control[17:0] != 18'd0)));
wire control_low = sum_control[33] && (sum_control[32:18] != 15'h7FFF);
wire clamped = sum_update && (control_high || control_low);

// The integrator clock stays off for a clamped update, which leaves the integrator as it was.
assign integrator_write = sum_write & {N_CARRIERS{!clamped}};

always @(*) begin
    next_trim = sum_control[19:0];
    next_integrator = sum_integral;
    if (sum_clear) begin
        next_trim = 20'd0;
        next_integrator = 32'd0;
    end else if (control_high) begin
        next_trim = TRIM_HIGH;
    end else if (control_low) begin
        next_trim = TRIM_LOW;
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        clamp_toggle <= {N_CARRIERS{1'b0}};
    end else begin
        clamp_toggle <= clamp_toggle ^ (sum_select & {N_CARRIERS{clamped}});
    end
end

endmodule

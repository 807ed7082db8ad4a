// Cubic Farrow interpolator in Horner form for the I and Q rails.
module mcc_farrow #(
  parameter TAG_WIDTH = 8,
  parameter MULT_STAGES = 3
) (
  input                         clk,
  input                         rst_n,
  input                         in_valid,
  input      [TAG_WIDTH-1:0]    in_tag,
  input      [15:0]             in_h0_i,
  input      [15:0]             in_h0_q,
  input      [15:0]             in_h1_i,
  input      [15:0]             in_h1_q,
  input      [15:0]             in_h2_i,
  input      [15:0]             in_h2_q,
  input      [15:0]             in_h3_i,
  input      [15:0]             in_h3_q,
  input      [15:0]             in_mu,
  output                        out_valid,
  output     [TAG_WIDTH-1:0]    out_tag,
  output     [16:0]             out_y_i,
  output     [16:0]             out_y_q
);

  localparam LATENCY = 3 * MULT_STAGES + 7;  // in_valid to out_valid

  // Stage numbers count clock edges from the input. c3 is ready at stage 4,
  // and each Horner step takes the multiplier plus one stage for its sum.
  localparam C3_STAGE = 4;
  localparam S2_STAGE = C3_STAGE + MULT_STAGES + 1;
  localparam S1_STAGE = S2_STAGE + MULT_STAGES + 1;
  localparam Y_STAGE = S1_STAGE + MULT_STAGES + 1;

  // CARRY-SAVE ADDER
  function [67:0] compress;
    input [33:0] x;
    input [33:0] y;
    input [33:0] z;
    begin
      compress[33:0] = x ^ y ^ z;
      compress[67:34] = ((x & y) | (x & z) | (y & z)) << 1;
    end
  endfunction

  // PHASE DELAY LINE
  reg [(S1_STAGE)*16-1:0] mu_pipe;

  always @(posedge clk) begin
    mu_pipe <= {mu_pipe[(S1_STAGE-1)*16-1:0], in_mu};
  end

  wire [16:0] m_c3 = {1'b0, mu_pipe[C3_STAGE*16-1 -: 16]};
  wire [16:0] m_s2 = {1'b0, mu_pipe[S2_STAGE*16-1 -: 16]};
  wire [16:0] m_s1 = {1'b0, mu_pipe[S1_STAGE*16-1 -: 16]};

  // RAILS
  genvar rail;
  generate
    for (rail = 0; rail < 2; rail = rail + 1) begin : g_rail
      wire signed [15:0] h0 = rail ? in_h0_q : in_h0_i;
      wire signed [15:0] h1 = rail ? in_h1_q : in_h1_i;
      wire signed [15:0] h2 = rail ? in_h2_q : in_h2_i;
      wire signed [15:0] h3 = rail ? in_h3_q : in_h3_i;

      // Differences and c2
      // The bit 0 of h0 + h2 that the shift drops is not formed, only its carry.
      wire signed [15:0] h0_h2_half = {h0[15], h0[15:1]} + {h2[15], h2[15:1]} + {15'd0, h0[0] & h2[0]};
      wire signed [17:0] c2 = {{2{h0_h2_half[15]}}, h0_h2_half} - {{2{h1[15]}}, h1};

      reg signed [16:0] diff_30;
      reg signed [16:0] diff_12;

      always @(posedge clk) begin
        diff_30 <= h3 - h0;
        diff_12 <= h1 - h2;
      end

      reg [(S2_STAGE-1)*18-1:0] c2_pipe;
      reg [(Y_STAGE-1)*16-1:0]  c0_pipe;

      always @(posedge clk) begin
        c2_pipe <= {c2_pipe[(S2_STAGE-2)*18-1:0], c2};
        c0_pipe <= {c0_pipe[(Y_STAGE-2)*16-1:0], h1};
      end

      wire signed [17:0] c2_first = c2_pipe[17:0];
      wire signed [17:0] c2_last = c2_pipe[(S2_STAGE-1)*18-1 -: 18];
      wire signed [15:0] c0_last = c0_pipe[(Y_STAGE-1)*16-1 -: 16];

      // c1 partial
      reg signed [17:0] c1_part;

      always @(posedge clk) begin
        c1_part <= -diff_12 - c2_first;
      end

      // c3 carry-save rows
      // d * 10923 is split as (h3 - h0) * 10923 + (h1 - h2) * (2^15 + 1), because
      // 3 * 10923 = 2^15 + 1. That saves the stage that would form d first.
      wire [33:0] row_30 = {{17{diff_30[16]}}, diff_30};
      wire [33:0] row_12 = {{17{diff_12[16]}}, diff_12};

      wire [67:0] level_a0 = compress(row_30, row_30 << 1, row_30 << 3);
      wire [67:0] level_a1 = compress(row_30 << 5, row_30 << 7, row_30 << 9);
      wire [67:0] level_a2 = compress(row_30 << 11, row_30 << 13, row_12);
      wire [67:0] level_b0 = compress(level_a0[33:0], level_a0[67:34], level_a1[33:0]);
      wire [67:0] level_b1 = compress(level_a1[67:34], level_a2[33:0], level_a2[67:34]);
      wire [67:0] level_c0 = compress(level_b0[33:0], level_b0[67:34], level_b1[33:0]);
      wire [67:0] level_c1 = compress(level_b1[67:34], row_12 << 15, 34'h000008000);
      wire [67:0] level_d = compress(level_c0[33:0], level_c0[67:34], level_c1[33:0]);
      wire [67:0] level_e = compress(level_d[33:0], level_d[67:34], level_c1[67:34]);

      reg [33:0] c3_sum_row;
      reg [33:0] c3_carry_row;

      always @(posedge clk) begin
        c3_sum_row <= level_e[33:0];
        c3_carry_row <= level_e[67:34];
      end

      // c3 low and high halves
      // Only the carry of the low half is kept. x + y carries out of 16 bits when ~x < y.
      reg        c3_low_carry;
      reg [17:0] c3_high_sum;
      reg [17:0] c3_high_carry;

      always @(posedge clk) begin
        c3_low_carry <= ~c3_sum_row[15:0] < c3_carry_row[15:0];
        c3_high_sum <= c3_sum_row[33:16];
        c3_high_carry <= c3_carry_row[33:16];
      end

      reg signed [17:0] c3;

      always @(posedge clk) begin
        c3 <= c3_high_sum + c3_high_carry + {17'd0, c3_low_carry};
      end

      // c1 delay line
      reg [2*18-1:0]                     c1_part_pipe;
      reg [(S1_STAGE-C3_STAGE-1)*18-1:0] c1_pipe;

      always @(posedge clk) begin
        c1_part_pipe <= {c1_part_pipe[17:0], c1_part};
        c1_pipe <= {c1_pipe[(S1_STAGE-C3_STAGE-2)*18-1:0], c1_part_pipe[2*18-1 -: 18] - c3};
      end

      wire signed [17:0] c1_last = c1_pipe[(S1_STAGE-C3_STAGE-1)*18-1 -: 18];

      // Horner step for s2
      // Each product keeps its bits from the rounding bit 15 up to the width of the sum it feeds.
      wire signed [18:0] c3_m;  // product bits 33 to 15

      mcc_mult #(.A_WIDTH(18), .B_WIDTH(17), .STAGES(MULT_STAGES), .P_LOW(15), .P_HIGH(33)) u_mult_c3 (
        .clk (clk),
        .a   (c3),
        .b   (m_c3),
        .p   (c3_m)
      );

      reg signed [17:0] s2;

      always @(posedge clk) begin
        s2 <= c2_last + c3_m[18:1] + {17'd0, c3_m[0]};
      end

      // Horner step for s1
      wire signed [18:0] s2_m;  // product bits 33 to 15

      mcc_mult #(.A_WIDTH(18), .B_WIDTH(17), .STAGES(MULT_STAGES), .P_LOW(15), .P_HIGH(33)) u_mult_s2 (
        .clk (clk),
        .a   (s2),
        .b   (m_s2),
        .p   (s2_m)
      );

      reg signed [17:0] s1;

      always @(posedge clk) begin
        s1 <= c1_last + s2_m[18:1] + {17'd0, s2_m[0]};
      end

      // Horner step for y
      wire signed [17:0] s1_m;  // product bits 32 to 15

      mcc_mult #(.A_WIDTH(18), .B_WIDTH(17), .STAGES(MULT_STAGES), .P_LOW(15), .P_HIGH(32)) u_mult_s1 (
        .clk (clk),
        .a   (s1),
        .b   (m_s1),
        .p   (s1_m)
      );

      reg signed [16:0] y;

      always @(posedge clk) begin
        y <= {c0_last[15], c0_last} + s1_m[17:1] + {16'd0, s1_m[0]};
      end
    end
  endgenerate

  assign out_y_i = g_rail[0].y;
  assign out_y_q = g_rail[1].y;

  // TAG AND VALID
  reg [LATENCY-1:0]           valid_pipe;
  reg [LATENCY*TAG_WIDTH-1:0] tag_pipe;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_pipe <= {LATENCY{1'b0}};
    else
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
  end

  always @(posedge clk) begin
    tag_pipe <= {tag_pipe[(LATENCY-1)*TAG_WIDTH-1:0], in_tag};
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_tag = tag_pipe[LATENCY*TAG_WIDTH-1 -: TAG_WIDTH];

endmodule

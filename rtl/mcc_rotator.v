// NCO rotation of the interpolated sample by the carrier phase.
module mcc_rotator #(
  parameter TAG_WIDTH = 8,
  parameter MULT_STAGES = 3
) (
  input                         clk,
  input                         rst_n,
  input                         in_valid,
  input      [TAG_WIDTH-1:0]    in_tag,
  input      [16:0]             in_y_i,
  input      [16:0]             in_y_q,
  input      [11:0]             in_theta,  // theta[31:20]
  output                        out_valid,
  output     [TAG_WIDTH-1:0]    out_tag,
  output     [17:0]             out_r_i,
  output     [17:0]             out_r_q
);

  localparam LATENCY = MULT_STAGES + 3;  // in_valid to out_valid

  // TABLE READ
  wire [1:0]  quadrant = in_theta[11:10];
  wire [9:0]  index = in_theta[9:0];
  wire [15:0] table_k;
  wire [15:0] table_mirror;

  mcc_sine_table u_table_k (
    .clk   (clk),
    .index (index),
    .value (table_k)
  );

  mcc_sine_table u_table_mirror (
    .clk   (clk),
    .index (~index),
    .value (table_mirror)
  );

  // SAMPLE OPERANDS
  // The quadrant picks which signed sample meets each table copy, so the table
  // words go to the multipliers unchanged. -(-2^16) needs the 18th bit.
  wire signed [17:0] plus_i = {in_y_i[16], in_y_i};
  wire signed [17:0] plus_q = {in_y_q[16], in_y_q};
  wire signed [17:0] minus_i = -plus_i;
  wire signed [17:0] minus_q = -plus_q;

  reg signed [17:0] i_rail_k;
  reg signed [17:0] i_rail_mirror;
  reg signed [17:0] q_rail_k;
  reg signed [17:0] q_rail_mirror;

  always @(posedge clk) begin
    case (quadrant)
      2'd0: begin
        i_rail_k <= minus_q;
        i_rail_mirror <= plus_i;
        q_rail_k <= plus_i;
        q_rail_mirror <= plus_q;
      end
      2'd1: begin
        i_rail_k <= minus_i;
        i_rail_mirror <= minus_q;
        q_rail_k <= minus_q;
        q_rail_mirror <= plus_i;
      end
      2'd2: begin
        i_rail_k <= plus_q;
        i_rail_mirror <= minus_i;
        q_rail_k <= minus_i;
        q_rail_mirror <= minus_q;
      end
      default: begin
        i_rail_k <= plus_i;
        i_rail_mirror <= plus_q;
        q_rail_k <= plus_q;
        q_rail_mirror <= minus_i;
      end
    endcase
  end

  // PRODUCTS
  wire signed [16:0] word_k = {1'b0, table_k};
  wire signed [16:0] word_mirror = {1'b0, table_mirror};
  wire signed [33:0] i_product_k;
  wire signed [33:0] i_product_mirror;
  wire signed [33:0] q_product_k;
  wire signed [33:0] q_product_mirror;

  mcc_mult #(.A_WIDTH(18), .B_WIDTH(17), .STAGES(MULT_STAGES), .P_HIGH(33)) u_mult_i_k (
    .clk (clk),
    .a   (i_rail_k),
    .b   (word_k),
    .p   (i_product_k)
  );

  mcc_mult #(.A_WIDTH(18), .B_WIDTH(17), .STAGES(MULT_STAGES), .P_HIGH(33)) u_mult_i_mirror (
    .clk (clk),
    .a   (i_rail_mirror),
    .b   (word_mirror),
    .p   (i_product_mirror)
  );

  mcc_mult #(.A_WIDTH(18), .B_WIDTH(17), .STAGES(MULT_STAGES), .P_HIGH(33)) u_mult_q_k (
    .clk (clk),
    .a   (q_rail_k),
    .b   (word_k),
    .p   (q_product_k)
  );

  mcc_mult #(.A_WIDTH(18), .B_WIDTH(17), .STAGES(MULT_STAGES), .P_HIGH(33)) u_mult_q_mirror (
    .clk (clk),
    .a   (q_rail_mirror),
    .b   (word_mirror),
    .p   (q_product_mirror)
  );

  // ROUNDED SUM, LOW HALF
  // The low halves and the rounding constant carry 0, 1 or 2 into bit 16, which is
  // bit 16 plus bit 15 of the low halves' sum. Bits 14 to 0 of that sum are not formed.
  wire       below_i = ~i_product_k[14:0] < i_product_mirror[14:0];
  wire       below_q = ~q_product_k[14:0] < q_product_mirror[14:0];
  wire [1:0] low_i = {1'b0, i_product_k[15]} + {1'b0, i_product_mirror[15]} + {1'b0, below_i};
  wire [1:0] low_q = {1'b0, q_product_k[15]} + {1'b0, q_product_mirror[15]} + {1'b0, below_q};

  reg [1:0]  carry_i;
  reg [1:0]  carry_q;
  reg [17:0] high_i_k;
  reg [17:0] high_i_mirror;
  reg [17:0] high_q_k;
  reg [17:0] high_q_mirror;

  always @(posedge clk) begin
    carry_i <= {1'b0, low_i[1]} + {1'b0, low_i[0]};
    carry_q <= {1'b0, low_q[1]} + {1'b0, low_q[0]};
    high_i_k <= i_product_k[33:16];
    high_i_mirror <= i_product_mirror[33:16];
    high_q_k <= q_product_k[33:16];
    high_q_mirror <= q_product_mirror[33:16];
  end

  // ROUNDED SUM, HIGH HALF
  reg [17:0] r_i;
  reg [17:0] r_q;

  always @(posedge clk) begin
    r_i <= high_i_k + high_i_mirror + {16'd0, carry_i};
    r_q <= high_q_k + high_q_mirror + {16'd0, carry_q};
  end

  assign out_r_i = r_i;
  assign out_r_q = r_q;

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

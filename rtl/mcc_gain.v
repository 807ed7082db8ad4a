// Per-carrier gain on both rails of the rotated sample.
module mcc_gain #(
  parameter TAG_WIDTH = 8,
  parameter MULT_STAGES = 3
) (
  input                         clk,
  input                         rst_n,
  input                         in_valid,
  input      [TAG_WIDTH-1:0]    in_tag,
  input      [17:0]             in_r_i,
  input      [17:0]             in_r_q,
  input      [15:0]             in_gain,
  output                        out_valid,
  output     [TAG_WIDTH-1:0]    out_tag,
  output     [17:0]             out_z_i,
  output     [17:0]             out_z_q
);

  localparam LATENCY = MULT_STAGES + 1;  // in_valid to out_valid

  // PRODUCTS
  wire signed [18:0] product_i;  // product bits 32 to 14
  wire signed [18:0] product_q;

  mcc_mult #(.A_WIDTH(18), .B_WIDTH(16), .STAGES(MULT_STAGES), .P_LOW(14), .P_HIGH(32)) u_mult_i (
    .clk (clk),
    .a   (in_r_i),
    .b   (in_gain),
    .p   (product_i)
  );

  mcc_mult #(.A_WIDTH(18), .B_WIDTH(16), .STAGES(MULT_STAGES), .P_LOW(14), .P_HIGH(32)) u_mult_q (
    .clk (clk),
    .a   (in_r_q),
    .b   (in_gain),
    .p   (product_q)
  );

  // ROUNDING
  reg [17:0] z_i;
  reg [17:0] z_q;

  always @(posedge clk) begin
    z_i <= product_i[18:1] + {17'd0, product_i[0]};
    z_q <= product_q[18:1] + {17'd0, product_q[0]};
  end

  assign out_z_i = z_i;
  assign out_z_q = z_q;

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

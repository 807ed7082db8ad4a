// Pipelined signed multiplier with radix-4 Booth rows and a carry-save tree.
module mcc_mult #(
  parameter A_WIDTH = 18,
  parameter B_WIDTH = 17,
  parameter STAGES = 2,                     // register stages from a and b to p, 2 or 3
  parameter P_LOW = 0,                      // lowest product bit on p
  parameter P_HIGH = A_WIDTH + B_WIDTH - 1  // highest product bit on p
) (
  input                          clk,
  input  signed [A_WIDTH-1:0]    a,
  input  signed [B_WIDTH-1:0]    b,
  output signed [P_HIGH-P_LOW:0] p          // product bits P_HIGH down to P_LOW
);

  // Bits above P_HIGH are never formed, because the tree works modulo 2^(P_HIGH+1).
  // Bits below P_LOW only give their carry. P_HIGH must be at least A_WIDTH + 1.
  localparam P_WIDTH = P_HIGH + 1;
  localparam OUT_WIDTH = P_HIGH - P_LOW + 1;
  localparam GROUPS = (B_WIDTH + 1) / 2;
  localparam ROWS = GROUPS + 2;
  localparam LEVELS = tree_levels(ROWS);
  localparam LOW_WIDTH = ((A_WIDTH + B_WIDTH) / 2 > P_LOW) ? (A_WIDTH + B_WIDTH) / 2 : P_LOW + 1;
  localparam HIGH_WIDTH = P_WIDTH - LOW_WIDTH;

  // TREE SIZE
  function integer rows_after;
    input integer rows;
    input integer levels;
    integer i;
    begin
      rows_after = rows;
      for (i = 0; i < levels; i = i + 1)
        rows_after = rows_after - rows_after / 3;
    end
  endfunction

  function integer tree_levels;
    input integer rows;
    integer n;
    begin
      tree_levels = 0;
      n = rows;
      while (n > 2) begin
        n = n - n / 3;
        tree_levels = tree_levels + 1;
      end
    end
  endfunction

  function integer row_offset;
    input integer rows;
    input integer level;
    integer i;
    begin
      row_offset = 0;
      for (i = 0; i < level; i = i + 1)
        row_offset = row_offset + rows_after(rows, i);
    end
  endfunction

  // Every Booth row enters with its sign bit inverted, which adds 2^(A_WIDTH+2g);
  // this row takes those weights back out.
  function [P_WIDTH-1:0] sign_correction;
    input integer groups;
    integer n;
    begin
      sign_correction = {P_WIDTH{1'b0}};
      for (n = 0; n < groups; n = n + 1)
        sign_correction = sign_correction - ({{(P_WIDTH-1){1'b0}}, 1'b1} << (A_WIDTH + 2 * n));
    end
  endfunction

  localparam TREE_ROWS = row_offset(ROWS, LEVELS + 1);

  wire [TREE_ROWS*P_WIDTH-1:0] tree;
  wire [2*GROUPS:0]            b_ext;
  wire [A_WIDTH+1:0]           a_ext = {a[A_WIDTH-1], a, 1'b0};
  wire [P_WIDTH-1:0]           negate_row;

  // BOOTH ROWS
  genvar g, i, level, t;
  generate
    if (2 * GROUPS > B_WIDTH) begin : g_b_odd
      assign b_ext = {b[B_WIDTH-1], b, 1'b0};
    end else begin : g_b_even
      assign b_ext = {b, 1'b0};
    end

    for (g = 0; g < GROUPS; g = g + 1) begin : g_booth
      wire [2:0]       digit = b_ext[2*g+2:2*g];
      wire             one = digit[1] ^ digit[0];
      wire             two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
      wire             negative = digit[2];
      wire [A_WIDTH:0] select;

      for (i = 0; i <= A_WIDTH; i = i + 1) begin : g_bit
        assign select[i] = ((one & a_ext[i+1]) | (two & a_ext[i])) ^ negative;
      end

      wire [P_WIDTH-1:0] row = {{(P_WIDTH-A_WIDTH-1){1'b0}}, ~select[A_WIDTH], select[A_WIDTH-1:0]};

      assign tree[g*P_WIDTH +: P_WIDTH] = row << (2 * g);
      assign negate_row[2*g] = negative;
      if (2 * g + 1 < P_WIDTH) begin : g_gap
        assign negate_row[2*g+1] = 1'b0;
      end
    end

    for (i = 2 * GROUPS; i < P_WIDTH; i = i + 1) begin : g_negate_top
      assign negate_row[i] = 1'b0;
    end
  endgenerate

  assign tree[GROUPS*P_WIDTH +: P_WIDTH] = negate_row;
  assign tree[(GROUPS+1)*P_WIDTH +: P_WIDTH] = sign_correction(GROUPS);

  // CARRY-SAVE TREE
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : g_level
      localparam IN_ROWS = rows_after(ROWS, level);
      localparam IN_BASE = row_offset(ROWS, level) * P_WIDTH;
      localparam OUT_BASE = row_offset(ROWS, level + 1) * P_WIDTH;
      localparam TRIPLES = IN_ROWS / 3;
      localparam LEFT = IN_ROWS - 3 * TRIPLES;

      for (t = 0; t < TRIPLES; t = t + 1) begin : g_csa
        wire [P_WIDTH-1:0] x = tree[IN_BASE+(3*t)*P_WIDTH +: P_WIDTH];
        wire [P_WIDTH-1:0] y = tree[IN_BASE+(3*t+1)*P_WIDTH +: P_WIDTH];
        wire [P_WIDTH-1:0] z = tree[IN_BASE+(3*t+2)*P_WIDTH +: P_WIDTH];
        wire [P_WIDTH-1:0] majority = (x & y) | (x & z) | (y & z);

        assign tree[OUT_BASE+(2*t)*P_WIDTH +: P_WIDTH] = x ^ y ^ z;
        assign tree[OUT_BASE+(2*t+1)*P_WIDTH +: P_WIDTH] = majority << 1;
      end

      if (LEFT > 0) begin : g_pass
        assign tree[OUT_BASE+(2*TRIPLES)*P_WIDTH +: LEFT*P_WIDTH] = tree[IN_BASE+(3*TRIPLES)*P_WIDTH +: LEFT*P_WIDTH];
      end
    end
  endgenerate

  // SUM AND CARRY ROWS
  localparam LAST_BASE = row_offset(ROWS, LEVELS) * P_WIDTH;

  reg [P_WIDTH-1:0] sum_row;
  reg [P_WIDTH-1:0] carry_row;

  always @(posedge clk) begin
    sum_row <= tree[LAST_BASE +: P_WIDTH];
    carry_row <= tree[LAST_BASE+P_WIDTH +: P_WIDTH];
  end

  // CARRY OUT OF THE DROPPED BITS
  // x + y carries out of n bits when ~x < y, so no sum bit below P_LOW is formed. The compare
  // is kept in this order because synthesis then drops row bits that cannot carry.
  wire below_carry;

  generate
    if (P_LOW > 0) begin : g_below
      assign below_carry = ~sum_row[P_LOW-1:0] < carry_row[P_LOW-1:0];
    end else begin : g_none
      assign below_carry = 1'b0;
    end
  endgenerate

  // CARRY-PROPAGATE ADD
  generate
    if (STAGES == 3) begin : g_split

      // The add is cut in two halves so that no carry chain in a stage exceeds
      // about 18 bits, which holds even where synthesis maps adders as ripple.
      reg [LOW_WIDTH-P_LOW:0] low_sum;
      reg [HIGH_WIDTH-1:0]    high_sum_row;
      reg [HIGH_WIDTH-1:0]    high_carry_row;
      reg [OUT_WIDTH-1:0]     product;

      always @(posedge clk) begin
        low_sum <= {1'b0, sum_row[LOW_WIDTH-1:P_LOW]} + {1'b0, carry_row[LOW_WIDTH-1:P_LOW]}
                   + {{(LOW_WIDTH-P_LOW){1'b0}}, below_carry};
        high_sum_row <= sum_row[P_WIDTH-1:LOW_WIDTH];
        high_carry_row <= carry_row[P_WIDTH-1:LOW_WIDTH];
      end

      always @(posedge clk) begin
        product[LOW_WIDTH-P_LOW-1:0] <= low_sum[LOW_WIDTH-P_LOW-1:0];
        product[OUT_WIDTH-1:LOW_WIDTH-P_LOW] <= high_sum_row + high_carry_row + {{(HIGH_WIDTH-1){1'b0}}, low_sum[LOW_WIDTH-P_LOW]};
      end

      assign p = product;

    end else begin : g_whole

      reg [OUT_WIDTH-1:0] product;

      always @(posedge clk) begin
        product <= sum_row[P_HIGH:P_LOW] + carry_row[P_HIGH:P_LOW] + {{(OUT_WIDTH-1){1'b0}}, below_carry};
      end

      assign p = product;

    end
  endgenerate

endmodule

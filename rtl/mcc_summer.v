// Sum of the slots of a rotation, saturated to the composite sample.
module mcc_summer #(
  parameter SLOTS = 6
) (
  input             clk,
  input             rst_n,
  input             in_valid,
  input      [2:0]  in_slot,
  input      [17:0] in_z_i,
  input      [17:0] in_z_q,
  output reg [31:0] duc_data,
  output reg        duc_valid,
  output reg        saturated_toggle
);

  // ACCUMULATION
  localparam [2:0] LAST_SLOT = SLOTS - 1;

  wire signed [20:0] z_i = {{3{in_z_i[17]}}, in_z_i};
  wire signed [20:0] z_q = {{3{in_z_q[17]}}, in_z_q};
  wire               first = in_slot == 3'd0;

  reg signed [20:0] sum_i;
  reg signed [20:0] sum_q;

  always @(posedge clk) begin
    if (in_valid) begin
      sum_i <= first ? z_i : sum_i + z_i;
      sum_q <= first ? z_q : sum_q + z_q;
    end
  end

  reg sum_done;  // duc_valid follows the last slot by two cycles

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sum_done <= 1'b0;
    else
      sum_done <= in_valid && in_slot == LAST_SLOT;
  end

  // SATURATION
  wire        high_i = !sum_i[20] && sum_i[19:15] != 5'b00000;
  wire        low_i = sum_i[20] && sum_i[19:15] != 5'b11111;
  wire        high_q = !sum_q[20] && sum_q[19:15] != 5'b00000;
  wire        low_q = sum_q[20] && sum_q[19:15] != 5'b11111;
  wire [15:0] composite_i = high_i ? 16'h7fff : low_i ? 16'h8000 : sum_i[15:0];
  wire [15:0] composite_q = high_q ? 16'h7fff : low_q ? 16'h8000 : sum_q[15:0];
  wire        clipped = high_i || low_i || high_q || low_q;

  // COMPOSITE OUTPUT
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      duc_data <= 32'd0;
      duc_valid <= 1'b0;
      saturated_toggle <= 1'b0;
    end else begin
      duc_valid <= sum_done;
      if (sum_done) begin
        duc_data <= {composite_i, composite_q};
        saturated_toggle <= saturated_toggle ^ clipped;
      end
    end
  end

endmodule

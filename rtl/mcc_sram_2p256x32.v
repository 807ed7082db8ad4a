// Two-port 256x32 macro with its unused pins tied.
module mcc_sram_2p256x32 (
    input         test_mode,

    input         a_clk,
    input         a_men,
    input         a_wen,
    input  [7:0]  a_addr,
    input  [31:0] a_din,

    input         b_clk,
    input         b_men,
    input         b_ren,
    input  [7:0]  b_addr,
    output [31:0] b_dout,

    input         bist_en,
    input         a_bist_clk,
    input         a_bist_men,
    input         a_bist_wen,
    input  [7:0]  a_bist_addr,
    input         a_bist_data_even,
    input         a_bist_data_odd,
    input         b_bist_men,
    input         b_bist_ren,
    input  [7:0]  b_bist_addr
);

// SCAN SHIFT PROTECTION
// The enables are gated after their registers, because scan shift toggles those registers.
wire a_men_pin = a_men & ~test_mode;
wire b_men_pin = b_men & ~test_mode;
wire bist_en_pin = bist_en & ~test_mode;
wire a_bist_men_pin = a_bist_men & ~test_mode;
wire b_bist_men_pin = b_bist_men & ~test_mode;

wire [31:0] a_dout_unused;

RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_men_pin),
    .A_WEN       (a_wen),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout_unused),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (a_bist_clk),
    .A_BIST_EN   (bist_en_pin),
    .A_BIST_MEN  (a_bist_men_pin),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  ({16{a_bist_data_odd, a_bist_data_even}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (b_clk),
    .B_MEN       (b_men_pin),
    .B_WEN       (1'b0),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (b_clk),
    .B_BIST_EN   (bist_en_pin),
    .B_BIST_MEN  (b_bist_men_pin),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b1}})
);

endmodule

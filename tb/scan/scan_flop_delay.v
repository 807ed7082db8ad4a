// Kit scan flop with a clock-to-output delay for zero-delay gate simulation.
`timescale 1ns/10ps

// The kit's models have no delays, so a flop late in the clock tree would see its neighbour's new Q in the same
// time step and shift two places in one cycle. The netlist copy that the shift simulation runs names these
// wrappers in place of the kit's flops.
module scan_delay_sdfrbpq_1 (
    output Q,
    input  CLK,
    input  D,
    input  RESET_B,
    input  SCD,
    input  SCE
);

wire q;

sg13g2_sdfrbpq_1 u_flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));

assign #0.1 Q = q;

endmodule

module scan_delay_sdfrbpq_2 (
    output Q,
    input  CLK,
    input  D,
    input  RESET_B,
    input  SCD,
    input  SCE
);

wire q;

sg13g2_sdfrbpq_2 u_flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));

assign #0.1 Q = q;

endmodule

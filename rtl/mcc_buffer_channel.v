// Playout buffer channel of one carrier: two macros, their pin registers and the memory test compare.
module mcc_buffer_channel #(
    parameter CARRIER = 0
) (
    input         test_mode,

    input         pkt_clk,
    input         pkt_rst_n,
    input         wr_valid,
    input  [2:0]  wr_carrier,
    input  [8:0]  wr_addr,
    input  [31:0] wr_data,

    input         core_clk,
    input         core_rst_n,
    input         rd_valid,
    input  [2:0]  rd_carrier,
    input  [8:0]  rd_addr,
    output [31:0] rd_data,

    input         bist_hold,
    input         bist_clock_enable,
    input         bist_enable,
    input         bist_write,
    input         bist_read,
    input  [7:0]  bist_address,
    input         bist_data,
    input         bist_invert,
    output [1:0]  bist_fail
);

localparam [2:0] CARRIER_CODE = CARRIER;

// WRITE PIN REGISTERS
reg        write0_q;
reg        write1_q;
reg [7:0]  write_addr_q;
reg [31:0] write_data_q;

wire write_selected = wr_valid && (wr_carrier == CARRIER_CODE);

always @(posedge pkt_clk or negedge pkt_rst_n) begin
    if (!pkt_rst_n) begin
        write0_q <= 1'b0;
        write1_q <= 1'b0;
    end else begin
        write0_q <= write_selected && !wr_addr[8];
        write1_q <= write_selected && wr_addr[8];
    end
end

always @(posedge pkt_clk) begin
    if (write_selected) begin
        write_addr_q <= wr_addr[7:0];
        write_data_q <= wr_data;
    end
end

// MEMORY TEST STAGE
reg       hold_q;
reg       clock_enable_q;
reg       enable_q;
reg       test_write_q;
reg       test_read_q;
reg [7:0] test_addr_q;
reg       data_even_q;
reg       data_odd_q;
reg       invert_q;

always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
        hold_q <= 1'b0;
        clock_enable_q <= 1'b0;
        enable_q <= 1'b0;
        test_write_q <= 1'b0;
        test_read_q <= 1'b0;
    end else begin
        hold_q <= bist_hold;
        clock_enable_q <= bist_clock_enable;
        enable_q <= bist_enable;
        test_write_q <= bist_write;
        test_read_q <= bist_read;
    end
end

// Odd bits take the inverse background, so that neighbouring bit lines hold opposite values.
always @(posedge core_clk) begin
    test_addr_q <= bist_address;
    data_even_q <= bist_data;
    data_odd_q <= ~bist_data;
    invert_q <= bist_invert;
end

wire test_clk;

mcc_clock_gate u_test_clock_gate (
    .clk         (core_clk),
    .enable      (clock_enable_q),
    .test_enable (test_mode),
    .gated_clk   (test_clk)
);

// READ PIN REGISTERS
reg       read0_q;
reg       read1_q;
reg [7:0] read_addr_q;

wire read_selected = rd_valid && (rd_carrier == CARRIER_CODE) && !hold_q;

always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
        read0_q <= 1'b0;
        read1_q <= 1'b0;
    end else begin
        read0_q <= read_selected && !rd_addr[8];
        read1_q <= read_selected && rd_addr[8];
    end
end

always @(posedge core_clk) begin
    if (read_selected) begin
        read_addr_q <= rd_addr[7:0];
    end
end

// MACROS
wire [31:0] dout0;
wire [31:0] dout1;

mcc_sram_2p256x32 u_sram0 (
    .test_mode        (test_mode),
    .a_clk            (pkt_clk),
    .a_men            (write0_q),
    .a_wen            (write0_q),
    .a_addr           (write_addr_q),
    .a_din            (write_data_q),
    .b_clk            (core_clk),
    .b_men            (read0_q),
    .b_ren            (read0_q),
    .b_addr           (read_addr_q),
    .b_dout           (dout0),
    .bist_en          (enable_q),
    .a_bist_clk       (test_clk),
    .a_bist_men       (test_write_q),
    .a_bist_wen       (test_write_q),
    .a_bist_addr      (test_addr_q),
    .a_bist_data_even (data_even_q),
    .a_bist_data_odd  (data_odd_q),
    .b_bist_men       (test_read_q),
    .b_bist_ren       (test_read_q),
    .b_bist_addr      (test_addr_q)
);

mcc_sram_2p256x32 u_sram1 (
    .test_mode        (test_mode),
    .a_clk            (pkt_clk),
    .a_men            (write1_q),
    .a_wen            (write1_q),
    .a_addr           (write_addr_q),
    .a_din            (write_data_q),
    .b_clk            (core_clk),
    .b_men            (read1_q),
    .b_ren            (read1_q),
    .b_addr           (read_addr_q),
    .b_dout           (dout1),
    .bist_en          (enable_q),
    .a_bist_clk       (test_clk),
    .a_bist_men       (test_write_q),
    .a_bist_wen       (test_write_q),
    .a_bist_addr      (test_addr_q),
    .a_bist_data_even (data_even_q),
    .a_bist_data_odd  (data_odd_q),
    .b_bist_men       (test_read_q),
    .b_bist_ren       (test_read_q),
    .b_bist_addr      (test_addr_q)
);

// READ DATA REGISTERS
// B_DOUT holds its word until the next read, so the data registers load in every cycle and need no enable in front of them.
reg [31:0] data0_q;
reg [31:0] data1_q;

always @(posedge core_clk) begin
    data0_q <= dout0;
    data1_q <= dout1;
end

reg read_access_q;
reg access_select_q;
reg data_select_q;

always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
        read_access_q <= 1'b0;
        access_select_q <= 1'b0;
        data_select_q <= 1'b0;
    end else begin
        read_access_q <= read0_q || read1_q;
        access_select_q <= read1_q;
        if (read_access_q) begin
            data_select_q <= access_select_q;
        end
    end
end

assign rd_data = data_select_q ? data1_q : data0_q;

// MEMORY TEST COMPARE
reg        compare_access_q;
reg        compare_q;
reg [1:0]  fail_q;

wire [31:0] expected = {16{data_odd_q, data_even_q}} ^ {32{invert_q}};

always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
        compare_access_q <= 1'b0;
        compare_q <= 1'b0;
        fail_q <= 2'b00;
    end else begin
        compare_access_q <= test_read_q;
        compare_q <= compare_access_q;
        if (!hold_q) begin
            fail_q <= 2'b00;
        end else if (compare_q) begin
            fail_q[0] <= fail_q[0] || (data0_q != expected);
            fail_q[1] <= fail_q[1] || (data1_q != expected);
        end
    end
end

assign bist_fail = fail_q;

endmodule

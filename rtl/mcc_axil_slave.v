// AXI4-Lite slave that turns one read and one write at a time into register-bus strobes.
module mcc_axil_slave (
    input             axil_clk,
    input             rst_n,

    // AXI4-LITE
    input      [11:0] s_axil_awaddr,
    input             s_axil_awvalid,
    output reg        s_axil_awready,
    input      [31:0] s_axil_wdata,
    input      [3:0]  s_axil_wstrb,
    input             s_axil_wvalid,
    output reg        s_axil_wready,
    output reg [1:0]  s_axil_bresp,
    output reg        s_axil_bvalid,
    input             s_axil_bready,
    input      [11:0] s_axil_araddr,
    input             s_axil_arvalid,
    output reg        s_axil_arready,
    output reg [31:0] s_axil_rdata,
    output reg [1:0]  s_axil_rresp,
    output reg        s_axil_rvalid,
    input             s_axil_rready,

    // REGISTER BUS
    output reg        bus_write,
    output reg [11:2] bus_write_address,
    output reg [31:0] bus_write_data,
    output reg [3:0]  bus_write_strobe,
    input             bus_write_error,
    output reg        bus_read,
    output reg [11:2] bus_read_address,
    input      [31:0] bus_read_data,
    input             bus_read_error
);

    localparam [1:0] OKAY = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    // WRITE CHANNELS
    reg address_held;                     // AW accepted, waiting for W
    reg data_held;                        // W accepted, waiting for AW
    reg write_return;                     // bus_write_error is valid

    wire address_accept = s_axil_awvalid & s_axil_awready;
    wire data_accept = s_axil_wvalid & s_axil_wready;
    wire address_full = address_held | address_accept;
    wire data_full = data_held | data_accept;
    wire write_issue = address_full & data_full;
    wire response_next = write_return | (s_axil_bvalid & ~s_axil_bready);
    wire write_busy_next = write_issue | bus_write | response_next;

    always @(posedge axil_clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axil_awready <= 1'b0;
            s_axil_wready <= 1'b0;
            address_held <= 1'b0;
            data_held <= 1'b0;
            bus_write <= 1'b0;
            write_return <= 1'b0;
            s_axil_bvalid <= 1'b0;
            s_axil_bresp <= OKAY;
        end else begin
            address_held <= address_full & ~write_issue;
            data_held <= data_full & ~write_issue;
            bus_write <= write_issue;
            write_return <= bus_write;
            s_axil_bvalid <= response_next;

            // Each ready is computed from next state, so it is low from the accept until the B handshake.
            s_axil_awready <= ~(address_full | write_busy_next);
            s_axil_wready <= ~(data_full | write_busy_next);

            if (write_return) begin
                s_axil_bresp <= bus_write_error ? SLVERR : OKAY;
            end
        end
    end

    always @(posedge axil_clk) begin
        if (address_accept) begin
            bus_write_address <= s_axil_awaddr[11:2];
        end

        if (data_accept) begin
            bus_write_data <= s_axil_wdata;
            bus_write_strobe <= s_axil_wstrb;
        end
    end

    // READ CHANNELS
    reg read_return;                      // bus_read_data is valid

    wire read_accept = s_axil_arvalid & s_axil_arready;
    wire read_valid_next = read_return | (s_axil_rvalid & ~s_axil_rready);

    always @(posedge axil_clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axil_arready <= 1'b0;
            bus_read <= 1'b0;
            read_return <= 1'b0;
            s_axil_rvalid <= 1'b0;
            s_axil_rresp <= OKAY;
            s_axil_rdata <= 32'd0;
        end else begin
            bus_read <= read_accept;
            read_return <= bus_read;
            s_axil_rvalid <= read_valid_next;
            s_axil_arready <= ~(read_accept | bus_read | read_valid_next);

            if (read_return) begin
                s_axil_rdata <= bus_read_data;
                s_axil_rresp <= bus_read_error ? SLVERR : OKAY;
            end
        end
    end

    always @(posedge axil_clk) begin
        if (read_accept) begin
            bus_read_address <= s_axil_araddr[11:2];
        end
    end

endmodule

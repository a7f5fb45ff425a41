// ============================================================================
// xtc_axi_slave.v : AXI4-Lite slave and register file
// ============================================================================

module xtc_axi_slave (
    input  wire        clk,
    input  wire        reset,
    input  wire        core_quiet,

    // AXI4-Lite
    input  wire [15:0] s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    output reg  [1:0]  s_axi_bresp,
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [15:0] s_axi_araddr,
    input  wire        s_axi_arvalid,
    output reg         s_axi_arready,
    output reg  [31:0] s_axi_rdata,
    output reg  [1:0]  s_axi_rresp,
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,

    // register file, read from the core domain
    input  wire [31:0] status,
    input  wire [31:0] capture_control,
    input  wire [15:0] strobe_overrun,
    input  wire [6:0]  active_index,
    input  wire        active_valid,

    // write crossing
    output wire        write_send,
    output wire [48:0] write_payload,
    input  wire        write_pending,
    input  wire        write_performed,
    input  wire        write_error,

    // read crossing
    output wire        read_send,
    output wire [12:0] read_payload,
    input  wire        read_pending,
    input  wire        read_performed,
    input  wire [32:0] read_response
);

    localparam [31:0] IDENTIFIER = 32'h5854_4301;

    localparam [1:0] OKAY   = 2'b00;
    localparam [1:0] SLVERR = 2'b10;
    localparam [1:0] DECERR = 2'b11;

    reg         write_ready;
    reg         write_wait;
    reg         read_wait;
    reg  [31:0] register_value;

    wire        write_register;
    wire        write_control;
    wire        write_capture;
    wire        write_gain;
    wire        write_handshake;
    wire        write_finish;
    wire        write_okay;
    wire [1:0]  write_local_response;
    wire        read_register;
    wire        read_capture;
    wire        read_gain;
    wire        read_store;
    wire        read_handshake;
    wire        read_finish;
    wire        read_okay;

    // ------------------------------------------------------------------------
    // Writes
    // ------------------------------------------------------------------------

    // address decode
    assign write_register = (s_axi_awaddr[15:8] == 8'h00) & (s_axi_awaddr[7:2] <= 6'd4);
    assign write_control  = (s_axi_awaddr[15:8] == 8'h00) & (s_axi_awaddr[7:2] == 6'd2);
    assign write_capture  = (s_axi_awaddr[15:11] == 5'b00100);
    assign write_gain     = (s_axi_awaddr[15:14] == 2'b01) & (s_axi_awaddr[13:11] <= 3'd5);

    assign write_local_response = (write_register | write_capture) ? SLVERR : DECERR;

    // AWREADY and WREADY rise together for one cycle once both are valid,
    // and never while the core domain is in reset or about to enter it, or
    // while the crossing still holds an open request.
    assign s_axi_awready = write_ready;
    assign s_axi_wready  = write_ready;

    assign write_handshake = write_ready & s_axi_awvalid & s_axi_wvalid;
    assign write_send      = write_handshake & (write_control | write_gain);
    assign write_payload   = {write_gain, s_axi_awaddr[13:2], s_axi_wdata, s_axi_wstrb};
    assign write_finish    = write_wait & ~write_pending;
    assign write_okay      = write_performed & ~write_error;

    always @(posedge clk) begin
        if (reset) begin
            write_ready  <= 1'b0;
            write_wait   <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_bresp  <= OKAY;
        end else begin
            write_ready <= ~write_ready & ~write_wait & ~write_pending & ~s_axi_bvalid & s_axi_awvalid & s_axi_wvalid & core_quiet;
            if (write_send)
                write_wait <= 1'b1;
            else if (write_finish)
                write_wait <= 1'b0;
            if (write_handshake & ~write_send) begin
                s_axi_bvalid <= 1'b1;
                s_axi_bresp  <= write_local_response;
            end else if (write_finish) begin
                s_axi_bvalid <= 1'b1;
                s_axi_bresp  <= write_okay ? OKAY : SLVERR;
            end else if (s_axi_bready) begin
                s_axi_bvalid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reads
    // ------------------------------------------------------------------------

    // address decode
    assign read_register = (s_axi_araddr[15:8] == 8'h00) & (s_axi_araddr[7:2] <= 6'd4);
    assign read_capture  = (s_axi_araddr[15:11] == 5'b00100);
    assign read_gain     = (s_axi_araddr[15:14] == 2'b01) & (s_axi_araddr[13:11] <= 3'd5);
    assign read_store    = read_capture | read_gain;

    always @(*) begin
        case (s_axi_araddr[4:2])
            3'd0:    register_value = IDENTIFIER;
            3'd1:    register_value = status;
            3'd2:    register_value = capture_control;
            3'd3:    register_value = {16'd0, strobe_overrun};
            3'd4:    register_value = {23'd0, active_valid, 1'b0, active_index};
            default: register_value = 32'd0;
        endcase
    end

    // ARREADY follows ARVALID by one cycle, so the address is decoded
    // before a store read is accepted.
    assign read_handshake = s_axi_arready & s_axi_arvalid;
    assign read_send      = read_handshake & read_store;
    assign read_payload   = {read_gain, s_axi_araddr[13:2]};
    assign read_finish    = read_wait & ~read_pending;
    assign read_okay      = read_performed & ~read_response[32];

    always @(posedge clk) begin
        if (reset) begin
            s_axi_arready <= 1'b0;
            read_wait     <= 1'b0;
            s_axi_rvalid  <= 1'b0;
            s_axi_rresp   <= OKAY;
            s_axi_rdata   <= 32'd0;
        end else begin
            s_axi_arready <= ~s_axi_arready & ~read_wait & ~read_pending & ~s_axi_rvalid & s_axi_arvalid & (~read_store | core_quiet);
            if (read_send)
                read_wait <= 1'b1;
            else if (read_finish)
                read_wait <= 1'b0;
            if (read_handshake & ~read_store) begin
                s_axi_rvalid <= 1'b1;
                s_axi_rresp  <= read_register ? OKAY : DECERR;
                s_axi_rdata  <= read_register ? register_value : 32'd0;
            end else if (read_finish) begin
                s_axi_rvalid <= 1'b1;
                s_axi_rresp  <= read_okay ? OKAY : SLVERR;
                s_axi_rdata  <= read_okay ? read_response[31:0] : 32'd0;
            end else if (s_axi_rready) begin
                s_axi_rvalid <= 1'b0;
            end
        end
    end

endmodule

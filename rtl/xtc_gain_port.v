// ============================================================================
// xtc_gain_port.v : gain SRAM port arbitration and read registers
// ============================================================================

module xtc_gain_port (
    input  wire        clk,
    input  wire        reset,

    // set loads
    input  wire        load_request,
    input  wire [7:0]  load_address,
    output reg  [63:0] load_data,

    // AXI accesses
    input  wire        write_start,
    input  wire [7:0]  write_word,
    input  wire        write_half,
    input  wire [31:0] write_data,
    input  wire [3:0]  write_strobe,
    output reg         write_done,
    input  wire        read_start,
    input  wire [7:0]  read_word,
    input  wire        read_half,
    output reg         read_done,
    output reg  [31:0] read_data,

    // SRAM pins
    output reg         sram_enable,
    output reg         sram_write,
    output reg         sram_read,
    output reg  [7:0]  sram_address,
    output wire [63:0] sram_write_data,
    output wire [63:0] sram_bit_mask,
    input  wire [63:0] sram_read_data
);

    reg        write_pending;
    reg        read_pending;
    reg        read_sent;
    reg        read_returned;
    reg [31:0] port_data;
    reg [7:0]  port_byte_mask;

    wire want_write;
    wire want_read;
    wire grant_write;
    wire grant_read;

    genvar i;

    // arbitration: set load, then write, then read
    assign want_write  = write_start | write_pending;
    assign want_read   = read_start | read_pending;
    assign grant_write = want_write & ~load_request;
    assign grant_read  = want_read & ~load_request & ~want_write;

    always @(posedge clk) begin
        if (reset) begin
            write_pending <= 1'b0;
            read_pending  <= 1'b0;
        end else begin
            write_pending <= want_write & ~grant_write;
            read_pending  <= want_read & ~grant_read;
        end
    end

    // The six ports load the same write data, so keep stops synthesis from
    // sharing one copy across the row. Each copy sits next to its macro.
    (* keep *)
    always @(posedge clk) begin
        if (reset) begin
            sram_enable    <= 1'b0;
            sram_write     <= 1'b0;
            sram_read      <= 1'b0;
            sram_address   <= 8'd0;
            port_data      <= 32'd0;
            port_byte_mask <= 8'd0;
        end else begin
            sram_enable <= load_request | want_write | want_read;
            sram_write  <= grant_write;
            sram_read   <= load_request | grant_read;
            if (load_request)
                sram_address <= load_address;
            else if (want_write)
                sram_address <= write_word;
            else if (want_read)
                sram_address <= read_word;
            port_data      <= write_data;
            port_byte_mask <= write_half ? {write_strobe, 4'd0} : {4'd0, write_strobe};
        end
    end

    // The write data sits in both halves and the bit mask picks one.
    assign sram_write_data = {port_data, port_data};

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_mask
            assign sram_bit_mask[8*i+7:8*i] = {8{port_byte_mask[i]}};
        end
    endgenerate

    // AXI read return, two edges after the port registers
    always @(posedge clk) begin
        if (reset) begin
            read_sent     <= 1'b0;
            read_returned <= 1'b0;
            read_done     <= 1'b0;
            write_done    <= 1'b0;
            read_data     <= 32'd0;
        end else begin
            read_sent     <= grant_read;
            read_returned <= read_sent;
            read_done     <= read_returned;
            write_done    <= grant_write;
            if (read_returned)
                read_data <= read_half ? sram_read_data[63:32] : sram_read_data[31:0];
        end
    end

    // loader read register
    always @(posedge clk) begin
        load_data <= sram_read_data;
    end

endmodule

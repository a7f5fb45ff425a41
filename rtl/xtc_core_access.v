// ============================================================================
// xtc_core_access.v : core side dispatch of AXI accesses
// ============================================================================

module xtc_core_access (
    input  wire         clk,
    input  wire         reset,
    input  wire         fabric_in_reset,

    // write crossing: {gain, address[13:2], data, strobe}
    input  wire         write_request,
    input  wire [48:0]  write_payload,
    output wire         write_complete,
    output wire         write_error,

    // read crossing: {gain, address[13:2]}
    input  wire         read_request,
    input  wire [12:0]  read_payload,
    output wire         read_complete,
    output wire [32:0]  read_response,

    // gain ports
    output reg  [5:0]   gain_write_start,
    output wire [7:0]   write_word,
    output wire         write_half,
    output reg  [31:0]  write_data,
    output reg  [3:0]   write_strobe,
    input  wire [5:0]   gain_write_done,
    output reg  [5:0]   gain_read_start,
    output wire [7:0]   read_word,
    output wire         read_half,
    input  wire [5:0]   gain_read_done,
    input  wire [191:0] gain_read_data,

    // capture
    output reg          control_write_start,
    input  wire         control_write_done,
    input  wire         control_write_error,
    output reg          capture_read_start,
    output wire         capture_store,
    output wire [7:0]   capture_word,
    input  wire         capture_read_done,
    input  wire         capture_read_error,
    input  wire [31:0]  capture_read_data
);

    reg         write_busy;
    reg  [10:2] write_address;
    reg         read_busy;
    reg         read_gain;
    reg  [13:2] read_address;
    reg  [31:0] gain_word;

    wire        write_accept;
    wire        read_accept;
    wire [5:0]  write_line_select;
    wire [5:0]  read_line_select;
    wire [31:0] capture_word_data;

    // ------------------------------------------------------------------------
    // Writes
    // ------------------------------------------------------------------------

    // No request starts while the fabric side is in reset.
    assign write_accept      = write_request & ~write_busy & ~fabric_in_reset;
    assign write_line_select = 6'd1 << write_payload[47:45];

    always @(posedge clk) begin
        if (reset) begin
            write_busy          <= 1'b0;
            write_address       <= 9'd0;
            write_data          <= 32'd0;
            write_strobe        <= 4'd0;
            gain_write_start    <= 6'd0;
            control_write_start <= 1'b0;
        end else begin
            if (write_accept) begin
                write_busy    <= 1'b1;
                write_address <= write_payload[44:36];
                write_data    <= write_payload[35:4];
                write_strobe  <= write_payload[3:0];
            end else if (write_complete) begin
                write_busy <= 1'b0;
            end
            gain_write_start    <= write_line_select & {6{write_accept & write_payload[48]}};
            control_write_start <= write_accept & ~write_payload[48];
        end
    end

    assign write_word     = write_address[10:3];
    assign write_half     = write_address[2];
    assign write_complete = (|gain_write_done) | control_write_done;
    assign write_error    = control_write_done & control_write_error;

    // ------------------------------------------------------------------------
    // Reads
    // ------------------------------------------------------------------------

    assign read_accept      = read_request & ~read_busy & ~fabric_in_reset;
    assign read_line_select = 6'd1 << read_payload[11:9];

    always @(posedge clk) begin
        if (reset) begin
            read_busy          <= 1'b0;
            read_gain          <= 1'b0;
            read_address       <= 12'd0;
            gain_read_start    <= 6'd0;
            capture_read_start <= 1'b0;
        end else begin
            if (read_accept) begin
                read_busy    <= 1'b1;
                read_gain    <= read_payload[12];
                read_address <= read_payload[11:0];
            end else if (read_complete) begin
                read_busy <= 1'b0;
            end
            gain_read_start    <= read_line_select & {6{read_accept & read_payload[12]}};
            capture_read_start <= read_accept & ~read_payload[12];
        end
    end

    assign read_word     = read_address[10:3];
    assign read_half     = read_address[2];
    assign capture_store = read_address[10];
    assign capture_word  = read_address[9:2];
    assign read_complete = (|gain_read_done) | capture_read_done;

    // read data select
    always @(*) begin
        case (read_address[13:11])
            3'd0:    gain_word = gain_read_data[31:0];
            3'd1:    gain_word = gain_read_data[63:32];
            3'd2:    gain_word = gain_read_data[95:64];
            3'd3:    gain_word = gain_read_data[127:96];
            3'd4:    gain_word = gain_read_data[159:128];
            default: gain_word = gain_read_data[191:160];
        endcase
    end

    assign capture_word_data = capture_read_error ? 32'd0 : capture_read_data;
    assign read_response     = read_gain ? {1'b0, gain_word} : {capture_read_error, capture_word_data};

endmodule

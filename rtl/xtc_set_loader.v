// ============================================================================
// xtc_set_loader.v : gain set load schedule and tile transfer
// ============================================================================

module xtc_set_loader (
    input  wire         clk,
    input  wire         reset,

    // set select from the input registers
    input  wire         strobe,
    input  wire [6:0]   index,

    // gain SRAM reads
    output wire         load_request,
    output wire [7:0]   load_address,
    input  wire [383:0] load_data,

    // tile set interface
    output reg  [383:0] set_data,
    output wire [11:0]  set_write,
    output wire [5:0]   set_swap,

    // status
    output reg  [15:0]  strobe_overrun,
    output reg  [6:0]   active_index,
    output reg          active_valid
);

    localparam [2:0] SPACING = 3'd7;

    reg [2:0] holdoff;
    reg [8:1] step;
    reg [6:0] load_index;
    reg [6:0] swap_index;

    wire accept;

    genvar line;

    // strobe spacing
    assign accept = strobe & (holdoff == 3'd0);

    always @(posedge clk) begin
        if (reset)
            holdoff <= 3'd0;
        else if (accept)
            holdoff <= SPACING - 3'd1;
        else if (holdoff != 3'd0)
            holdoff <= holdoff - 3'd1;
    end

    always @(posedge clk) begin
        if (reset)
            strobe_overrun <= 16'd0;
        else if (strobe & ~accept & (strobe_overrun != 16'hFFFF))
            strobe_overrun <= strobe_overrun + 16'd1;
    end

    // Step n is high in the cycle after edge n of the load.
    always @(posedge clk) begin
        if (reset)
            step <= 8'd0;
        else
            step <= {step[7:1], accept};
    end

    // set indices
    always @(posedge clk) begin
        if (reset) begin
            load_index <= 7'd0;
            swap_index <= 7'd0;
        end else begin
            if (accept)
                load_index <= index;
            if (step[4])
                swap_index <= load_index;
        end
    end

    // SRAM reads at edges 1 and 2
    assign load_request = accept | step[1];
    assign load_address = accept ? {index, 1'b0} : {load_index, 1'b1};

    // transfer registers
    always @(posedge clk) begin
        set_data <= load_data;
    end

    // tile controls, one copy next to each tile
    generate
        for (line = 0; line < 6; line = line + 1) begin : g_tile
            reg write_low;
            reg write_high;
            reg swap;

            (* keep *)
            always @(posedge clk) begin
                if (reset) begin
                    write_low  <= 1'b0;
                    write_high <= 1'b0;
                    swap       <= 1'b0;
                end else begin
                    write_low  <= step[3];
                    write_high <= step[4];
                    swap       <= step[7];
                end
            end

            assign set_write[2*line]   = write_low;
            assign set_write[2*line+1] = write_high;
            assign set_swap[line]      = swap;
        end
    endgenerate

    // active set, updated with the swap at edge 9
    always @(posedge clk) begin
        if (reset) begin
            active_index <= 7'd0;
            active_valid <= 1'b0;
        end else if (step[8]) begin
            active_index <= swap_index;
            active_valid <= 1'b1;
        end
    end

endmodule

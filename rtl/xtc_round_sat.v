// ============================================================================
// xtc_round_sat.v : final add, round half to even, saturate
// ============================================================================

module xtc_round_sat (
    input  wire        core_clk,
    input  wire        scan_en,
    input  wire        cap_enable,
    input  wire [55:0] sum_rows_i,
    input  wire [55:0] sum_rows_q,
    output wire [27:0] dac_data,
    output wire [27:0] cap_data
);

    // ------------------------------------------------------------------------
    // Add and round per component
    // ------------------------------------------------------------------------

    // The rows already hold 2^9, so the sum over 2^10 truncated is the value
    // rounded half up. A tie shows as ten zero bits below the cut, and then
    // clearing bit 0 gives the even neighbour.
    wire [27:0] rounded;
    wire [1:0]  overflow;
    wire [1:0]  sign;

    genvar part;
    generate
        for (part = 0; part < 2; part = part + 1) begin : component
            wire [55:0] rows = (part == 0) ? sum_rows_q : sum_rows_i;
            wire [27:0] total;

            xtc_prefix_add #(
                .WIDTH (28)
            ) u_add (
                .a   (rows[27:0]),
                .b   (rows[55:28]),
                .sum (total)
            );

            wire        tie         = (total[9:0] == 10'd0);
            wire [17:0] rounded_sum = {total[27:11], total[10] & ~tie};

            assign rounded[14*part +: 14] = rounded_sum[13:0];
            assign overflow[part]         = (rounded_sum[17:13] != 5'b00000) & (rounded_sum[17:13] != 5'b11111);
            assign sign[part]             = rounded_sum[17];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Saturation select, one copy per register bank
    // ------------------------------------------------------------------------

    // The OUT registers sit at the south edge and the capture registers at
    // the north edge, so each bank has its own last mux level next to it.
    wire [27:0] out_next;
    wire [27:0] cap_next;

    xtc_saturate u_saturate_out (
        .rounded  (rounded),
        .overflow (overflow),
        .sign     (sign),
        .sample   (out_next)
    );

    xtc_saturate u_saturate_cap (
        .rounded  (rounded),
        .overflow (overflow),
        .sign     (sign),
        .sample   (cap_next)
    );

    // ------------------------------------------------------------------------
    // Output and capture registers
    // ------------------------------------------------------------------------

    reg [27:0] OUT_sample;
    reg [27:0] cap_sample;
    wire       cap_clk;

    always @(posedge core_clk)
        OUT_sample <= out_next;

    xtc_clock_gate u_gate_cap (
        .clk         (core_clk),
        .enable      (cap_enable),
        .test_enable (scan_en),
        .gated_clk   (cap_clk)
    );

    always @(posedge cap_clk)
        cap_sample <= cap_next;

    assign dac_data = OUT_sample;
    assign cap_data = cap_sample;

endmodule

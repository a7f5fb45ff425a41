// ============================================================================
// xtc_booth_pp.v : radix-4 Booth partial products of one multiplication
// ============================================================================

module xtc_booth_pp (
    input  wire [11:0]  multiplicand,
    input  wire [17:0]  code,
    output wire [167:0] rows,
    output wire         negate_last
);

    // Each digit of code is {negate, two, one}. A row holds its product with
    // the sign bit inverted; the constant row of the sum carries -2^(12+2j)
    // for row j, which completes the sign extension. The +1 of a negated row
    // sits in the free bits of the next row.
    genvar digit;
    generate
        for (digit = 0; digit < 6; digit = digit + 1) begin : row
            wire        one       = code[3*digit];
            wire        two       = code[3*digit + 1];
            wire        negate    = code[3*digit + 2];
            wire [12:0] magnitude = ({13{one}} & {multiplicand[11], multiplicand}) |
                                    ({13{two}} & {multiplicand, 1'b0});
            wire [12:0] product   = magnitude ^ {13{negate}};
            wire [27:0] placed    = {15'd0, ~product[12], product[11:0]} << (2*digit);

            if (digit == 0) begin : first
                assign rows[27:0] = placed;
            end else begin : next
                assign rows[28*digit +: 28] = placed | ({27'd0, code[3*digit - 1]} << (2*digit - 2));
            end
        end
    endgenerate

    assign negate_last = code[17];

endmodule

// ============================================================================
// xtc_csa.v : carry-save adder of three rows
// ============================================================================

module xtc_csa #(
    parameter WIDTH = 28
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire [WIDTH-1:0] c,
    output wire [WIDTH-1:0] sum,
    output wire [WIDTH-1:0] carry
);

    // Rows are modulo 2^WIDTH, so the top carry is dropped.
    wire [WIDTH-2:0] majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) |
                                (a[WIDTH-2:0] & c[WIDTH-2:0]) |
                                (b[WIDTH-2:0] & c[WIDTH-2:0]);

    assign sum   = a ^ b ^ c;
    assign carry = {majority, 1'b0};

endmodule

// ============================================================================
// xtc_prefix_add.v : parallel-prefix adder, Kogge-Stone
// ============================================================================

module xtc_prefix_add #(
    parameter WIDTH = 28
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    output wire [WIDTH-1:0] sum
);

    // Group generate and propagate over spans that double at every level
    integer          span;
    integer          bit_index;
    reg [WIDTH-1:0]  group_generate;
    reg [WIDTH-1:0]  group_propagate;
    reg [WIDTH-1:0]  next_generate;
    reg [WIDTH-1:0]  next_propagate;

    always @* begin
        group_generate  = a & b;
        group_propagate = a ^ b;
        next_generate   = group_generate;
        next_propagate  = group_propagate;

        for (span = 1; span < WIDTH; span = 2*span) begin
            next_generate  = group_generate;
            next_propagate = group_propagate;

            for (bit_index = span; bit_index < WIDTH; bit_index = bit_index + 1) begin
                next_generate[bit_index]  = group_generate[bit_index] |
                                            (group_propagate[bit_index] & group_generate[bit_index - span]);
                next_propagate[bit_index] = group_propagate[bit_index] & group_propagate[bit_index - span];
            end

            group_generate  = next_generate;
            group_propagate = next_propagate;
        end
    end

    assign sum = a ^ b ^ {group_generate[WIDTH-2:0], 1'b0};

endmodule

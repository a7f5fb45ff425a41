// ============================================================================
// xtc_csa_tree.v : carry-save reduction of rows by levels
// ============================================================================

module xtc_csa_tree #(
    parameter WIDTH    = 28,
    parameter ROWS_IN  = 9,
    parameter ROWS_OUT = 2
) (
    input  wire [WIDTH*ROWS_IN-1:0]  rows_in,
    output wire [WIDTH*ROWS_OUT-1:0] rows_out
);

    // ------------------------------------------------------------------------
    // Level shapes
    // ------------------------------------------------------------------------

    // Every level groups three rows into two. The last level takes only as
    // many groups as are needed to land on ROWS_OUT.
    function integer groups_of;
        input integer rows;
        begin
            groups_of = rows / 3;
            if (groups_of > rows - ROWS_OUT)
                groups_of = rows - ROWS_OUT;
        end
    endfunction

    function integer rows_at;
        input integer level;
        integer rows;
        integer step;
        begin
            rows = ROWS_IN;
            for (step = 0; step < level; step = step + 1)
                rows = rows - groups_of(rows);
            rows_at = rows;
        end
    endfunction

    function integer level_count;
        input integer rows_first;
        integer rows;
        begin
            level_count = 0;
            rows        = rows_first;
            while (rows > ROWS_OUT) begin
                rows        = rows - groups_of(rows);
                level_count = level_count + 1;
            end
        end
    endfunction

    localparam LEVELS = level_count(ROWS_IN);

    // ------------------------------------------------------------------------
    // Reduction
    // ------------------------------------------------------------------------

    genvar level;
    genvar group;
    genvar row;
    generate
        for (level = 0; level <= LEVELS; level = level + 1) begin : stage
            localparam ROWS = rows_at(level);

            wire [WIDTH*ROWS-1:0] rows;

            if (level == 0) begin : first
                assign rows = rows_in;
            end else begin : next
                localparam ROWS_BEFORE = rows_at(level - 1);
                localparam GROUPS      = groups_of(ROWS_BEFORE);

                for (group = 0; group < GROUPS; group = group + 1) begin : compress
                    xtc_csa #(
                        .WIDTH (WIDTH)
                    ) u_csa (
                        .a     (stage[level - 1].rows[WIDTH*(3*group)     +: WIDTH]),
                        .b     (stage[level - 1].rows[WIDTH*(3*group + 1) +: WIDTH]),
                        .c     (stage[level - 1].rows[WIDTH*(3*group + 2) +: WIDTH]),
                        .sum   (rows[WIDTH*(2*group)     +: WIDTH]),
                        .carry (rows[WIDTH*(2*group + 1) +: WIDTH])
                    );
                end

                for (row = 3*GROUPS; row < ROWS_BEFORE; row = row + 1) begin : pass
                    assign rows[WIDTH*(row - GROUPS) +: WIDTH] = stage[level - 1].rows[WIDTH*row +: WIDTH];
                end
            end
        end
    endgenerate

    assign rows_out = stage[LEVELS].rows;

endmodule

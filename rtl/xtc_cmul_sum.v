// ============================================================================
// xtc_cmul_sum.v : complex products and own tones in carry-save form
// ============================================================================

module xtc_cmul_sum #(
    parameter SLOTS     = 3,
    parameter SA_LEVELS = 1
) (
    input  wire                core_clk,
    input  wire [12*SLOTS-1:0] slot_tone_i,
    input  wire [12*SLOTS-1:0] slot_tone_q,
    input  wire [18*SLOTS-1:0] gain_i_code,
    input  wire [18*SLOTS-1:0] gain_q_code,
    input  wire [18*SLOTS-1:0] gain_q_negated_code,
    input  wire [23:0]         own_i,
    input  wire [23:0]         own_q,
    output wire [55:0]         sum_rows_i,
    output wire [55:0]         sum_rows_q
);

    // ------------------------------------------------------------------------
    // Row counts
    // ------------------------------------------------------------------------

    // Twelve partial product rows per slot, two own tone rows, the constant
    // row, and one row for each negate bit of a last digit that finds no
    // free place in an own tone or the constant row.
    localparam ROWS     = 14*SLOTS;
    localparam EXTRA    = 2*SLOTS - 3;
    localparam OWN_ROW  = 12*SLOTS;

    function integer rows_after;
        input integer rows_first;
        input integer levels;
        integer       rows;
        integer       step;
        begin
            rows = rows_first;
            for (step = 0; step < levels; step = step + 1)
                rows = rows - rows/3;
            rows_after = rows;
        end
    endfunction

    localparam SA_ROWS = rows_after(ROWS, SA_LEVELS);

    // Sign extension of every Booth row (-2^(12+2j)) and of both own tone
    // rows (-2^22), plus 2^9 so that the final rounding is a truncation
    // with a fix for exact ties.
    function [27:0] constant_row;
        input integer slots;
        integer       product;
        integer       digit;
        begin
            constant_row = 28'd512 - 28'd8388608;
            for (product = 0; product < 2*slots; product = product + 1)
                for (digit = 0; digit < 6; digit = digit + 1)
                    constant_row = constant_row - (28'd4096 << (2*digit));
        end
    endfunction

    localparam [27:0] CONSTANT = constant_row(SLOTS);

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    wire [28*ROWS-1:0] rows_i;
    wire [28*ROWS-1:0] rows_q;
    wire [2*SLOTS-1:0] negate_last_i;
    wire [2*SLOTS-1:0] negate_last_q;

    // I: gain_i * tone_i - gain_q * tone_q
    // Q: gain_i * tone_q + gain_q * tone_i
    genvar slot;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : product
            xtc_booth_pp u_pp_ii (
                .multiplicand (slot_tone_i[12*slot +: 12]),
                .code         (gain_i_code[18*slot +: 18]),
                .rows         (rows_i[28*(12*slot) +: 168]),
                .negate_last  (negate_last_i[2*slot])
            );

            xtc_booth_pp u_pp_qq (
                .multiplicand (slot_tone_q[12*slot +: 12]),
                .code         (gain_q_negated_code[18*slot +: 18]),
                .rows         (rows_i[28*(12*slot + 6) +: 168]),
                .negate_last  (negate_last_i[2*slot + 1])
            );

            xtc_booth_pp u_pp_iq (
                .multiplicand (slot_tone_q[12*slot +: 12]),
                .code         (gain_i_code[18*slot +: 18]),
                .rows         (rows_q[28*(12*slot) +: 168]),
                .negate_last  (negate_last_q[2*slot])
            );

            xtc_booth_pp u_pp_qi (
                .multiplicand (slot_tone_i[12*slot +: 12]),
                .code         (gain_q_code[18*slot +: 18]),
                .rows         (rows_q[28*(12*slot + 6) +: 168]),
                .negate_last  (negate_last_q[2*slot + 1])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Own tones, constant and negate rows
    // ------------------------------------------------------------------------

    // Own tones enter at 2^11 with the sign bit inverted. Every negate bit
    // of a last digit has weight 2^10, where these rows are free.
    assign rows_i[28*OWN_ROW       +: 28] = {5'd0, ~own_i[11], own_i[10:0], negate_last_i[0], 10'd0};
    assign rows_i[28*(OWN_ROW + 1) +: 28] = {5'd0, ~own_i[23], own_i[22:12], negate_last_i[1], 10'd0};
    assign rows_i[28*(OWN_ROW + 2) +: 28] = CONSTANT | {17'd0, negate_last_i[2], 10'd0};
    assign rows_q[28*OWN_ROW       +: 28] = {5'd0, ~own_q[11], own_q[10:0], negate_last_q[0], 10'd0};
    assign rows_q[28*(OWN_ROW + 1) +: 28] = {5'd0, ~own_q[23], own_q[22:12], negate_last_q[1], 10'd0};
    assign rows_q[28*(OWN_ROW + 2) +: 28] = CONSTANT | {17'd0, negate_last_q[2], 10'd0};

    genvar extra;
    generate
        for (extra = 0; extra < EXTRA; extra = extra + 1) begin : negate_row
            assign rows_i[28*(OWN_ROW + 3 + extra) +: 28] = {17'd0, negate_last_i[3 + extra], 10'd0};
            assign rows_q[28*(OWN_ROW + 3 + extra) +: 28] = {17'd0, negate_last_q[3 + extra], 10'd0};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stage 4: first compressor level
    // ------------------------------------------------------------------------

    wire [28*SA_ROWS-1:0] level_a_i;
    wire [28*SA_ROWS-1:0] level_a_q;

    xtc_csa_tree #(
        .WIDTH    (28),
        .ROWS_IN  (ROWS),
        .ROWS_OUT (SA_ROWS)
    ) u_tree_a_i (
        .rows_in  (rows_i),
        .rows_out (level_a_i)
    );

    xtc_csa_tree #(
        .WIDTH    (28),
        .ROWS_IN  (ROWS),
        .ROWS_OUT (SA_ROWS)
    ) u_tree_a_q (
        .rows_in  (rows_q),
        .rows_out (level_a_q)
    );

    reg [28*SA_ROWS-1:0] SA_rows_i;
    reg [28*SA_ROWS-1:0] SA_rows_q;

    always @(posedge core_clk) begin
        SA_rows_i <= level_a_i;
        SA_rows_q <= level_a_q;
    end

    // ------------------------------------------------------------------------
    // Stage 5: remaining levels down to two rows
    // ------------------------------------------------------------------------

    wire [55:0] level_b_i;
    wire [55:0] level_b_q;

    xtc_csa_tree #(
        .WIDTH    (28),
        .ROWS_IN  (SA_ROWS),
        .ROWS_OUT (2)
    ) u_tree_b_i (
        .rows_in  (SA_rows_i),
        .rows_out (level_b_i)
    );

    xtc_csa_tree #(
        .WIDTH    (28),
        .ROWS_IN  (SA_ROWS),
        .ROWS_OUT (2)
    ) u_tree_b_q (
        .rows_in  (SA_rows_q),
        .rows_out (level_b_q)
    );

    reg [55:0] SB_rows_i;
    reg [55:0] SB_rows_q;

    always @(posedge core_clk) begin
        SB_rows_i <= level_b_i;
        SB_rows_q <= level_b_q;
    end

    assign sum_rows_i = SB_rows_i;
    assign sum_rows_q = SB_rows_q;

endmodule

// ============================================================================
// xtc_set_regs.v : pending and active gain sets with Booth recoding
// ============================================================================

module xtc_set_regs #(
    parameter SLOTS = 3
) (
    input  wire                core_clk,
    input  wire                rst_tree_n,
    input  wire                scan_en,
    input  wire [63:0]         set_data,
    input  wire [1:0]          set_write,
    input  wire                set_swap,
    output wire [48*SLOTS-1:0] tap_select,
    output wire [18*SLOTS-1:0] gain_i_code,
    output wire [18*SLOTS-1:0] gain_q_code,
    output wire [18*SLOTS-1:0] gain_q_negated_code,
    output reg  [35:0]         tap_enable
);

    // Slot field: source[29:26], delay[25:24], gain I[23:12], gain Q[11:0]
    localparam [29:0] SLOT_OFF = {4'hf, 26'd0};

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    wire [1:0] pending_clk;
    wire       active_clk;

    xtc_clock_gate u_gate_pending_word0 (
        .clk         (core_clk),
        .enable      (set_write[0]),
        .test_enable (scan_en),
        .gated_clk   (pending_clk[0])
    );

    xtc_clock_gate u_gate_pending_word1 (
        .clk         (core_clk),
        .enable      (set_write[1]),
        .test_enable (scan_en),
        .gated_clk   (pending_clk[1])
    );

    xtc_clock_gate u_gate_active (
        .clk         (core_clk),
        .enable      (set_swap),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
    );

    // ------------------------------------------------------------------------
    // Booth recoding
    // ------------------------------------------------------------------------

    // Digit j of a code is {negate, two, one} from gain bits 2j+1, 2j, 2j-1.
    function [17:0] booth_code;
        input [11:0] gain;
        reg   [12:0] extended;
        reg          high;
        reg          middle;
        reg          low;
        integer      digit;
        begin
            extended = {gain, 1'b0};
            for (digit = 0; digit < 6; digit = digit + 1) begin
                low    = extended[2*digit];
                middle = extended[2*digit + 1];
                high   = extended[2*digit + 2];

                booth_code[3*digit]     = middle ^ low;
                booth_code[3*digit + 1] = (high & ~middle & ~low) | (~high & middle & low);
                booth_code[3*digit + 2] = high & ~(middle & low);
            end
        end
    endfunction

    // Negate bits of the code of -gain, which shares one and two.
    function [5:0] negated_digits;
        input [17:0] code;
        integer      digit;
        begin
            for (digit = 0; digit < 6; digit = digit + 1)
                negated_digits[digit] = (code[3*digit] | code[3*digit + 1]) & ~code[3*digit + 2];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Pending and active slots
    // ------------------------------------------------------------------------

    wire [30*SLOTS-1:0] pending_fields;

    // Slot s comes from word s/2 of the set, half s%2. A pending slot is
    // stored XOR SLOT_OFF, so that a cleared register reads as a slot that
    // is off. The active slot keeps its source and delay as a one-hot select
    // of tap d of tone k (bit 4*k + d), all zero for a slot that is off. One
    // flip-flop per select keeps the fanout of each to the 24 bits of its tap.
    // The gains are recoded from the pending set, so stage 4 starts from
    // Booth digits held in the active registers. An off slot selects no
    // tone, and the rows of a zero multiplicand add exactly zero whatever the
    // digits (negated rows included), so its digits need no gating.
    genvar slot;
    genvar digit;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : field
            reg  [29:0] pending_stored;
            reg  [47:0] active_select;
            reg  [17:0] active_gain_i_code;
            reg  [17:0] active_gain_q_code;
            reg  [5:0]  active_gain_q_negate;
            wire [29:0] pending_slot   = pending_stored ^ SLOT_OFF;
            wire [47:0] select_decoded = 48'd1 << {pending_slot[29:26], pending_slot[25:24]};
            wire [17:0] pending_i_code = booth_code(pending_slot[23:12]);
            wire [17:0] pending_q_code = booth_code(pending_slot[11:0]);

            always @(posedge pending_clk[slot/2] or negedge rst_tree_n) begin
                if (!rst_tree_n)
                    pending_stored <= 30'd0;
                else
                    pending_stored <= set_data[32*(slot%2) +: 30] ^ SLOT_OFF;
            end

            always @(posedge active_clk or negedge rst_tree_n) begin
                if (!rst_tree_n) begin
                    active_select        <= 48'd0;
                    active_gain_i_code   <= 18'd0;
                    active_gain_q_code   <= 18'd0;
                    active_gain_q_negate <= 6'd0;
                end else begin
                    active_select        <= select_decoded;
                    active_gain_i_code   <= pending_i_code;
                    active_gain_q_code   <= pending_q_code;
                    active_gain_q_negate <= negated_digits(pending_q_code);
                end
            end

            assign pending_fields[30*slot +: 30] = pending_slot;
            assign tap_select[48*slot +: 48]     = active_select;
            assign gain_i_code[18*slot +: 18]    = active_gain_i_code;
            assign gain_q_code[18*slot +: 18]    = active_gain_q_code;

            for (digit = 0; digit < 6; digit = digit + 1) begin : negated
                assign gain_q_negated_code[18*slot + 3*digit +: 2] = active_gain_q_code[3*digit +: 2];
                assign gain_q_negated_code[18*slot + 3*digit + 2]  = active_gain_q_negate[digit];
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Tap enables
    // ------------------------------------------------------------------------

    // Tap d of tone k runs while a slot of either set takes tone k at a
    // delay of d or more, because tap d is loaded from tap d-1.
    integer   slot_index;
    integer   tone;
    reg [3:0] pending_source;
    reg [1:0] pending_delay;
    reg [2:0] pending_reach;
    reg [2:0] active_reach;

    always @* begin
        tap_enable     = 36'd0;
        pending_source = 4'd0;
        pending_delay  = 2'd0;
        pending_reach  = 3'd0;
        active_reach   = 3'd0;

        for (slot_index = 0; slot_index < SLOTS; slot_index = slot_index + 1) begin
            pending_source = pending_fields[30*slot_index + 26 +: 4];
            pending_delay  = pending_fields[30*slot_index + 24 +: 2];
            pending_reach  = {pending_delay == 2'd3, pending_delay[1], pending_delay != 2'd0};

            for (tone = 0; tone < 12; tone = tone + 1) begin
                active_reach = {tap_select[48*slot_index + 4*tone + 3],
                                |tap_select[48*slot_index + 4*tone + 2 +: 2],
                                |tap_select[48*slot_index + 4*tone + 1 +: 3]};

                if (pending_source == tone[3:0])
                    tap_enable[3*tone +: 3] = tap_enable[3*tone +: 3] | pending_reach;

                tap_enable[3*tone +: 3] = tap_enable[3*tone +: 3] | active_reach;
            end
        end
    end

endmodule

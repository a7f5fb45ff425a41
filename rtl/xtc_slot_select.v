// ============================================================================
// xtc_slot_select.v : tone and tap select per slot, own tones
// ============================================================================

module xtc_slot_select #(
    parameter SLOTS = 3
) (
    input  wire                core_clk,
    input  wire [143:0]        T0_tone_i,
    input  wire [143:0]        T0_tone_q,
    input  wire [143:0]        T1_tone_i,
    input  wire [143:0]        T1_tone_q,
    input  wire [143:0]        T2_tone_i,
    input  wire [143:0]        T2_tone_q,
    input  wire [143:0]        T3_tone_i,
    input  wire [143:0]        T3_tone_q,
    input  wire [48*SLOTS-1:0] tap_select,
    input  wire [2:0]          line_id,
    output wire [12*SLOTS-1:0] slot_tone_i,
    output wire [12*SLOTS-1:0] slot_tone_q,
    output wire [23:0]         own_i,
    output wire [23:0]         own_q
);

    // ------------------------------------------------------------------------
    // Slot select
    // ------------------------------------------------------------------------

    // The select of a slot is one-hot over tap d of tone k (bit 4*k + d),
    // or all zero for a slot that is off.
    integer slot;
    integer tone;
    reg [12*SLOTS-1:0] selected_i;
    reg [12*SLOTS-1:0] selected_q;

    always @* begin
        selected_i = {12*SLOTS{1'b0}};
        selected_q = {12*SLOTS{1'b0}};

        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            for (tone = 0; tone < 12; tone = tone + 1) begin
                selected_i[12*slot +: 12] = selected_i[12*slot +: 12] |
                                            ({12{tap_select[48*slot + 4*tone]}}     & T0_tone_i[12*tone +: 12]) |
                                            ({12{tap_select[48*slot + 4*tone + 1]}} & T1_tone_i[12*tone +: 12]) |
                                            ({12{tap_select[48*slot + 4*tone + 2]}} & T2_tone_i[12*tone +: 12]) |
                                            ({12{tap_select[48*slot + 4*tone + 3]}} & T3_tone_i[12*tone +: 12]);
                selected_q[12*slot +: 12] = selected_q[12*slot +: 12] |
                                            ({12{tap_select[48*slot + 4*tone]}}     & T0_tone_q[12*tone +: 12]) |
                                            ({12{tap_select[48*slot + 4*tone + 1]}} & T1_tone_q[12*tone +: 12]) |
                                            ({12{tap_select[48*slot + 4*tone + 2]}} & T2_tone_q[12*tone +: 12]) |
                                            ({12{tap_select[48*slot + 4*tone + 3]}} & T3_tone_q[12*tone +: 12]);
            end
        end
    end

    assign slot_tone_i = selected_i;
    assign slot_tone_q = selected_q;

    // ------------------------------------------------------------------------
    // Own tones
    // ------------------------------------------------------------------------

    // line_id is re-timed as a one-hot select, so stage 4 starts from a
    // register. The register has no reset, because line_id is a strap that
    // is stable long before reset ends, and a reset value would drop the own
    // tones from the first sample after release. Lines 6 and 7 select none.
    wire [5:0] line_decoded = 6'd1 << line_id;
    reg  [5:0] T0_own_select;

    always @(posedge core_clk)
        T0_own_select <= line_decoded;

    // Tap 0 of tones 2L and 2L+1
    integer    line;
    reg [23:0] own_tones_i;
    reg [23:0] own_tones_q;

    always @* begin
        own_tones_i = 24'd0;
        own_tones_q = 24'd0;

        for (line = 0; line < 6; line = line + 1) begin
            own_tones_i = own_tones_i | ({24{T0_own_select[line]}} & T0_tone_i[24*line +: 24]);
            own_tones_q = own_tones_q | ({24{T0_own_select[line]}} & T0_tone_q[24*line +: 24]);
        end
    end

    assign own_i = own_tones_i;
    assign own_q = own_tones_q;

endmodule

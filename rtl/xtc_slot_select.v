// ============================================================================
// xtc_slot_select.v : tone and tap select per slot, own tones
// ============================================================================

module xtc_slot_select #(
    parameter SLOTS = 3
) (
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

    // Tap 0 of tones 2L and 2L+1; line_id 6 and 7 give zero.
    wire [191:0] own_table_i = {48'd0, T0_tone_i};
    wire [191:0] own_table_q = {48'd0, T0_tone_q};

    assign own_i = own_table_i[24*line_id +: 24];
    assign own_q = own_table_q[24*line_id +: 24];

endmodule

// ============================================================================
// xtc_tone_taps.v : tone tap registers with gated delay taps
// ============================================================================

module xtc_tone_taps (
    input  wire         core_clk,
    input  wire         scan_en,
    input  wire [143:0] tone_i,
    input  wire [143:0] tone_q,
    input  wire [35:0]  tap_enable,
    output reg  [143:0] T0_tone_i,
    output reg  [143:0] T0_tone_q,
    output wire [143:0] T1_tone_i,
    output wire [143:0] T1_tone_q,
    output wire [143:0] T2_tone_i,
    output wire [143:0] T2_tone_q,
    output wire [143:0] T3_tone_i,
    output wire [143:0] T3_tone_q
);

    // ------------------------------------------------------------------------
    // Tap 0, loaded every cycle
    // ------------------------------------------------------------------------

    always @(posedge core_clk) begin
        T0_tone_i <= tone_i;
        T0_tone_q <= tone_q;
    end

    // ------------------------------------------------------------------------
    // Taps 1 to 3, one clock gate per tone and tap
    // ------------------------------------------------------------------------

    // tap_enable[3*k + d - 1] enables tap d of tone k.
    genvar k;
    generate
        for (k = 0; k < 12; k = k + 1) begin : tone
            wire       T1_clk;
            wire       T2_clk;
            wire       T3_clk;
            reg [11:0] T1_i;
            reg [11:0] T1_q;
            reg [11:0] T2_i;
            reg [11:0] T2_q;
            reg [11:0] T3_i;
            reg [11:0] T3_q;

            xtc_clock_gate u_gate_T1 (
                .clk         (core_clk),
                .enable      (tap_enable[3*k]),
                .test_enable (scan_en),
                .gated_clk   (T1_clk)
            );

            xtc_clock_gate u_gate_T2 (
                .clk         (core_clk),
                .enable      (tap_enable[3*k + 1]),
                .test_enable (scan_en),
                .gated_clk   (T2_clk)
            );

            xtc_clock_gate u_gate_T3 (
                .clk         (core_clk),
                .enable      (tap_enable[3*k + 2]),
                .test_enable (scan_en),
                .gated_clk   (T3_clk)
            );

            always @(posedge T1_clk) begin
                T1_i <= T0_tone_i[12*k +: 12];
                T1_q <= T0_tone_q[12*k +: 12];
            end

            always @(posedge T2_clk) begin
                T2_i <= T1_i;
                T2_q <= T1_q;
            end

            always @(posedge T3_clk) begin
                T3_i <= T2_i;
                T3_q <= T2_q;
            end

            assign T1_tone_i[12*k +: 12] = T1_i;
            assign T1_tone_q[12*k +: 12] = T1_q;
            assign T2_tone_i[12*k +: 12] = T2_i;
            assign T2_tone_q[12*k +: 12] = T2_q;
            assign T3_tone_i[12*k +: 12] = T3_i;
            assign T3_tone_q[12*k +: 12] = T3_q;
        end
    endgenerate

endmodule

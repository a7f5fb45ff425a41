// ============================================================================
// xtc_tile.v : one line of the crosstalk cancellation network
// ============================================================================

module xtc_tile #(
    parameter SLOTS = 3
) (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire [2:0]   line_id,
    input  wire [143:0] tone_i,
    input  wire [143:0] tone_q,
    input  wire [63:0]  set_data,
    input  wire [1:0]   set_write,
    input  wire         set_swap,
    input  wire         cap_enable,
    output wire [27:0]  cap_data,
    output wire [27:0]  dac_data,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out
);

    // ------------------------------------------------------------------------
    // Reset and scan
    // ------------------------------------------------------------------------

    wire rst_tree_n;

    xtc_tile_reset u_reset (
        .core_clk   (core_clk),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .rst_tree_n (rst_tree_n)
    );

    // Chains are stitched after synthesis.
    assign scan_out = 4'd0;

    // ------------------------------------------------------------------------
    // Gain sets
    // ------------------------------------------------------------------------

    wire [48*SLOTS-1:0] active_select;
    wire [18*SLOTS-1:0] gain_i_code;
    wire [18*SLOTS-1:0] gain_q_code;
    wire [18*SLOTS-1:0] gain_q_negated_code;
    wire [35:0]         tap_enable;

    xtc_set_regs #(
        .SLOTS (SLOTS)
    ) u_sets (
        .core_clk            (core_clk),
        .rst_tree_n          (rst_tree_n),
        .scan_en             (scan_en),
        .set_data            (set_data),
        .set_write           (set_write),
        .set_swap            (set_swap),
        .tap_select          (active_select),
        .gain_i_code         (gain_i_code),
        .gain_q_code         (gain_q_code),
        .gain_q_negated_code (gain_q_negated_code),
        .tap_enable          (tap_enable)
    );

    // ------------------------------------------------------------------------
    // Tone taps
    // ------------------------------------------------------------------------

    wire [143:0] T0_tone_i;
    wire [143:0] T0_tone_q;
    wire [143:0] T1_tone_i;
    wire [143:0] T1_tone_q;
    wire [143:0] T2_tone_i;
    wire [143:0] T2_tone_q;
    wire [143:0] T3_tone_i;
    wire [143:0] T3_tone_q;

    xtc_tone_taps u_taps (
        .core_clk   (core_clk),
        .scan_en    (scan_en),
        .tone_i     (tone_i),
        .tone_q     (tone_q),
        .tap_enable (tap_enable),
        .T0_tone_i  (T0_tone_i),
        .T0_tone_q  (T0_tone_q),
        .T1_tone_i  (T1_tone_i),
        .T1_tone_q  (T1_tone_q),
        .T2_tone_i  (T2_tone_i),
        .T2_tone_q  (T2_tone_q),
        .T3_tone_i  (T3_tone_i),
        .T3_tone_q  (T3_tone_q)
    );

    // ------------------------------------------------------------------------
    // Stage 4: select
    // ------------------------------------------------------------------------

    wire [12*SLOTS-1:0] slot_tone_i;
    wire [12*SLOTS-1:0] slot_tone_q;
    wire [23:0]         own_i;
    wire [23:0]         own_q;

    xtc_slot_select #(
        .SLOTS (SLOTS)
    ) u_select (
        .core_clk    (core_clk),
        .T0_tone_i   (T0_tone_i),
        .T0_tone_q   (T0_tone_q),
        .T1_tone_i   (T1_tone_i),
        .T1_tone_q   (T1_tone_q),
        .T2_tone_i   (T2_tone_i),
        .T2_tone_q   (T2_tone_q),
        .T3_tone_i   (T3_tone_i),
        .T3_tone_q   (T3_tone_q),
        .tap_select  (active_select),
        .line_id     (line_id),
        .slot_tone_i (slot_tone_i),
        .slot_tone_q (slot_tone_q),
        .own_i       (own_i),
        .own_q       (own_q)
    );

    // ------------------------------------------------------------------------
    // Stages 4 and 5: products and carry-save sum
    // ------------------------------------------------------------------------

    wire [55:0] SB_rows_i;
    wire [55:0] SB_rows_q;

    xtc_cmul_sum #(
        .SLOTS (SLOTS)
    ) u_sum (
        .core_clk            (core_clk),
        .slot_tone_i         (slot_tone_i),
        .slot_tone_q         (slot_tone_q),
        .gain_i_code         (gain_i_code),
        .gain_q_code         (gain_q_code),
        .gain_q_negated_code (gain_q_negated_code),
        .own_i               (own_i),
        .own_q               (own_q),
        .sum_rows_i          (SB_rows_i),
        .sum_rows_q          (SB_rows_q)
    );

    // ------------------------------------------------------------------------
    // Stage 6: round, saturate, output
    // ------------------------------------------------------------------------

    xtc_round_sat u_round (
        .core_clk   (core_clk),
        .scan_en    (scan_en),
        .cap_enable (cap_enable),
        .sum_rows_i (SB_rows_i),
        .sum_rows_q (SB_rows_q),
        .dac_data   (dac_data),
        .cap_data   (cap_data)
    );

endmodule

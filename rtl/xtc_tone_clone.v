// ============================================================================
// xtc_tone_clone.v : tone bus clone register for two tiles
// ============================================================================

module xtc_tone_clone (
    input  wire         clk,
    input  wire [143:0] source_i,
    input  wire [143:0] source_q,
    output reg  [143:0] tone_i,
    output reg  [143:0] tone_q
);

    // The three clones share their inputs, so keep stops synthesis from
    // merging them into one register that would drive all six tiles.
    (* keep *)
    always @(posedge clk) begin
        tone_i <= source_i;
        tone_q <= source_q;
    end

endmodule

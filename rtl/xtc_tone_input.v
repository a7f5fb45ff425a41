// ============================================================================
// xtc_tone_input.v : tone bus and set select input registers
// ============================================================================

module xtc_tone_input (
    input  wire         clk,
    input  wire         reset,
    input  wire [143:0] seq_tone_i,
    input  wire [143:0] seq_tone_q,
    input  wire [11:0]  seq_frame,
    input  wire [6:0]   seq_set_index,
    input  wire         seq_set_strobe,
    output reg  [143:0] tone_i,
    output reg  [143:0] tone_q,
    output reg  [11:0]  frame,
    output reg  [6:0]   set_index,
    output reg          set_strobe
);

    // tone samples
    always @(posedge clk) begin
        tone_i <= seq_tone_i;
        tone_q <= seq_tone_q;
    end

    // frame markers and set select
    always @(posedge clk) begin
        if (reset) begin
            frame      <= 12'd0;
            set_index  <= 7'd0;
            set_strobe <= 1'b0;
        end else begin
            frame      <= seq_frame;
            set_index  <= seq_set_index;
            set_strobe <= seq_set_strobe;
        end
    end

endmodule

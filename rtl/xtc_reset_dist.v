// ============================================================================
// xtc_reset_dist.v : registered reset distribution with scan bypass
// ============================================================================

module xtc_reset_dist #(
    parameter STAGES = 3
) (
    input  wire              clk,
    input  wire              synced_n,
    input  wire              pin_n,
    input  wire              scan_mode,
    output wire [STAGES-1:0] stage_n,
    output wire [STAGES-1:0] reset_n
);

    reg  [STAGES-1:0] stage;
    wire [STAGES-1:0] stage_d;

    genvar i;

    // stage chain
    assign stage_d[0] = synced_n;

    generate
        for (i = 1; i < STAGES; i = i + 1) begin : g_chain
            assign stage_d[i] = stage[i-1];
        end
    endgenerate

    always @(posedge clk) begin
        stage <= stage_d;
    end

    // Shift takes the pin directly so that chain data never resets a chain.
    assign stage_n = stage;
    assign reset_n = scan_mode ? {STAGES{pin_n}} : stage;

endmodule

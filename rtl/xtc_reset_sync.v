// ============================================================================
// xtc_reset_sync.v : two-flop reset synchronizer
// ============================================================================

module xtc_reset_sync (
    input  wire clk,
    input  wire pin_n,
    output wire synced_n
);

    reg first_n;
    reg second_n;

    always @(posedge clk or negedge pin_n) begin
        if (!pin_n) begin
            first_n  <= 1'b0;
            second_n <= 1'b0;
        end else begin
            first_n  <= 1'b1;
            second_n <= first_n;
        end
    end

    assign synced_n = second_n;

endmodule

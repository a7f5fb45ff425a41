// ============================================================================
// xtc_tile_reset.v : tile reset re-timing with scan bypass
// ============================================================================

module xtc_tile_reset (
    input  wire core_clk,
    input  wire rst_n,
    input  wire scan_mode,
    output wire rst_tree_n
);

    reg rst_retimed_n;

    always @(posedge core_clk)
        rst_retimed_n <= rst_n;

    // The re-timing flop sits on a scan chain, so shift takes the port
    // directly to keep chain data from resetting the tile.
    assign rst_tree_n = scan_mode ? rst_n : rst_retimed_n;

endmodule

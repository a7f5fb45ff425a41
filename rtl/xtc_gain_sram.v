// ============================================================================
// xtc_gain_sram.v : 256 x 64 gain SRAM wrapper
// ============================================================================

module xtc_gain_sram (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire        read,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    input  wire [63:0] bit_mask,
    output wire [63:0] read_data
);

    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        (bit_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule

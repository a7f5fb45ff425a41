// ============================================================================
// sim_clock_gate.v : scan clock gate model for gate-level simulation
// ============================================================================
`timescale 1ns/1ps

// The cell models built from the kit's Liberty leave this cell out, because
// Liberty describes its latch by a state table.
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    always @(CLK or GATE or SCE)
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;

endmodule

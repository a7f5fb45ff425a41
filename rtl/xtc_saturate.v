// ============================================================================
// xtc_saturate.v : saturation select of one output word
// ============================================================================

// The output and capture banks each take an instance. The module keeps its
// hierarchy in flat synthesis, because the two copies would otherwise be
// merged into one that drives both banks, 700 um apart.
(* keep_hierarchy *)
module xtc_saturate (
    input  wire [27:0] rounded,
    input  wire [1:0]  overflow,
    input  wire [1:0]  sign,
    output wire [27:0] sample
);

    // Per component, Q in bits 13:0 and I in bits 27:14
    genvar part;
    generate
        for (part = 0; part < 2; part = part + 1) begin : component
            wire [13:0] limit = {sign[part], {13{~sign[part]}}};

            assign sample[14*part +: 14] = overflow[part] ? limit : rounded[14*part +: 14];
        end
    endgenerate

endmodule

// ============================================================================
// xtc_crossing.v : toggle handshake from fabric_clk to core_clk
// ============================================================================

module xtc_crossing #(
    parameter PAYLOAD  = 49,
    parameter RESPONSE = 1
) (
    // fabric side
    input  wire                fabric_clk,
    input  wire                fabric_reset,
    input  wire                core_in_reset,
    input  wire                send,
    input  wire [PAYLOAD-1:0]  send_payload,
    output wire                pending,
    output reg                 performed,
    output reg  [RESPONSE-1:0] response,

    // core side
    input  wire                core_clk,
    input  wire                core_reset,
    input  wire                fabric_in_reset,
    output reg  [PAYLOAD-1:0]  payload,
    input  wire                complete,
    input  wire [RESPONSE-1:0] complete_response
);

    reg request_toggle;
    reg acknowledge_toggle;

    // A request is open from the request toggle until the acknowledge follows it.
    assign pending = request_toggle ^ acknowledge_toggle;

    // request toggle and payload
    always @(posedge fabric_clk) begin
        if (fabric_reset) begin
            if (core_in_reset)
                request_toggle <= 1'b0;
            else
                request_toggle <= acknowledge_toggle;
            payload <= {PAYLOAD{1'b0}};
        end else if (send) begin
            request_toggle <= ~request_toggle;
            payload        <= send_payload;
        end
    end

    // A core reset closes an open request as not performed. A closed one
    // keeps its response until the fabric side has taken it.
    always @(posedge core_clk) begin
        if (core_reset) begin
            if (fabric_in_reset)
                acknowledge_toggle <= 1'b0;
            else
                acknowledge_toggle <= request_toggle;
            if (pending | fabric_in_reset) begin
                performed <= 1'b0;
                response  <= {RESPONSE{1'b0}};
            end
        end else if (complete) begin
            acknowledge_toggle <= ~acknowledge_toggle;
            performed          <= 1'b1;
            response           <= complete_response;
        end
    end

endmodule

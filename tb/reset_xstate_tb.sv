// ============================================================================
// reset_xstate_tb.sv : four-state check of the top's control outputs
// ============================================================================
`timescale 1ns/1ps

module reset_xstate_tb;

    localparam CORE_HALF     = 3.75;
    localparam RUN_CYCLES    = 400;
    localparam SETTLE_CYCLES = 16;
    localparam TIMEOUT       = 64;
    localparam WATCHDOG      = 100000.0;

    localparam [1:0] OKAY   = 2'b00;
    localparam [1:0] SLVERR = 2'b10;
    localparam [1:0] DECERR = 2'b11;

    reg core_clk   = 1'b0;
    reg fabric_clk = 1'b0;
    reg core_rst_n   = 1'b0;
    reg fabric_rst_n = 1'b0;

    reg  [15:0] awaddr  = 16'd0;
    reg         awvalid = 1'b0;
    reg  [31:0] wdata   = 32'd0;
    reg  [3:0]  wstrb   = 4'd0;
    reg         wvalid  = 1'b0;
    reg  [15:0] araddr  = 16'd0;
    reg         arvalid = 1'b0;
    wire        awready;
    wire        wready;
    wire [1:0]  bresp;
    wire        bvalid;
    wire        arready;
    wire [31:0] rdata;
    wire [1:0]  rresp;
    wire        rvalid;

    integer core_cycles;
    integer fabric_cycles;
    integer core_edge = 0;
    integer core_released   = -1;
    integer fabric_released = -1;
    integer last_unknown  = -1;
    integer unknown_count = 0;
    integer errors        = 0;
    reg     checking = 1'b0;
    string  label;

    // Control outputs: every AXI handshake and response signal. The block
    // has no interrupt and no valid on the DAC data.
    wire [8:0] control = {awready, wready, bvalid, bresp, arready, rvalid, rresp};

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // Both rise in the same time step: fabric_clk on every second core edge.
    initial begin
        forever begin
            #(CORE_HALF) core_clk = 1'b1;
                         fabric_clk = 1'b1;
            #(CORE_HALF) core_clk = 1'b0;
            #(CORE_HALF) core_clk = 1'b1;
            #(CORE_HALF) core_clk = 1'b0;
                         fabric_clk = 1'b0;
        end
    end

    always @(posedge core_clk)
        core_edge = core_edge + 1;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    xtc_top u_dut (
        .core_clk       (core_clk),
        .fabric_clk     (fabric_clk),
        .core_rst_n     (core_rst_n),
        .fabric_rst_n   (fabric_rst_n),
        .seq_tone_i     ({12{12'h3A5}}),
        .seq_tone_q     ({12{12'hC5A}}),
        .seq_frame      (12'd0),
        .seq_set_index  (7'd0),
        .seq_set_strobe (1'b0),
        .s_axi_awaddr   (awaddr),
        .s_axi_awvalid  (awvalid),
        .s_axi_awready  (awready),
        .s_axi_wdata    (wdata),
        .s_axi_wstrb    (wstrb),
        .s_axi_wvalid   (wvalid),
        .s_axi_wready   (wready),
        .s_axi_bresp    (bresp),
        .s_axi_bvalid   (bvalid),
        .s_axi_bready   (1'b1),
        .s_axi_araddr   (araddr),
        .s_axi_arvalid  (arvalid),
        .s_axi_arready  (arready),
        .s_axi_rdata    (rdata),
        .s_axi_rresp    (rresp),
        .s_axi_rvalid   (rvalid),
        .s_axi_rready   (1'b1),
        .dac_data0      (),
        .dac_data1      (),
        .dac_data2      (),
        .dac_data3      (),
        .dac_data4      (),
        .dac_data5      (),
        .dac_align      (1'b0),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (29'd0),
        .scan_out       ()
    );

    // ------------------------------------------------------------------------
    // Four-state monitor
    // ------------------------------------------------------------------------

    // Sampled at every falling core edge, twice per fabric cycle.
    always @(negedge core_clk) begin
        if (^control === 1'bx) begin
            last_unknown = core_edge;
            if (checking) begin
                if (unknown_count < 10)
                    $display("%0.1f ns: control outputs unknown: awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                             $realtime, awready, wready, bvalid, bresp, arready, rvalid, rresp);
                unknown_count = unknown_count + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Each pin is low from time zero for its minimum number of edges, or the
    // number given, and rises 1 ns after the last of them.
    initial begin
        if (!$value$plusargs("core_cycles=%d", core_cycles))
            core_cycles = 8;
        if (!$value$plusargs("fabric_cycles=%d", fabric_cycles))
            fabric_cycles = 16;
        if (!$value$plusargs("label=%s", label))
            label = "top";

        fork
            begin
                repeat (core_cycles) @(posedge core_clk);
                #1 core_rst_n = 1'b1;
                core_released = core_edge;
            end
            begin
                repeat (fabric_cycles) @(posedge fabric_clk);
                #1 fabric_rst_n = 1'b1;
                fabric_released = core_edge;
            end
        join
        checking = 1'b1;
    end

    // ------------------------------------------------------------------------
    // AXI accesses
    // ------------------------------------------------------------------------

    // Inputs change on falling fabric edges. READY or VALID seen high there
    // completes the handshake at the next rising edge.
    localparam AWREADY = 0;
    localparam BVALID  = 1;
    localparam ARREADY = 2;
    localparam RVALID  = 3;

    task automatic wait_high(input integer which);
        integer count;
        logic   seen;
        begin
            count = 0;
            seen  = 1'b0;
            while (!seen && count < TIMEOUT) begin
                case (which)
                    AWREADY: seen = (awready === 1'b1);
                    BVALID:  seen = (bvalid === 1'b1);
                    ARREADY: seen = (arready === 1'b1);
                    default: seen = (rvalid === 1'b1);
                endcase
                if (!seen)
                    @(negedge fabric_clk);
                count = count + 1;
            end
            if (!seen) begin
                $display("%0.1f ns: no %0s within %0d fabric cycles", $realtime,
                         which == AWREADY ? "AWREADY" : which == BVALID ? "BVALID" :
                         which == ARREADY ? "ARREADY" : "RVALID", TIMEOUT);
                errors = errors + 1;
            end
        end
    endtask

    task automatic axi_write(input [15:0] address, input [31:0] data, input [1:0] expected);
        begin
            @(negedge fabric_clk);
            awaddr  = address;
            wdata   = data;
            wstrb   = 4'hF;
            awvalid = 1'b1;
            wvalid  = 1'b1;
            wait_high(AWREADY);
            @(negedge fabric_clk);
            awvalid = 1'b0;
            wvalid  = 1'b0;
            wait_high(BVALID);
            if (bresp !== expected) begin
                $display("%0.1f ns: write 0x%h answered %b, expected %b", $realtime, address, bresp, expected);
                errors = errors + 1;
            end
        end
    endtask

    task automatic axi_read(input [15:0] address, input [1:0] expected,
                            input check_data, input [31:0] expected_data);
        begin
            @(negedge fabric_clk);
            araddr  = address;
            arvalid = 1'b1;
            wait_high(ARREADY);
            @(negedge fabric_clk);
            arvalid = 1'b0;
            wait_high(RVALID);
            if (rresp !== expected || (check_data && rdata !== expected_data)) begin
                $display("%0.1f ns: read 0x%h answered %b 0x%h, expected %b 0x%h",
                         $realtime, address, rresp, rdata, expected, expected_data);
                errors = errors + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        #(WATCHDOG);
        $display("reset-xstate %0s: FAIL, no end after %0.0f ns", label, WATCHDOG);
        $fatal(1);
    end

    initial begin
        wait (checking);
        repeat (SETTLE_CYCLES) @(posedge fabric_clk);

        axi_read  (16'h0000, OKAY,   1'b1, 32'h5854_4301);
        axi_write (16'h4008, 32'hA5A5_0F0F, OKAY);
        axi_read  (16'h4008, OKAY,   1'b1, 32'hA5A5_0F0F);
        axi_read  (16'h0004, OKAY,   1'b1, 32'd0);
        axi_write (16'h0000, 32'd0,  SLVERR);
        axi_read  (16'h0100, DECERR, 1'b1, 32'd0);
        axi_read  (16'h2000, OKAY,   1'b0, 32'd0);

        while (core_edge < core_released + RUN_CYCLES || core_edge < fabric_released + RUN_CYCLES)
            @(posedge core_clk);
        @(negedge core_clk);

        $display("reset-xstate %0s: core_rst_n low for %0d core edges, fabric_rst_n for %0d fabric edges",
                 label, core_cycles, fabric_cycles);
        $display("reset-xstate %0s: control outputs known from core edge %0d; pins released at core edges %0d and %0d",
                 label, last_unknown + 1, core_released, fabric_released);
        $display("reset-xstate %0s: %0d core edges checked after release, %0d unknown samples, %0d access errors",
                 label, core_edge - (core_released > fabric_released ? core_released : fabric_released),
                 unknown_count, errors);
        if (unknown_count == 0 && errors == 0) begin
            $display("reset-xstate %0s: PASS", label);
            $finish;
        end else begin
            $display("reset-xstate %0s: FAIL", label);
            $fatal(1);
        end
    end

endmodule

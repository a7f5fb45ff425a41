// ============================================================================
// scan_shift_tb.sv : scan shift bench of the tile or the top
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
    localparam CHAINS = 29;
`else
    localparam CHAINS = 4;
`endif
    localparam DEPTH       = 65536;
    localparam HALF_PERIOD = 20.0;

    reg               clock = 1'b0;
    reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;
    reg  [CHAINS-1:0] stimulus [0:DEPTH-1];

    integer cycles;
    integer cycle;
    integer observed;
    reg [1023:0] stimulus_file;
    reg [1023:0] observed_file;

    // shift clock, 25 MHz
    always #(HALF_PERIOD) clock = ~clock;

    // device under test
`ifdef SCAN_TOP
    xtc_top u_dut (
        .core_clk       (clock),
        .fabric_clk     (clock),
        .core_rst_n     (1'b1),
        .fabric_rst_n   (1'b1),
        .seq_tone_i     (144'd0),
        .seq_tone_q     (144'd0),
        .seq_frame      (12'd0),
        .seq_set_index  (7'd0),
        .seq_set_strobe (1'b0),
        .s_axi_awaddr   (16'd0),
        .s_axi_awvalid  (1'b0),
        .s_axi_awready  (),
        .s_axi_wdata    (32'd0),
        .s_axi_wstrb    (4'd0),
        .s_axi_wvalid   (1'b0),
        .s_axi_wready   (),
        .s_axi_bresp    (),
        .s_axi_bvalid   (),
        .s_axi_bready   (1'b1),
        .s_axi_araddr   (16'd0),
        .s_axi_arvalid  (1'b0),
        .s_axi_arready  (),
        .s_axi_rdata    (),
        .s_axi_rresp    (),
        .s_axi_rvalid   (),
        .s_axi_rready   (1'b1),
        .dac_data0      (),
        .dac_data1      (),
        .dac_data2      (),
        .dac_data3      (),
        .dac_data4      (),
        .dac_data5      (),
        .dac_align      (1'b0),
        .scan_en        (1'b1),
        .scan_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );
`else
    xtc_tile u_dut (
        .core_clk   (clock),
        .rst_n      (1'b1),
        .line_id    (3'd0),
        .tone_i     (144'd0),
        .tone_q     (144'd0),
        .set_data   (64'd0),
        .set_write  (2'd0),
        .set_swap   (1'b0),
        .cap_enable (1'b0),
        .cap_data   (),
        .dac_data   (),
        .scan_en    (1'b1),
        .scan_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`endif

    // Each line of the observed file is scan_out after the rising edge that
    // took the stimulus line of the same number.
    initial begin
        if (!$value$plusargs("cycles=%d", cycles) ||
            !$value$plusargs("stimulus=%s", stimulus_file) ||
            !$value$plusargs("observed=%s", observed_file)) begin
            $display("scan_shift_tb: +cycles, +stimulus and +observed are required");
            $fatal(1);
        end
        if (cycles > DEPTH) begin
            $display("scan_shift_tb: %0d cycles exceed the depth of %0d", cycles, DEPTH);
            $fatal(1);
        end

        $readmemb(stimulus_file, stimulus, 0, cycles - 1);
        observed = $fopen(observed_file, "w");

        scan_in = stimulus[0];
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clock);
            $fdisplay(observed, "%b", scan_out);
            if (cycle + 1 < cycles)
                scan_in = stimulus[cycle + 1];
        end

        $fclose(observed);
        $display("scan_shift_tb: %0d shift cycles done", cycles);
        $finish;
    end

endmodule

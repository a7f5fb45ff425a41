// ============================================================================
// xtc_top.v : crosstalk cancellation network, top level
// ============================================================================

module xtc_top (
    input  wire         core_clk,
    input  wire         fabric_clk,
    input  wire         core_rst_n,
    input  wire         fabric_rst_n,

    // tone bus and set select
    input  wire [143:0] seq_tone_i,
    input  wire [143:0] seq_tone_q,
    input  wire [11:0]  seq_frame,
    input  wire [6:0]   seq_set_index,
    input  wire         seq_set_strobe,

    // AXI4-Lite
    input  wire [15:0]  s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [15:0]  s_axi_araddr,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,

    // DAC
    output wire [27:0]  dac_data0,
    output wire [27:0]  dac_data1,
    output wire [27:0]  dac_data2,
    output wire [27:0]  dac_data3,
    output wire [27:0]  dac_data4,
    output wire [27:0]  dac_data5,
    input  wire         dac_align,

    // scan
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [28:0]  scan_in,
    output wire [28:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire       core_synced_n;
    wire [2:0] core_stage_n;
    wire [2:0] core_reset_n;
    wire       core_reset;
    wire       core_in_reset;
    wire       core_quiet;
    wire       tile_rst_n;
    wire       fabric_synced_n;
    wire [0:0] fabric_stage_n;
    wire [0:0] fabric_reset_n;
    wire       fabric_reset;
    wire       fabric_in_reset;

    xtc_reset_sync u_core_reset_sync (
        .clk      (core_clk),
        .pin_n    (core_rst_n),
        .synced_n (core_synced_n)
    );

    // Tiles take stage 2 and re-time it once, so the top's own logic takes
    // stage 3 and leaves reset on the same edge as the tiles.
    xtc_reset_dist #(
        .STAGES (3)
    ) u_core_reset_dist (
        .clk       (core_clk),
        .synced_n  (core_synced_n),
        .pin_n     (core_rst_n),
        .scan_mode (scan_mode),
        .stage_n   (core_stage_n),
        .reset_n   (core_reset_n)
    );

    assign tile_rst_n    = core_reset_n[1];
    assign core_reset    = ~core_reset_n[2];
    assign core_in_reset = ~core_stage_n[2];

    // Low from the first stage on, so the fabric side accepts no store access
    // that would reach the core after its reset has begun.
    assign core_quiet = &core_stage_n;

    xtc_reset_sync u_fabric_reset_sync (
        .clk      (fabric_clk),
        .pin_n    (fabric_rst_n),
        .synced_n (fabric_synced_n)
    );

    xtc_reset_dist #(
        .STAGES (1)
    ) u_fabric_reset_dist (
        .clk       (fabric_clk),
        .synced_n  (fabric_synced_n),
        .pin_n     (fabric_rst_n),
        .scan_mode (scan_mode),
        .stage_n   (fabric_stage_n),
        .reset_n   (fabric_reset_n)
    );

    assign fabric_reset    = ~fabric_reset_n[0];
    assign fabric_in_reset = ~fabric_stage_n[0];

    // ------------------------------------------------------------------------
    // Tone bus
    // ------------------------------------------------------------------------

    wire [143:0] tone_i_input;
    wire [143:0] tone_q_input;
    wire [11:0]  frame;
    wire [6:0]   set_index;
    wire         set_strobe;
    wire [143:0] tone_i_clone0;
    wire [143:0] tone_q_clone0;
    wire [143:0] tone_i_clone1;
    wire [143:0] tone_q_clone1;
    wire [143:0] tone_i_clone2;
    wire [143:0] tone_q_clone2;

    xtc_tone_input u_tone_input (
        .clk            (core_clk),
        .reset          (core_reset),
        .seq_tone_i     (seq_tone_i),
        .seq_tone_q     (seq_tone_q),
        .seq_frame      (seq_frame),
        .seq_set_index  (seq_set_index),
        .seq_set_strobe (seq_set_strobe),
        .tone_i         (tone_i_input),
        .tone_q         (tone_q_input),
        .frame          (frame),
        .set_index      (set_index),
        .set_strobe     (set_strobe)
    );

    xtc_tone_clone u_clone0 (
        .clk      (core_clk),
        .source_i (tone_i_input),
        .source_q (tone_q_input),
        .tone_i   (tone_i_clone0),
        .tone_q   (tone_q_clone0)
    );

    xtc_tone_clone u_clone1 (
        .clk      (core_clk),
        .source_i (tone_i_input),
        .source_q (tone_q_input),
        .tone_i   (tone_i_clone1),
        .tone_q   (tone_q_clone1)
    );

    xtc_tone_clone u_clone2 (
        .clk      (core_clk),
        .source_i (tone_i_input),
        .source_q (tone_q_input),
        .tone_i   (tone_i_clone2),
        .tone_q   (tone_q_clone2)
    );

    // ------------------------------------------------------------------------
    // Set loads
    // ------------------------------------------------------------------------

    wire         load_request;
    wire [7:0]   load_address;
    wire [383:0] load_data;
    wire [383:0] set_data;
    wire [11:0]  set_write;
    wire [5:0]   set_swap;
    wire [15:0]  strobe_overrun;
    wire [6:0]   active_index;
    wire         active_valid;

    xtc_set_loader u_set_loader (
        .clk            (core_clk),
        .reset          (core_reset),
        .strobe         (set_strobe),
        .index          (set_index),
        .load_request   (load_request),
        .load_address   (load_address),
        .load_data      (load_data),
        .set_data       (set_data),
        .set_write      (set_write),
        .set_swap       (set_swap),
        .strobe_overrun (strobe_overrun),
        .active_index   (active_index),
        .active_valid   (active_valid)
    );

    // ------------------------------------------------------------------------
    // Gain store
    // ------------------------------------------------------------------------

    wire [5:0]   gain_write_start;
    wire [5:0]   gain_write_done;
    wire [5:0]   gain_read_start;
    wire [5:0]   gain_read_done;
    wire [191:0] gain_read_data;
    wire [7:0]   write_word;
    wire         write_half;
    wire [31:0]  write_data;
    wire [3:0]   write_strobe;
    wire [7:0]   read_word;
    wire         read_half;
    wire [5:0]   gain_enable;
    wire [5:0]   gain_write;
    wire [5:0]   gain_read;
    wire [47:0]  gain_address;
    wire [383:0] gain_write_data;
    wire [383:0] gain_bit_mask;
    wire [383:0] gain_sram_data;

    xtc_gain_port u_gain_port0 (
        .clk             (core_clk),
        .reset           (core_reset),
        .load_request    (load_request),
        .load_address    (load_address),
        .load_data       (load_data[63:0]),
        .write_start     (gain_write_start[0]),
        .write_word      (write_word),
        .write_half      (write_half),
        .write_data      (write_data),
        .write_strobe    (write_strobe),
        .write_done      (gain_write_done[0]),
        .read_start      (gain_read_start[0]),
        .read_word       (read_word),
        .read_half       (read_half),
        .read_done       (gain_read_done[0]),
        .read_data       (gain_read_data[31:0]),
        .sram_enable     (gain_enable[0]),
        .sram_write      (gain_write[0]),
        .sram_read       (gain_read[0]),
        .sram_address    (gain_address[7:0]),
        .sram_write_data (gain_write_data[63:0]),
        .sram_bit_mask   (gain_bit_mask[63:0]),
        .sram_read_data  (gain_sram_data[63:0])
    );

    xtc_gain_sram u_gain0 (
        .clk        (core_clk),
        .enable     (gain_enable[0]),
        .write      (gain_write[0]),
        .read       (gain_read[0]),
        .address    (gain_address[7:0]),
        .write_data (gain_write_data[63:0]),
        .bit_mask   (gain_bit_mask[63:0]),
        .read_data  (gain_sram_data[63:0])
    );

    xtc_gain_port u_gain_port1 (
        .clk             (core_clk),
        .reset           (core_reset),
        .load_request    (load_request),
        .load_address    (load_address),
        .load_data       (load_data[127:64]),
        .write_start     (gain_write_start[1]),
        .write_word      (write_word),
        .write_half      (write_half),
        .write_data      (write_data),
        .write_strobe    (write_strobe),
        .write_done      (gain_write_done[1]),
        .read_start      (gain_read_start[1]),
        .read_word       (read_word),
        .read_half       (read_half),
        .read_done       (gain_read_done[1]),
        .read_data       (gain_read_data[63:32]),
        .sram_enable     (gain_enable[1]),
        .sram_write      (gain_write[1]),
        .sram_read       (gain_read[1]),
        .sram_address    (gain_address[15:8]),
        .sram_write_data (gain_write_data[127:64]),
        .sram_bit_mask   (gain_bit_mask[127:64]),
        .sram_read_data  (gain_sram_data[127:64])
    );

    xtc_gain_sram u_gain1 (
        .clk        (core_clk),
        .enable     (gain_enable[1]),
        .write      (gain_write[1]),
        .read       (gain_read[1]),
        .address    (gain_address[15:8]),
        .write_data (gain_write_data[127:64]),
        .bit_mask   (gain_bit_mask[127:64]),
        .read_data  (gain_sram_data[127:64])
    );

    xtc_gain_port u_gain_port2 (
        .clk             (core_clk),
        .reset           (core_reset),
        .load_request    (load_request),
        .load_address    (load_address),
        .load_data       (load_data[191:128]),
        .write_start     (gain_write_start[2]),
        .write_word      (write_word),
        .write_half      (write_half),
        .write_data      (write_data),
        .write_strobe    (write_strobe),
        .write_done      (gain_write_done[2]),
        .read_start      (gain_read_start[2]),
        .read_word       (read_word),
        .read_half       (read_half),
        .read_done       (gain_read_done[2]),
        .read_data       (gain_read_data[95:64]),
        .sram_enable     (gain_enable[2]),
        .sram_write      (gain_write[2]),
        .sram_read       (gain_read[2]),
        .sram_address    (gain_address[23:16]),
        .sram_write_data (gain_write_data[191:128]),
        .sram_bit_mask   (gain_bit_mask[191:128]),
        .sram_read_data  (gain_sram_data[191:128])
    );

    xtc_gain_sram u_gain2 (
        .clk        (core_clk),
        .enable     (gain_enable[2]),
        .write      (gain_write[2]),
        .read       (gain_read[2]),
        .address    (gain_address[23:16]),
        .write_data (gain_write_data[191:128]),
        .bit_mask   (gain_bit_mask[191:128]),
        .read_data  (gain_sram_data[191:128])
    );

    xtc_gain_port u_gain_port3 (
        .clk             (core_clk),
        .reset           (core_reset),
        .load_request    (load_request),
        .load_address    (load_address),
        .load_data       (load_data[255:192]),
        .write_start     (gain_write_start[3]),
        .write_word      (write_word),
        .write_half      (write_half),
        .write_data      (write_data),
        .write_strobe    (write_strobe),
        .write_done      (gain_write_done[3]),
        .read_start      (gain_read_start[3]),
        .read_word       (read_word),
        .read_half       (read_half),
        .read_done       (gain_read_done[3]),
        .read_data       (gain_read_data[127:96]),
        .sram_enable     (gain_enable[3]),
        .sram_write      (gain_write[3]),
        .sram_read       (gain_read[3]),
        .sram_address    (gain_address[31:24]),
        .sram_write_data (gain_write_data[255:192]),
        .sram_bit_mask   (gain_bit_mask[255:192]),
        .sram_read_data  (gain_sram_data[255:192])
    );

    xtc_gain_sram u_gain3 (
        .clk        (core_clk),
        .enable     (gain_enable[3]),
        .write      (gain_write[3]),
        .read       (gain_read[3]),
        .address    (gain_address[31:24]),
        .write_data (gain_write_data[255:192]),
        .bit_mask   (gain_bit_mask[255:192]),
        .read_data  (gain_sram_data[255:192])
    );

    xtc_gain_port u_gain_port4 (
        .clk             (core_clk),
        .reset           (core_reset),
        .load_request    (load_request),
        .load_address    (load_address),
        .load_data       (load_data[319:256]),
        .write_start     (gain_write_start[4]),
        .write_word      (write_word),
        .write_half      (write_half),
        .write_data      (write_data),
        .write_strobe    (write_strobe),
        .write_done      (gain_write_done[4]),
        .read_start      (gain_read_start[4]),
        .read_word       (read_word),
        .read_half       (read_half),
        .read_done       (gain_read_done[4]),
        .read_data       (gain_read_data[159:128]),
        .sram_enable     (gain_enable[4]),
        .sram_write      (gain_write[4]),
        .sram_read       (gain_read[4]),
        .sram_address    (gain_address[39:32]),
        .sram_write_data (gain_write_data[319:256]),
        .sram_bit_mask   (gain_bit_mask[319:256]),
        .sram_read_data  (gain_sram_data[319:256])
    );

    xtc_gain_sram u_gain4 (
        .clk        (core_clk),
        .enable     (gain_enable[4]),
        .write      (gain_write[4]),
        .read       (gain_read[4]),
        .address    (gain_address[39:32]),
        .write_data (gain_write_data[319:256]),
        .bit_mask   (gain_bit_mask[319:256]),
        .read_data  (gain_sram_data[319:256])
    );

    xtc_gain_port u_gain_port5 (
        .clk             (core_clk),
        .reset           (core_reset),
        .load_request    (load_request),
        .load_address    (load_address),
        .load_data       (load_data[383:320]),
        .write_start     (gain_write_start[5]),
        .write_word      (write_word),
        .write_half      (write_half),
        .write_data      (write_data),
        .write_strobe    (write_strobe),
        .write_done      (gain_write_done[5]),
        .read_start      (gain_read_start[5]),
        .read_word       (read_word),
        .read_half       (read_half),
        .read_done       (gain_read_done[5]),
        .read_data       (gain_read_data[191:160]),
        .sram_enable     (gain_enable[5]),
        .sram_write      (gain_write[5]),
        .sram_read       (gain_read[5]),
        .sram_address    (gain_address[47:40]),
        .sram_write_data (gain_write_data[383:320]),
        .sram_bit_mask   (gain_bit_mask[383:320]),
        .sram_read_data  (gain_sram_data[383:320])
    );

    xtc_gain_sram u_gain5 (
        .clk        (core_clk),
        .enable     (gain_enable[5]),
        .write      (gain_write[5]),
        .read       (gain_read[5]),
        .address    (gain_address[47:40]),
        .write_data (gain_write_data[383:320]),
        .bit_mask   (gain_bit_mask[383:320]),
        .read_data  (gain_sram_data[383:320])
    );

    // ------------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------------

    wire         control_write_start;
    wire         control_write_done;
    wire         control_write_error;
    wire [31:0]  capture_control;
    wire         capture_armed;
    wire         capture_running;
    wire         capture_done;
    wire         capture_read_start;
    wire         capture_store;
    wire [7:0]   capture_word;
    wire         capture_read_done;
    wire         capture_read_error;
    wire [31:0]  capture_read_data;
    wire [167:0] cap_data;
    wire [5:0]   cap_enable;
    wire         cap_a_enable;
    wire         cap_a_write;
    wire         cap_a_read;
    wire [7:0]   cap_a_address;
    wire [31:0]  cap_a_write_data;
    wire [31:0]  cap_a_read_data;
    wire         cap_b_enable;
    wire         cap_b_write;
    wire         cap_b_read;
    wire [7:0]   cap_b_address;
    wire [31:0]  cap_b_write_data;
    wire [31:0]  cap_b_read_data;

    xtc_capture u_capture (
        .clk                  (core_clk),
        .reset                (core_reset),
        .scan_en              (scan_en),
        .control_write_start  (control_write_start),
        .control_write_data   (write_data),
        .control_write_strobe (write_strobe),
        .control_write_done   (control_write_done),
        .control_write_error  (control_write_error),
        .control              (capture_control),
        .armed                (capture_armed),
        .running              (capture_running),
        .done                 (capture_done),
        .read_start           (capture_read_start),
        .read_store           (capture_store),
        .read_word            (capture_word),
        .read_done            (capture_read_done),
        .read_error           (capture_read_error),
        .read_data            (capture_read_data),
        .frame                (frame),
        .dac_align            (dac_align),
        .cap_data             (cap_data),
        .cap_enable           (cap_enable),
        .sram_a_enable        (cap_a_enable),
        .sram_a_write         (cap_a_write),
        .sram_a_read          (cap_a_read),
        .sram_a_address       (cap_a_address),
        .sram_a_write_data    (cap_a_write_data),
        .sram_a_read_data     (cap_a_read_data),
        .sram_b_enable        (cap_b_enable),
        .sram_b_write         (cap_b_write),
        .sram_b_read          (cap_b_read),
        .sram_b_address       (cap_b_address),
        .sram_b_write_data    (cap_b_write_data),
        .sram_b_read_data     (cap_b_read_data)
    );

    xtc_cap_sram u_cap0 (
        .clk        (core_clk),
        .enable     (cap_a_enable),
        .write      (cap_a_write),
        .read       (cap_a_read),
        .address    (cap_a_address),
        .write_data (cap_a_write_data),
        .read_data  (cap_a_read_data)
    );

    xtc_cap_sram u_cap1 (
        .clk        (core_clk),
        .enable     (cap_b_enable),
        .write      (cap_b_write),
        .read       (cap_b_read),
        .address    (cap_b_address),
        .write_data (cap_b_write_data),
        .read_data  (cap_b_read_data)
    );

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    wire        write_send;
    wire [48:0] write_send_payload;
    wire        write_pending;
    wire        write_performed;
    wire        write_response_error;
    wire [48:0] write_payload;
    wire        write_complete;
    wire        write_error;
    wire        read_send;
    wire [12:0] read_send_payload;
    wire        read_pending;
    wire        read_performed;
    wire [32:0] read_response_held;
    wire [12:0] read_payload;
    wire        read_complete;
    wire [32:0] read_response;
    wire [31:0] status;

    assign status = {28'd0, capture_done, capture_running, capture_armed, core_in_reset};

    xtc_axi_slave u_axi_slave (
        .clk             (fabric_clk),
        .reset           (fabric_reset),
        .core_quiet      (core_quiet),
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .status          (status),
        .capture_control (capture_control),
        .strobe_overrun  (strobe_overrun),
        .active_index    (active_index),
        .active_valid    (active_valid),
        .write_send      (write_send),
        .write_payload   (write_send_payload),
        .write_pending   (write_pending),
        .write_performed (write_performed),
        .write_error     (write_response_error),
        .read_send       (read_send),
        .read_payload    (read_send_payload),
        .read_pending    (read_pending),
        .read_performed  (read_performed),
        .read_response   (read_response_held)
    );

    xtc_crossing #(
        .PAYLOAD  (49),
        .RESPONSE (1)
    ) u_write_crossing (
        .fabric_clk        (fabric_clk),
        .fabric_reset      (fabric_reset),
        .core_in_reset     (core_in_reset),
        .send              (write_send),
        .send_payload      (write_send_payload),
        .pending           (write_pending),
        .performed         (write_performed),
        .response          (write_response_error),
        .core_clk          (core_clk),
        .core_reset        (core_reset),
        .fabric_in_reset   (fabric_in_reset),
        .payload           (write_payload),
        .complete          (write_complete),
        .complete_response (write_error)
    );

    xtc_crossing #(
        .PAYLOAD  (13),
        .RESPONSE (33)
    ) u_read_crossing (
        .fabric_clk        (fabric_clk),
        .fabric_reset      (fabric_reset),
        .core_in_reset     (core_in_reset),
        .send              (read_send),
        .send_payload      (read_send_payload),
        .pending           (read_pending),
        .performed         (read_performed),
        .response          (read_response_held),
        .core_clk          (core_clk),
        .core_reset        (core_reset),
        .fabric_in_reset   (fabric_in_reset),
        .payload           (read_payload),
        .complete          (read_complete),
        .complete_response (read_response)
    );

    xtc_core_access u_core_access (
        .clk                 (core_clk),
        .reset               (core_reset),
        .fabric_in_reset     (fabric_in_reset),
        .write_request       (write_pending),
        .write_payload       (write_payload),
        .write_complete      (write_complete),
        .write_error         (write_error),
        .read_request        (read_pending),
        .read_payload        (read_payload),
        .read_complete       (read_complete),
        .read_response       (read_response),
        .gain_write_start    (gain_write_start),
        .write_word          (write_word),
        .write_half          (write_half),
        .write_data          (write_data),
        .write_strobe        (write_strobe),
        .gain_write_done     (gain_write_done),
        .gain_read_start     (gain_read_start),
        .read_word           (read_word),
        .read_half           (read_half),
        .gain_read_done      (gain_read_done),
        .gain_read_data      (gain_read_data),
        .control_write_start (control_write_start),
        .control_write_done  (control_write_done),
        .control_write_error (control_write_error),
        .capture_read_start  (capture_read_start),
        .capture_store       (capture_store),
        .capture_word        (capture_word),
        .capture_read_done   (capture_read_done),
        .capture_read_error  (capture_read_error),
        .capture_read_data   (capture_read_data)
    );

    // ------------------------------------------------------------------------
    // Tiles
    // ------------------------------------------------------------------------

    xtc_tile u_tile0 (
        .core_clk   (core_clk),
        .rst_n      (tile_rst_n),
        .line_id    (3'd0),
        .tone_i     (tone_i_clone0),
        .tone_q     (tone_q_clone0),
        .set_data   (set_data[63:0]),
        .set_write  (set_write[1:0]),
        .set_swap   (set_swap[0]),
        .cap_enable (cap_enable[0]),
        .cap_data   (cap_data[27:0]),
        .dac_data   (dac_data0),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[3:0]),
        .scan_out   (scan_out[3:0])
    );

    xtc_tile u_tile1 (
        .core_clk   (core_clk),
        .rst_n      (tile_rst_n),
        .line_id    (3'd1),
        .tone_i     (tone_i_clone0),
        .tone_q     (tone_q_clone0),
        .set_data   (set_data[127:64]),
        .set_write  (set_write[3:2]),
        .set_swap   (set_swap[1]),
        .cap_enable (cap_enable[1]),
        .cap_data   (cap_data[55:28]),
        .dac_data   (dac_data1),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[7:4]),
        .scan_out   (scan_out[7:4])
    );

    xtc_tile u_tile2 (
        .core_clk   (core_clk),
        .rst_n      (tile_rst_n),
        .line_id    (3'd2),
        .tone_i     (tone_i_clone1),
        .tone_q     (tone_q_clone1),
        .set_data   (set_data[191:128]),
        .set_write  (set_write[5:4]),
        .set_swap   (set_swap[2]),
        .cap_enable (cap_enable[2]),
        .cap_data   (cap_data[83:56]),
        .dac_data   (dac_data2),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[11:8]),
        .scan_out   (scan_out[11:8])
    );

    xtc_tile u_tile3 (
        .core_clk   (core_clk),
        .rst_n      (tile_rst_n),
        .line_id    (3'd3),
        .tone_i     (tone_i_clone1),
        .tone_q     (tone_q_clone1),
        .set_data   (set_data[255:192]),
        .set_write  (set_write[7:6]),
        .set_swap   (set_swap[3]),
        .cap_enable (cap_enable[3]),
        .cap_data   (cap_data[111:84]),
        .dac_data   (dac_data3),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[15:12]),
        .scan_out   (scan_out[15:12])
    );

    xtc_tile u_tile4 (
        .core_clk   (core_clk),
        .rst_n      (tile_rst_n),
        .line_id    (3'd4),
        .tone_i     (tone_i_clone2),
        .tone_q     (tone_q_clone2),
        .set_data   (set_data[319:256]),
        .set_write  (set_write[9:8]),
        .set_swap   (set_swap[4]),
        .cap_enable (cap_enable[4]),
        .cap_data   (cap_data[139:112]),
        .dac_data   (dac_data4),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[19:16]),
        .scan_out   (scan_out[19:16])
    );

    xtc_tile u_tile5 (
        .core_clk   (core_clk),
        .rst_n      (tile_rst_n),
        .line_id    (3'd5),
        .tone_i     (tone_i_clone2),
        .tone_q     (tone_q_clone2),
        .set_data   (set_data[383:320]),
        .set_write  (set_write[11:10]),
        .set_swap   (set_swap[5]),
        .cap_enable (cap_enable[5]),
        .cap_data   (cap_data[167:140]),
        .dac_data   (dac_data5),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[23:20]),
        .scan_out   (scan_out[23:20])
    );

    // The flow stitches the top's own chains onto these bits.
    assign scan_out[28:24] = 5'd0;

endmodule

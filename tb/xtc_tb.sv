// ============================================================================
// xtc_tb.sv : self-checking testbench of xtc_top
// ============================================================================
`timescale 1ns/1ps

module xtc_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int LINES         = 6;
  localparam int TONES         = 12;
  localparam int SLOTS         = 3;
  localparam int SWAP_K        = 7;
  localparam int LATENCY       = 6;
  localparam int ACTIVE_DELAY  = 9;
  localparam int CAPTURE_WORDS = 256;
  localparam int OVERRUN_MAX   = 65535;
  localparam int TONE_RING     = 16;
  localparam int DAC_RING      = 65536;
  localparam int IMAGES        = 64;
  localparam int PENDING       = 8;
  localparam int MAX_SAMPLES   = 1024;
  localparam int MAX_SETS      = 1024;

  // A reset pin low for its minimum length reaches every register, so core
  // logic is taken as in reset from the eighth edge at which the pin is low,
  // and the scoreboard allows either state for RELEASE_EDGES after it rises.
  localparam int ASSERT_EDGES   = 8;
  localparam int RELEASE_EDGES  = 8;
  localparam int FABRIC_ASSERT  = 4;
  localparam int POWER_EDGES    = 8;

  // Release timing, with edge 1 the first edge at which the pin is high.
  // A strobe is first accepted at core edge 6, and a waiting store access
  // at the first fabric edge at or after core edge 8. The core constants
  // count edges after edge 1, so each is one less. A transfer after a
  // fabric reset is first accepted at fabric edge 5.
  localparam int CORE_FIRST_STROBE   = 5;
  localparam int FABRIC_FIRST_ACCEPT = 5;
  localparam int CORE_FIRST_ACCEPT   = 7;

  localparam int AXI_TIMEOUT   = 64;
  localparam int ARM_DELAY     = 2;
  localparam int TRIGGER_DELAY = 3;

  localparam logic [29:0] SLOT_OFF = 30'h3C00_0000;
  localparam logic [31:0] ID_VALUE = 32'h5854_4301;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [15:0] ADDR_ID      = 16'h0000;
  localparam logic [15:0] ADDR_STATUS  = 16'h0004;
  localparam logic [15:0] ADDR_CAPTURE = 16'h0008;
  localparam logic [15:0] ADDR_OVERRUN = 16'h000C;
  localparam logic [15:0] ADDR_ACTIVE  = 16'h0010;
  localparam logic [15:0] ADDR_STORE_A = 16'h2000;
  localparam logic [15:0] ADDR_STORE_B = 16'h2400;

  localparam int DONE    = 0;
  localparam int DROPPED = 1;
  localparam int TIMEOUT = 2;

  localparam int RUN       = 0;
  localparam int ASSERTING = 1;
  localparam int IN_RESET  = 2;
  localparam int RELEASING = 3;

  localparam int TONES_RANDOM = 0;
  localparam int TONES_HOLD   = 1;

  localparam int TRIGGER_SOFTWARE = 0;
  localparam int TRIGGER_FRAME    = 1;
  localparam int TRIGGER_ALIGN    = 2;
  localparam int TRIGGER_NEVER    = 3;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic          core_clk       = 1'b0;
  logic          fabric_clk     = 1'b0;
  logic          core_rst_n     = 1'b1;
  logic          fabric_rst_n   = 1'b1;
  logic [143:0]  seq_tone_i     = '0;
  logic [143:0]  seq_tone_q     = '0;
  logic [11:0]   seq_frame      = '0;
  logic [6:0]    seq_set_index  = '0;
  logic          seq_set_strobe = 1'b0;
  logic [15:0]   s_axi_awaddr   = '0;
  logic          s_axi_awvalid  = 1'b0;
  logic          s_axi_awready;
  logic [31:0]   s_axi_wdata    = '0;
  logic [3:0]    s_axi_wstrb    = '0;
  logic          s_axi_wvalid   = 1'b0;
  logic          s_axi_wready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_bvalid;
  logic          s_axi_bready   = 1'b0;
  logic [15:0]   s_axi_araddr   = '0;
  logic          s_axi_arvalid  = 1'b0;
  logic          s_axi_arready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          s_axi_rvalid;
  logic          s_axi_rready   = 1'b0;
  logic [27:0]   dac_data0;
  logic [27:0]   dac_data1;
  logic [27:0]   dac_data2;
  logic [27:0]   dac_data3;
  logic [27:0]   dac_data4;
  logic [27:0]   dac_data5;
  logic          dac_align      = 1'b0;
  logic          scan_en        = 1'b0;
  logic          scan_mode      = 1'b0;
  logic [28:0]   scan_in        = '0;
  logic [28:0]   scan_out;

  xtc_top dut (
    .core_clk       (core_clk),
    .fabric_clk     (fabric_clk),
    .core_rst_n     (core_rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .seq_tone_i     (seq_tone_i),
    .seq_tone_q     (seq_tone_q),
    .seq_frame      (seq_frame),
    .seq_set_index  (seq_set_index),
    .seq_set_strobe (seq_set_strobe),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .dac_data0      (dac_data0),
    .dac_data1      (dac_data1),
    .dac_data2      (dac_data2),
    .dac_data3      (dac_data3),
    .dac_data4      (dac_data4),
    .dac_data5      (dac_data5),
    .dac_align      (dac_align),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // fabric_clk toggles on every core rising edge, so its rising edges fall on
  // the odd core edges and both clocks change in one time step.
  real period_ns = 7.5;
  real half_ns   = 3.75;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.5;
    half_ns = period_ns / 2.0;
    forever begin
      #(half_ns);
      core_clk   = 1'b1;
      fabric_clk = ~fabric_clk;
      #(half_ns);
      core_clk   = 1'b0;
    end
  end

  function automatic int now_edge();
    real position;
    position = ($realtime - half_ns) / period_ns;
    if (position < -0.01) return 0;
    return int'($floor(position + 0.01)) + 1;
  endfunction

  function automatic bit at_negedge();
    real position;
    position = ($realtime - half_ns) / period_ns;
    position = position - $floor(position);
    return position > 0.49 && position < 0.51;
  endfunction

  function automatic bit fabric_edge(int edge_number);
    return edge_number % 2 == 1;
  endfunction

  // returns at the falling edge before edge_number, so values driven then are presented at it
  task automatic until_edge(input int edge_number);
    if (!at_negedge()) @(negedge core_clk);
    while (now_edge() < edge_number - 1) @(negedge core_clk);
    if (now_edge() != edge_number - 1) fail($sformatf("bench: edge %0d already passed", edge_number));
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic int next_fabric_edge(int after);
    return fabric_edge(after) ? after : after + 1;
  endfunction

  // a fabric edge far enough ahead for offsets down to -6
  function automatic int future_fabric_edge();
    return next_fabric_edge(now_edge() + 8);
  endfunction

  // ==========================================================================
  // Run control
  // ==========================================================================
  string       test_name     = "workload";
  int          seed          = 1;
  int          errors        = 0;
  int          watchdog      = 400000;
  int unsigned random_state  = 32'h2545_F491;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR edge %0d (%0.1f ns): %s", now_edge(), $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("NOTE  edge %0d: %s", now_edge(), message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic logic [11:0] random_tone();
    int unsigned pick;
    pick = random32();
    case (pick % 16)
      0:       return 12'h7FF;
      1:       return 12'h800;
      default: return 12'(pick >> 8);
    endcase
  endfunction

  // ==========================================================================
  // Stimulus on core_clk
  // ==========================================================================
  int tone_mode    = TONES_RANDOM;
  bit frame_random = 1'b0;

  // random tones from the power-on reset on
  always @(negedge core_clk) begin
    if (tone_mode == TONES_RANDOM && now_edge() > POWER_EDGES) begin
      for (int k = 0; k < TONES; k++) begin
        seq_tone_i[12*k +: 12] = random_tone();
        seq_tone_q[12*k +: 12] = random_tone();
      end
      if (frame_random) seq_frame = 12'(random32() & random32() & random32());
    end
  end

  task automatic zero_tones();
    seq_tone_i = '0;
    seq_tone_q = '0;
  endtask

  task automatic strobe_at(input int edge_number, input int index);
    until_edge(edge_number);
    seq_set_strobe = 1'b1;
    seq_set_index  = 7'(index);
    @(negedge core_clk);
    seq_set_strobe = 1'b0;
    seq_set_index  = 7'(random32());
  endtask

  task automatic strobe_next(input int index);
    strobe_at(now_edge() + 2, index);
  endtask

  task automatic align_at(input int edge_number);
    until_edge(edge_number);
    dac_align = 1'b1;
    @(negedge core_clk);
    dac_align = 1'b0;
  endtask

  task automatic frame_at(input int edge_number, input int stream);
    until_edge(edge_number);
    seq_frame = 12'(1) << stream;
    @(negedge core_clk);
    seq_frame = '0;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  int core_low_since    = 1;
  int core_high_since   = 0;
  int fabric_low_since  = 1;
  int fabric_high_since = 0;

  task automatic core_reset_at(input int edge_number, input int edges);
    until_edge(edge_number);
    core_rst_n     = 1'b0;
    core_low_since = edge_number;
    repeat (edges) @(negedge core_clk);
    core_rst_n      = 1'b1;
    core_high_since = edge_number + edges;
  endtask

  // asserted a fraction of a nanosecond before the edge, as an asynchronous pin may be
  task automatic core_reset_late_at(input int edge_number, input int edges);
    until_edge(edge_number);
    #(half_ns - 0.2);
    core_rst_n     = 1'b0;
    core_low_since = edge_number;
    @(negedge core_clk);
    repeat (edges - 1) @(negedge core_clk);
    core_rst_n      = 1'b1;
    core_high_since = edge_number + edges;
  endtask

  // asserted just after the edge before, so the pin is low for the whole cycle
  task automatic core_reset_soon_at(input int edge_number, input int edges);
    until_edge(edge_number - 1);
    @(posedge core_clk);
    #0.2;
    core_rst_n     = 1'b0;
    core_low_since = edge_number;
    repeat (edges + 1) @(negedge core_clk);
    core_rst_n      = 1'b1;
    core_high_since = edge_number + edges;
  endtask

  task automatic fabric_reset_at(input int edge_number, input int fabric_cycles);
    until_edge(edge_number);
    fabric_rst_n     = 1'b0;
    fabric_low_since = edge_number;
    repeat (2 * fabric_cycles) @(negedge core_clk);
    fabric_rst_n      = 1'b1;
    fabric_high_since = edge_number + 2 * fabric_cycles;
  endtask

  function automatic int core_state(int edge_number);
    if (!core_rst_n) return (edge_number - core_low_since + 1 >= ASSERT_EDGES) ? IN_RESET : ASSERTING;
    if (core_high_since > 0 && edge_number - core_high_since < RELEASE_EDGES) return RELEASING;
    return RUN;
  endfunction

  function automatic bit core_surely_in_reset(int edge_number);
    return !core_rst_n && edge_number - core_low_since + 1 >= ASSERT_EDGES;
  endfunction

  // ==========================================================================
  // Gain store shadow
  // ==========================================================================
  logic [63:0] shadow [LINES][256];
  logic [63:0] known  [LINES][256];
  int          flight [LINES][256];

  function automatic logic [15:0] gain_address(int line, int word, int half);
    return 16'(32'h4000 + line * 32'h800 + word * 8 + half * 4);
  endfunction

  function automatic logic [63:0] byte_mask(int half, logic [3:0] bytes);
    logic [63:0] mask;
    mask = '0;
    for (int b = 0; b < 4; b++) if (bytes[b]) mask[32*half + 8*b +: 8] = 8'hFF;
    return mask;
  endfunction

  function automatic void shadow_write(int line, int word, int half, logic [31:0] value, logic [3:0] bytes);
    logic [63:0] mask;
    mask = byte_mask(half, bytes);
    shadow[line][word] = (shadow[line][word] & ~mask) | ({value, value} & mask);
    known[line][word]  = known[line][word] | mask;
  endfunction

  function automatic void shadow_forget(int line, int word, int half, logic [3:0] bytes);
    known[line][word] = known[line][word] & ~byte_mask(half, bytes);
  endfunction

  function automatic logic [31:0] shadow_half(int line, int word, int half);
    return half ? shadow[line][word][63:32] : shadow[line][word][31:0];
  endfunction

  function automatic logic [31:0] known_half(int line, int word, int half);
    return half ? known[line][word][63:32] : known[line][word][31:0];
  endfunction

  function automatic bit is_store(logic [15:0] address);
    return (address >= 16'h2000 && address < 16'h2800) || (address >= 16'h4000 && address < 16'h7000);
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  // A set image holds the slot fields of all lines as loaded by one strobe.
  // Image 0 is every slot off. Each output sample is compared against its
  // candidate images, which are more than one only near a reset or while an
  // unsure strobe is not yet resolved.
  logic [29:0]  image_slot  [IMAGES][LINES][SLOTS];
  bit           image_known [IMAGES];
  int           image_index [IMAGES];
  int           image_next  = 1;

  int           pend_count  = 0;
  int           pend_apply  [PENDING];
  int           pend_edge   [PENDING];
  int           pend_image  [PENDING];
  bit           pend_unsure [PENDING];

  int           active_count = 0;
  int           active_at    [PENDING];
  int           active_value [PENDING];

  logic [143:0] hist_i      [TONE_RING];
  logic [143:0] hist_q      [TONE_RING];
  int           state_ring  [TONE_RING];
  logic [27:0]  dac_ring    [DAC_RING * LINES];
  logic [27:0]  expect_ring [DAC_RING * LINES];
  logic [27:0]  dac_now     [LINES];

  bit           sb_enable        = 1'b0;
  int           cur_image        = 0;
  int           alt_image        = -1;
  int           last_accept      = -1000;
  int           exp_overrun      = 0;
  int           exp_active_index = 0;
  bit           exp_active_valid = 1'b0;
  bit           exp_active_sure  = 1'b1;
  int           strobes_ignored  = 0;
  int           strobes_accepted = 0;

  bit           unsure_open      = 1'b0;
  int           unsure_edge      = 0;
  int           unsure_index     = 0;
  bit           unsure_miss_new  = 1'b0;
  bit           unsure_miss_old  = 1'b0;
  int           unsure_old_image = 0;
  int           unsure_new_image = 0;
  bit           unsure_applied   = 1'b0;

  bit           measure          = 1'b0;
  longint       measure_edges    = 0;
  longint       measure_samples  = 0;
  longint       samples_checked  = 0;
  int           mismatches       = 0;

  function automatic logic [29:0] make_slot(int source, int delay, int gain_i, int gain_q);
    return {4'(source), 2'(delay), 12'(gain_i), 12'(gain_q)};
  endfunction

  function automatic int snapshot(int index);
    int image;
    logic [63:0] need;
    image = image_next;
    image_next = image_next == IMAGES - 1 ? 1 : image_next + 1;
    image_known[image] = 1'b1;
    image_index[image] = index;
    need = 64'h3FFF_FFFF_3FFF_FFFF;
    for (int line = 0; line < LINES; line++) begin
      for (int s = 0; s < SLOTS; s++) begin
        logic [63:0] word;
        word = shadow[line][2 * index + s / 2];
        image_slot[image][line][s] = (s % 2) ? word[61:32] : word[29:0];
      end
      for (int w = 0; w < 2; w++) begin
        logic [63:0] used;
        used = (w == 1 && SLOTS == 3) ? 64'h3FFF_FFFF : need;
        if ((known[line][2 * index + w] & used) != used) image_known[image] = 1'b0;
        if (flight[line][2 * index + w] != 0) image_known[image] = 1'b0;
      end
    end
    return image;
  endfunction

  function automatic logic signed [11:0] tone_at(int sample, int stream, bit quadrature);
    logic [143:0] bus;
    if (sample < 0) return '0;
    bus = quadrature ? hist_q[sample % TONE_RING] : hist_i[sample % TONE_RING];
    return $signed(bus[12*stream +: 12]);
  endfunction

  function automatic logic [13:0] round_saturate(longint total);
    longint rounded;
    longint rest;
    rounded = total >>> 10;
    rest    = total & 64'sd1023;
    if (rest > 512 || (rest == 512 && rounded[0])) rounded = rounded + 1;
    if (rounded > 8191)  rounded = 8191;
    if (rounded < -8192) rounded = -8192;
    return rounded[13:0];
  endfunction

  function automatic logic [27:0] expect_word(int line, int image, int sample);
    longint sum_i;
    longint sum_q;
    sum_i = (longint'(tone_at(sample, 2 * line, 0)) + longint'(tone_at(sample, 2 * line + 1, 0))) <<< 11;
    sum_q = (longint'(tone_at(sample, 2 * line, 1)) + longint'(tone_at(sample, 2 * line + 1, 1))) <<< 11;
    for (int s = 0; s < SLOTS; s++) begin
      logic [29:0] field;
      int source;
      int delay;
      longint gain_i;
      longint gain_q;
      longint tone_i;
      longint tone_q;
      field  = image_slot[image][line][s];
      source = int'(field[29:26]);
      delay  = int'(field[25:24]);
      if (source < TONES) begin
        gain_i = longint'($signed(field[23:12]));
        gain_q = longint'($signed(field[11:0]));
        tone_i = longint'(tone_at(sample - delay, source, 0));
        tone_q = longint'(tone_at(sample - delay, source, 1));
        sum_i  = sum_i + gain_i * tone_i - gain_q * tone_q;
        sum_q  = sum_q + gain_i * tone_q + gain_q * tone_i;
      end
    end
    return {round_saturate(sum_i), round_saturate(sum_q)};
  endfunction

  function automatic int word_i(logic [27:0] word);
    return int'($signed(word[27:14]));
  endfunction

  function automatic int word_q(logic [27:0] word);
    return int'($signed(word[13:0]));
  endfunction

  function automatic void clear_image_zero();
    for (int line = 0; line < LINES; line++)
      for (int s = 0; s < SLOTS; s++) image_slot[0][line][s] = SLOT_OFF;
    image_known[0] = 1'b1;
    image_index[0] = 0;
  endfunction

  function automatic void push_pending(int edge_number, int image, bit unsure);
    if (pend_count == PENDING) begin
      fail("bench: pending swap queue full");
      return;
    end
    pend_apply[pend_count]  = edge_number + SWAP_K;
    pend_edge[pend_count]   = edge_number;
    pend_image[pend_count]  = image;
    pend_unsure[pend_count] = unsure;
    pend_count++;
  endfunction

  function automatic void pop_pending();
    for (int n = 1; n < pend_count; n++) begin
      pend_apply[n - 1]  = pend_apply[n];
      pend_edge[n - 1]   = pend_edge[n];
      pend_image[n - 1]  = pend_image[n];
      pend_unsure[n - 1] = pend_unsure[n];
    end
    pend_count--;
  endfunction

  function automatic void sb_strobe(int edge_number, int index, int state);
    if (state == IN_RESET || state == ASSERTING) return;
    if (unsure_open && edge_number - unsure_edge < 4 * SWAP_K) begin
      fail("bench: strobe before an unsure strobe was resolved");
      return;
    end
    if (state == RELEASING) begin
      unsure_open      = 1'b1;
      unsure_edge      = edge_number;
      unsure_index     = index;
      unsure_miss_new  = 1'b0;
      unsure_miss_old  = 1'b0;
      unsure_applied   = 1'b0;
      unsure_new_image = snapshot(index);
      exp_active_sure  = 1'b0;
      push_pending(edge_number, unsure_new_image, 1'b1);
      return;
    end
    if (edge_number - last_accept < SWAP_K) begin
      strobes_ignored++;
      if (exp_overrun < OVERRUN_MAX) exp_overrun++;
      return;
    end
    last_accept = edge_number;
    strobes_accepted++;
    push_pending(edge_number, snapshot(index), 1'b0);
    if (active_count < PENDING) begin
      active_at[active_count]    = edge_number + ACTIVE_DELAY;
      active_value[active_count] = index;
      active_count++;
    end
  endfunction

  // resolves an unsure strobe once the test knows whether it was accepted
  function automatic void sb_resolve(bit accepted);
    if (!unsure_open) return;
    unsure_open     = 1'b0;
    exp_active_sure = 1'b1;
    if (accepted) begin
      last_accept      = unsure_edge;
      exp_active_index = unsure_index;
      exp_active_valid = 1'b1;
      if (unsure_miss_new) fail("strobe reported accepted, but some output did not use its set");
    end else begin
      if (unsure_miss_old) fail("strobe reported ignored, but some output used its set");
    end
    for (int n = 0; n < pend_count; n++) begin
      if (pend_unsure[n]) begin
        pend_unsure[n] = 1'b0;
        if (!accepted) pend_image[n] = -1;
      end
    end
    if (unsure_applied) begin
      cur_image = accepted ? unsure_new_image : unsure_old_image;
      alt_image = -1;
    end
  endfunction

  function automatic void sb_sample(int edge_number, int sample);
    int state;
    int candidates [4];
    int count;
    bit [3:0] all_lines;
    int mismatches_before;

    if (sample < 0) return;

    // swaps due for this sample
    while (pend_count > 0 && pend_apply[0] <= sample) begin
      if (pend_unsure[0]) begin
        unsure_old_image = cur_image;
        unsure_applied   = 1'b1;
        alt_image        = cur_image;
        cur_image        = pend_image[0];
      end else if (pend_image[0] >= 0) begin
        cur_image = pend_image[0];
      end
      pop_pending();
    end

    // core reset as seen by the tile for this sample, whose set is used in
    // the cycle after its T0 edge and captured in SA at the edge after that
    state = state_ring[(sample + 2) % TONE_RING];
    if (state != IN_RESET && state_ring[(sample + 3) % TONE_RING] != RUN &&
        state_ring[(sample + 3) % TONE_RING] != RELEASING) state = ASSERTING;
    if (state == IN_RESET) begin
      cur_image = 0;
      alt_image = -1;
      while (pend_count > 0 && pend_edge[0] <= sample + 2) pop_pending();
    end

    candidates[0] = cur_image;
    count = 1;
    if (alt_image >= 0) begin
      candidates[count] = alt_image;
      count = count + 1;
    end
    if (state == ASSERTING && cur_image != 0) begin
      candidates[count] = 0;
      count = count + 1;
    end

    if (!sb_enable) return;
    if (!image_known[cur_image]) begin
      fail($sformatf("bench: set %0d became active with content the bench does not know", image_index[cur_image]));
      image_known[cur_image] = 1'b1;
    end

    all_lines = '1;
    mismatches_before = mismatches;
    for (int line = 0; line < LINES; line++) begin
      bit [3:0] matched;
      logic [27:0] expected;
      matched = '0;
      for (int c = 0; c < count; c++) begin
        expected = expect_word(line, candidates[c], sample);
        if (c == 0) expect_ring[(edge_number % DAC_RING) * LINES + line] = expected;
        if (expected == dac_now[line]) matched[c] = 1'b1;
      end
      all_lines = all_lines & matched;
      if (matched == '0) begin
        mismatches++;
        expected = expect_word(line, candidates[0], sample);
        fail($sformatf("dac_data%0d at edge %0d (input sample %0d): got I %0d Q %0d, expected I %0d Q %0d (set %0d, %0d candidates; own tones alone give I %0d Q %0d)",
                       line, edge_number, sample,
                       $signed(dac_now[line][27:14]), $signed(dac_now[line][13:0]),
                       $signed(expected[27:14]), $signed(expected[13:0]),
                       image_index[candidates[0]], count,
                       word_i(expect_word(line, 0, sample)), word_q(expect_word(line, 0, sample))));
      end
    end
    if (all_lines == '0 && mismatches_before == mismatches)
      fail($sformatf("lines use different sets at edge %0d", edge_number));
    if (alt_image >= 0) begin
      if (!all_lines[0]) unsure_miss_new = 1'b1;
      if (!all_lines[1]) unsure_miss_old = 1'b1;
    end
    if (count == 1 && all_lines[0]) samples_checked += LINES;
    if (measure) begin
      measure_edges++;
      if (count == 1 && all_lines[0]) measure_samples += LINES;
    end
  endfunction

  always @(posedge core_clk) begin : monitor
    int edge_number;
    int state;
    edge_number = now_edge();

    hist_i[edge_number % TONE_RING] = seq_tone_i;
    hist_q[edge_number % TONE_RING] = seq_tone_q;
    dac_now[0] = dac_data0;
    dac_now[1] = dac_data1;
    dac_now[2] = dac_data2;
    dac_now[3] = dac_data3;
    dac_now[4] = dac_data4;
    dac_now[5] = dac_data5;
    for (int line = 0; line < LINES; line++) dac_ring[(edge_number % DAC_RING) * LINES + line] = dac_now[line];

    state = core_state(edge_number);
    state_ring[edge_number % TONE_RING] = state;
    if (state == IN_RESET) begin
      last_accept      = -1000;
      exp_overrun      = 0;
      exp_active_index = 0;
      exp_active_valid = 1'b0;
      exp_active_sure  = 1'b1;
      active_count     = 0;
    end

    if (seq_set_strobe) sb_strobe(edge_number, int'(seq_set_index), state);

    if (active_count > 0 && active_at[0] <= edge_number) begin
      exp_active_index = active_value[0];
      exp_active_valid = 1'b1;
      for (int n = 1; n < active_count; n++) begin
        active_at[n - 1]    = active_at[n];
        active_value[n - 1] = active_value[n];
      end
      active_count--;
    end

    sb_sample(edge_number, edge_number - LATENCY);

    if (edge_number > watchdog) begin
      fail($sformatf("watchdog: test %s still running after %0d core edges", test_name, watchdog));
      finish_run();
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  bit write_outstanding   = 1'b0;
  bit read_outstanding    = 1'b0;
  bit write_busy          = 1'b0;
  bit read_busy           = 1'b0;
  int write_accept_edge   = -1;
  int write_response_edge = -1;
  int read_accept_edge    = -1;
  int read_response_edge  = -1;
  int write_valid_edge    = -1;
  int read_valid_edge     = -1;
  int last_gain_write     = -1000;
  int b_delay             = 0;
  int r_delay             = 0;
  int latency_worst [5];

  function automatic bit is_gain(logic [15:0] address);
    return address >= 16'h4000 && address < 16'h7000;
  endfunction

  // Response latency in fabric cycles from the handshake to the first VALID,
  // held to the maximum of its target. A core reset during the access lifts
  // the bound.
  function automatic void check_latency(bit write, logic [15:0] address, logic [1:0] response, int handshake,
                                        int first_valid);
    int cycles;
    int bound;
    int target;
    bit load;
    bit other_write;
    if (handshake < 0 || first_valid < 0) return;
    if (!core_rst_n || core_high_since > handshake - 2 * RELEASE_EDGES) return;
    cycles      = (first_valid - handshake) / 2;
    load        = last_accept >= handshake - 16 && last_accept <= first_valid;
    other_write = !write && last_gain_write >= handshake - 8 && last_gain_write <= handshake + 4;
    // a CAPTURE_CTRL write keeps its own bound when refused while armed
    if (write && address[15:2] == ADDR_CAPTURE[15:2]) begin
      target = 1;
      bound  = 3;
    end else if (response == DECERR || (write && response == SLVERR) || (!write && address < 16'h0100)) begin
      target = 0;
      bound  = 1;
    end else if (address < 16'h0100) begin
      target = 1;
      bound  = 3;
    end else if (address < 16'h2800) begin
      target = 4;
      bound  = 4;
    end else if (write) begin
      target = 2;
      bound  = load ? 4 : 3;
    end else begin
      target = 3;
      bound  = 4 + int'(load) + int'(other_write);
    end
    if (cycles > latency_worst[target]) latency_worst[target] = cycles;
    if (cycles > bound)
      fail($sformatf("%s of 0x%04h: response after %0d fabric cycles, at most %0d%s%s", write ? "write" : "read",
                     address, cycles, bound, load ? " (meeting a set load)" : "", other_write ? " (with a write)" : ""));
  endfunction

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] bytes,
                           output logic [1:0] response, output int outcome);
    int waited;
    int held;
    while (write_busy) @(negedge core_clk);
    write_busy          = 1'b1;
    response            = OKAY;
    outcome             = DONE;
    write_accept_edge   = -1;
    write_response_edge = -1;
    write_valid_edge    = -1;
    if (!at_negedge()) @(negedge core_clk);
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = bytes;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;

    waited = 0;
    forever begin
      @(posedge fabric_clk);
      if (!fabric_rst_n) begin
        outcome = DROPPED;
        break;
      end
      if (s_axi_awready && s_axi_wready) break;
      if (core_rst_n) waited++;
      if (waited > AXI_TIMEOUT) begin
        outcome = TIMEOUT;
        break;
      end
    end
    if (outcome == DONE) begin
      write_accept_edge = now_edge();
      if (is_gain(address)) last_gain_write = write_accept_edge;
    end
    @(negedge core_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    if (outcome == TIMEOUT) fail($sformatf("write to 0x%04h not accepted in %0d fabric cycles", address, AXI_TIMEOUT));

    if (outcome == DONE) begin
      write_outstanding = 1'b1;
      s_axi_bready      = (b_delay == 0);
      waited            = 0;
      held              = 0;
      forever begin
        @(posedge fabric_clk);
        if (!fabric_rst_n) begin
          outcome = DROPPED;
          break;
        end
        if (s_axi_bvalid && write_valid_edge < 0) write_valid_edge = now_edge();
        if (s_axi_bvalid && s_axi_bready) begin
          response            = s_axi_bresp;
          write_response_edge = now_edge();
          break;
        end
        if (core_rst_n) waited++;
        if (waited > AXI_TIMEOUT) begin
          outcome = TIMEOUT;
          fail($sformatf("no write response from 0x%04h in %0d fabric cycles", address, AXI_TIMEOUT));
          break;
        end
        if (s_axi_bvalid) begin
          held++;
          if (held >= b_delay) begin
            @(negedge core_clk);
            s_axi_bready = 1'b1;
          end
        end
      end
      @(negedge core_clk);
      s_axi_bready      = 1'b0;
      write_outstanding = 1'b0;
      if (outcome == DONE) check_latency(1'b1, address, response, write_accept_edge, write_valid_edge);
    end
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output int outcome);
    int waited;
    int held;
    while (read_busy) @(negedge core_clk);
    read_busy          = 1'b1;
    data               = '0;
    response           = OKAY;
    outcome            = DONE;
    read_accept_edge   = -1;
    read_response_edge = -1;
    read_valid_edge    = -1;
    if (!at_negedge()) @(negedge core_clk);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;

    waited = 0;
    forever begin
      @(posedge fabric_clk);
      if (!fabric_rst_n) begin
        outcome = DROPPED;
        break;
      end
      if (s_axi_arready) break;
      if (core_rst_n) waited++;
      if (waited > AXI_TIMEOUT) begin
        outcome = TIMEOUT;
        break;
      end
    end
    if (outcome == DONE) read_accept_edge = now_edge();
    @(negedge core_clk);
    s_axi_arvalid = 1'b0;
    if (outcome == TIMEOUT) fail($sformatf("read of 0x%04h not accepted in %0d fabric cycles", address, AXI_TIMEOUT));

    if (outcome == DONE) begin
      read_outstanding = 1'b1;
      s_axi_rready     = (r_delay == 0);
      waited           = 0;
      held             = 0;
      forever begin
        @(posedge fabric_clk);
        if (!fabric_rst_n) begin
          outcome = DROPPED;
          break;
        end
        if (s_axi_rvalid && read_valid_edge < 0) read_valid_edge = now_edge();
        if (s_axi_rvalid && s_axi_rready) begin
          data               = s_axi_rdata;
          response           = s_axi_rresp;
          read_response_edge = now_edge();
          break;
        end
        if (core_rst_n) waited++;
        if (waited > AXI_TIMEOUT) begin
          outcome = TIMEOUT;
          fail($sformatf("no read response from 0x%04h in %0d fabric cycles", address, AXI_TIMEOUT));
          break;
        end
        if (s_axi_rvalid) begin
          held++;
          if (held >= r_delay) begin
            @(negedge core_clk);
            s_axi_rready = 1'b1;
          end
        end
      end
      @(negedge core_clk);
      s_axi_rready     = 1'b0;
      read_outstanding = 1'b0;
      if (outcome == DONE) check_latency(1'b0, address, response, read_accept_edge, read_valid_edge);
    end
    read_busy = 1'b0;
  endtask

  // ==========================================================================
  // AXI4-Lite checks
  // ==========================================================================
  logic       last_bvalid = 1'b0;
  logic       last_bready = 1'b0;
  logic [1:0] last_bresp  = '0;
  logic       last_rvalid = 1'b0;
  logic       last_rready = 1'b0;
  logic [1:0] last_rresp  = '0;
  logic [31:0] last_rdata = '0;
  int         write_valid_run = 0;
  int         read_valid_run  = 0;

  always @(posedge fabric_clk) begin : axi_monitor
    int edge_number;
    edge_number = now_edge();

    if (!fabric_rst_n && edge_number - fabric_low_since >= 2 * FABRIC_ASSERT) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail("AXI READY or VALID high while the fabric domain is in reset");
    end

    if (fabric_rst_n && fabric_high_since > 0) begin
      if (s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_wready && write_valid_run == 0)
        fail("AWREADY in the first cycle of AWVALID");
      if (s_axi_arvalid && s_axi_arready && read_valid_run == 0)
        fail("ARREADY in the first cycle of ARVALID");
      if (core_surely_in_reset(edge_number)) begin
        if (s_axi_awready || s_axi_wready) fail("write channel ready while the core domain is in reset");
        if (s_axi_arvalid && s_axi_arready && is_store(s_axi_araddr))
          fail($sformatf("store read of 0x%04h accepted while the core domain is in reset", s_axi_araddr));
      end
      if (s_axi_awvalid && s_axi_wvalid && s_axi_awready != s_axi_wready)
        fail("AWREADY and WREADY not asserted together");
      if (s_axi_bvalid && !write_outstanding) fail("BVALID without an outstanding write");
      if (s_axi_awvalid && s_axi_awready && write_outstanding && !(s_axi_bvalid && s_axi_bready))
        fail("second write accepted before the first response");
      if (s_axi_arvalid && s_axi_arready && read_outstanding && !(s_axi_rvalid && s_axi_rready))
        fail("second read accepted before the first response");
      if (s_axi_rvalid && !read_outstanding) fail("RVALID without an outstanding read");
      if (last_bvalid && !last_bready && fabric_high_since < edge_number - 1 && (!s_axi_bvalid || s_axi_bresp != last_bresp))
        fail("BVALID or BRESP changed before BREADY");
      if (last_rvalid && !last_rready && fabric_high_since < edge_number - 1 &&
          (!s_axi_rvalid || s_axi_rresp != last_rresp || s_axi_rdata != last_rdata))
        fail("RVALID, RRESP or RDATA changed before RREADY");
    end

    write_valid_run = s_axi_awvalid && s_axi_wvalid && !(s_axi_awready && s_axi_wready) ? write_valid_run + 1 : 0;
    read_valid_run  = s_axi_arvalid && !s_axi_arready ? read_valid_run + 1 : 0;
    last_bvalid = s_axi_bvalid && fabric_rst_n;
    last_bready = s_axi_bready;
    last_bresp  = s_axi_bresp;
    last_rvalid = s_axi_rvalid && fabric_rst_n;
    last_rready = s_axi_rready;
    last_rresp  = s_axi_rresp;
    last_rdata  = s_axi_rdata;
  end

  // ==========================================================================
  // Register and store access
  // ==========================================================================
  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] bytes,
                              input logic [1:0] expected);
    logic [1:0] response;
    int outcome;
    axi_write(address, data, bytes, response, outcome);
    if (outcome == DONE && response != expected)
      fail($sformatf("write 0x%08h to 0x%04h: response %0d, expected %0d", data, address, response, expected));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [1:0] expected, output logic [31:0] data);
    logic [1:0] response;
    int outcome;
    axi_read(address, data, response, outcome);
    if (outcome == DONE && response != expected)
      fail($sformatf("read of 0x%04h: response %0d, expected %0d", address, response, expected));
    if (outcome == DONE && response != OKAY && data != 0)
      fail($sformatf("read of 0x%04h: error response with data 0x%08h", address, data));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    expect_read(address, OKAY, data);
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_register(address, data);
    if (data != expected) fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, expected));
  endtask

  task automatic check_swap_registers();
    wait_edges(12);
    check_register(ADDR_OVERRUN, 32'(exp_overrun), "STROBE_OVERRUN");
    if (exp_active_sure)
      check_register(ADDR_ACTIVE, {23'b0, exp_active_valid, 1'b0, 7'(exp_active_index)}, "ACTIVE_SET");
  endtask

  task automatic gain_write(input int line, input int word, input int half, input logic [31:0] value,
                            input logic [3:0] bytes);
    logic [1:0] response;
    int outcome;
    flight[line][word]++;
    axi_write(gain_address(line, word, half), value, bytes, response, outcome);
    if (outcome == DONE && response == OKAY) shadow_write(line, word, half, value, bytes);
    else begin
      shadow_forget(line, word, half, bytes);
      if (outcome == DONE) fail($sformatf("gain write line %0d word %0d half %0d: response %0d", line, word, half, response));
    end
    flight[line][word]--;
  endtask

  task automatic gain_check(input int line, input int word, input int half);
    logic [31:0] data;
    logic [1:0] response;
    int outcome;
    axi_read(gain_address(line, word, half), data, response, outcome);
    if (outcome != DONE) return;
    if (response != OKAY) begin
      fail($sformatf("gain read line %0d word %0d half %0d: response %0d", line, word, half, response));
      return;
    end
    if (((data ^ shadow_half(line, word, half)) & known_half(line, word, half)) != 0)
      fail($sformatf("gain read line %0d word %0d half %0d: 0x%08h, expected 0x%08h", line, word, half, data,
                     shadow_half(line, word, half)));
    shadow_write(line, word, half, data, 4'hF);
  endtask

  // near a reset the response may be an error and the word old or new
  task automatic gain_write_any(input int line, input int word, input int half, input logic [31:0] value);
    logic [1:0] response;
    int outcome;
    flight[line][word]++;
    axi_write(gain_address(line, word, half), value, 4'hF, response, outcome);
    if (outcome == DONE && response == OKAY) shadow_write(line, word, half, value, 4'hF);
    else shadow_forget(line, word, half, 4'hF);
    if (outcome == DONE && response != OKAY && response != SLVERR)
      fail($sformatf("gain write line %0d word %0d: response %0d", line, word, response));
    flight[line][word]--;
  endtask

  task automatic gain_check_any(input int line, input int word, input int half);
    logic [31:0] data;
    logic [1:0] response;
    int outcome;
    axi_read(gain_address(line, word, half), data, response, outcome);
    if (outcome != DONE) return;
    if (response == SLVERR) begin
      if (data != 0) fail($sformatf("gain read SLVERR with data 0x%08h", data));
      return;
    end
    if (response != OKAY) fail($sformatf("gain read line %0d word %0d: response %0d", line, word, response));
    else if (((data ^ shadow_half(line, word, half)) & known_half(line, word, half)) != 0)
      fail($sformatf("gain read line %0d word %0d half %0d: 0x%08h, expected 0x%08h", line, word, half, data,
                     shadow_half(line, word, half)));
    else shadow_write(line, word, half, data, 4'hF);
  endtask

  // ==========================================================================
  // Gain sets
  // ==========================================================================
  logic [29:0] set_fields [LINES][SLOTS];

  function automatic void random_set(bit all_active);
    for (int line = 0; line < LINES; line++)
      for (int s = 0; s < SLOTS; s++)
        set_fields[line][s] = make_slot(all_active ? random_range(0, TONES - 1) : random_range(0, 15),
                                        random_range(0, 3), int'(random_tone()), int'(random_tone()));
  endfunction

  function automatic void off_set();
    for (int line = 0; line < LINES; line++)
      for (int s = 0; s < SLOTS; s++) set_fields[line][s] = SLOT_OFF;
  endfunction

  task automatic write_set(input int index);
    for (int line = 0; line < LINES; line++)
      for (int s = 0; s < 4; s++) begin
        logic [29:0] field;
        field = s < SLOTS ? set_fields[line][s] : make_slot(random_range(0, 11), random_range(0, 3), 2047, -2048);
        gain_write(line, 2 * index + s / 2, s % 2, {2'(random32()), field}, 4'hF);
      end
  endtask

  // ==========================================================================
  // Capture
  // ==========================================================================
  function automatic logic [31:0] capture_control(int line_a, int line_b, int trigger, int stream, bit start);
    return {start, 15'b0, 4'(stream), 2'b0, 2'(trigger), 1'b0, 3'(line_b), 1'b0, 3'(line_a)};
  endfunction

  function automatic logic [27:0] dac_at(int edge_number, int line);
    if (line >= LINES) return '0;
    return dac_ring[(edge_number % DAC_RING) * LINES + line];
  endfunction

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int tries, input string what);
    logic [31:0] data;
    for (int n = 0; n < tries; n++) begin
      read_register(ADDR_STATUS, data);
      if ((data & mask) == value) return;
    end
    fail($sformatf("STATUS never showed %s (last 0x%08h)", what, data));
  endtask

  task automatic arm_capture(input int line_a, input int line_b, input int trigger, input int stream);
    expect_write(ADDR_CAPTURE, capture_control(line_a, line_b, trigger, stream, 1'b1), 4'hF, OKAY);
  endtask

  // words: 0 all 256, else the first and last eight and a few between
  task automatic check_capture(input int first_edge, input int line_a, input int line_b, input bit all_words);
    logic [31:0] data;
    logic [1:0] response;
    int outcome;
    if (now_edge() - first_edge > DAC_RING - 512) fail("bench: capture checked too late");
    for (int store = 0; store < 2; store++) begin
      int line;
      line = store == 0 ? line_a : line_b;
      for (int n = 0; n < CAPTURE_WORDS; n++) begin
        if (!all_words && n >= 8 && n < CAPTURE_WORDS - 8 && n % 37 != 0) continue;
        axi_read(16'((store == 0 ? ADDR_STORE_A : ADDR_STORE_B) + 4 * n), data, response, outcome);
        if (outcome != DONE) continue;
        if (response != OKAY) fail($sformatf("capture store %0d word %0d: response %0d", store, n, response));
        else if (data != {4'b0, dac_at(first_edge + n, line)})
          fail($sformatf("capture store %0d (line %0d) word %0d: 0x%08h, expected 0x%08h (DAC edge %0d)",
                         store, line, n, data, {4'b0, dac_at(first_edge + n, line)}, first_edge + n));
      end
    end
  endtask

  // ==========================================================================
  // Start and common steps
  // ==========================================================================
  // The pins start high and fall after a few edges, because an asynchronous
  // reset held low from time 0 gives a two-state simulator no falling edge.
  task automatic power_on();
    wait_edges(POWER_EDGES);
    core_rst_n       = 1'b0;
    fabric_rst_n     = 1'b0;
    core_low_since   = now_edge() + 1;
    fabric_low_since = now_edge() + 1;
    repeat (40) @(negedge core_clk);
    core_rst_n        = 1'b1;
    fabric_rst_n      = 1'b1;
    core_high_since   = now_edge() + 1;
    fabric_high_since = now_edge() + 1;
    wait_edges(RELEASE_EDGES + 8);
    sb_enable = 1'b1;
  endtask

  task automatic settle();
    wait_edges(RELEASE_EDGES + 8);
  endtask

  task automatic measure_latency(output int write_edges, output int read_edges);
    logic [31:0] data;
    logic [1:0] response;
    int outcome;
    write_edges = 0;
    read_edges  = 0;
    for (int n = 0; n < 3; n++) begin
      gain_write(0, 250, 0, random32(), 4'hF);
      if (write_response_edge - write_accept_edge > write_edges) write_edges = write_response_edge - write_accept_edge;
      axi_read(gain_address(0, 250, 0), data, response, outcome);
      if (read_response_edge - read_accept_edge > read_edges) read_edges = read_response_edge - read_accept_edge;
    end
    note($sformatf("AXI latency from handshake to response: write %0d, read %0d core edges",
                   write_edges, read_edges));
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================
  task automatic test_workload();
    int first_edge;
    int start_edge;
    int stop_edge;
    int line_a;
    int line_b;
    int period_ps;
    longint msps;
    bit traffic_done;

    watchdog = 60000;
    for (int index = 16; index < 24; index++) begin
      random_set(1'b1);
      write_set(index);
    end
    for (int index = 24; index < 26; index++) begin
      random_set(1'b0);
      write_set(index);
    end
    frame_random = 1'b1;
    strobe_next(16);
    wait_edges(20);

    measure      = 1'b1;
    start_edge   = now_edge();
    $display("FIGURE traffic_start_ns %0d", int'($realtime));
    traffic_done = 1'b0;
    line_a       = random_range(0, 5);
    line_b       = random_range(0, 5);
    fork
      begin : swaps
        for (int n = 0; n < 70; n++) begin
          strobe_next(random_range(16, 25));
          if (n % 9 == 4) begin
            wait_edges(random_range(0, SWAP_K - 3));
            strobe_next(random_range(16, 25));
          end
          wait_edges(random_range(SWAP_K, 160));
        end
      end
      begin : reads
        while (!traffic_done) begin
          int index;
          index = random_range(16, 25);
          gain_check(random_range(0, 5), 2 * index + random_range(0, 1), random_range(0, 1));
          wait_edges(2);
        end
      end
      begin : capture
        wait_edges(2000);
        arm_capture(line_a, line_b, TRIGGER_ALIGN, 0);
        wait_status(32'h6, 32'h2, 8, "armed");
        first_edge = now_edge() + 5;
        align_at(first_edge);
        wait_status(32'hE, 32'h8, 100, "done");
        check_capture(first_edge, line_a, line_b, 1'b1);
        traffic_done = 1'b1;
      end
    join
    stop_edge = now_edge();
    measure   = 1'b0;
    $display("FIGURE traffic_end_ns %0d", int'($realtime));
    frame_random = 1'b0;
    check_swap_registers();

    period_ps = int'(period_ns * 1000.0);
    msps = measure_edges == 0 ? 0 : (measure_samples * 1000000) / (measure_edges * longint'(period_ps));
    note($sformatf("workload: %0d edges (%0d to %0d), %0d samples checked, %0d swaps accepted, %0d ignored",
                   measure_edges, start_edge, stop_edge, measure_samples, strobes_accepted, strobes_ignored));
    $display("FIGURE msps %0d", msps);
    if (msps < 800) fail($sformatf("throughput %0d MS/s, below 800", msps));
  endtask

  // ==========================================================================
  // Test: latency
  // ==========================================================================
  task automatic test_latency();
    int base;
    int slot_latency [LINES][SLOTS];
    int own_latency  [LINES];

    watchdog = 30000;
    for (int round = 0; round < 4; round++) begin
      for (int line = 0; line < LINES; line++)
        for (int s = 0; s < SLOTS; s++)
          set_fields[line][s] = make_slot((2 * line + 2 + s) % TONES, (s + round) % 4, 1024, 0);
      write_set(40 + round);
    end

    for (int round = 0; round < 4; round++) begin
      strobe_next(40 + round);
      wait_edges(16);
      tone_mode = TONES_HOLD;
      @(negedge core_clk);
      zero_tones();
      base = now_edge() + 12;
      for (int k = 0; k < TONES; k++) begin
        until_edge(base + 16 * k);
        seq_tone_i[12*k +: 12] = 12'd1024;
        seq_tone_q[12*k +: 12] = -12'sd1024;
        @(negedge core_clk);
        zero_tones();
      end
      wait_edges(20);
      tone_mode = TONES_RANDOM;

      for (int line = 0; line < LINES; line++) begin
        own_latency[line] = -1;
        for (int s = 0; s < SLOTS; s++) slot_latency[line][s] = -1;
      end
      for (int k = 0; k < TONES; k++) begin
        int presented;
        presented = base + 16 * k;
        for (int line = 0; line < LINES; line++) begin
          int expected_edges [5];
          int count;
          count = 0;
          if (k / 2 == line) begin
            expected_edges[count] = LATENCY;
            count = count + 1;
          end
          for (int s = 0; s < SLOTS; s++)
            if ((2 * line + 2 + s) % TONES == k) begin
              expected_edges[count] = LATENCY + (s + round) % 4;
              count = count + 1;
            end
          for (int offset = 0; offset < 16; offset++) begin
            bit want;
            bit seen;
            want = 1'b0;
            for (int n = 0; n < count; n++) if (expected_edges[n] == offset) want = 1'b1;
            seen = dac_at(presented + offset, line) != 0;
            if (seen != want)
              fail($sformatf("latency round %0d: line %0d, impulse on tone %0d at edge %0d: output %s at offset %0d",
                             round, line, k, presented, seen ? "present" : "missing", offset));
            if (seen && want) begin
              if (k / 2 == line && offset == LATENCY) own_latency[line] = offset;
              for (int s = 0; s < SLOTS; s++)
                if ((2 * line + 2 + s) % TONES == k && offset == LATENCY + (s + round) % 4)
                  slot_latency[line][s] = offset - (s + round) % 4;
            end
          end
        end
      end
      for (int line = 0; line < LINES; line++) begin
        if (own_latency[line] != LATENCY) fail($sformatf("line %0d own tone latency %0d", line, own_latency[line]));
        for (int s = 0; s < SLOTS; s++)
          if (slot_latency[line][s] != LATENCY)
            fail($sformatf("line %0d slot %0d delay %0d: latency %0d + delay", line, s, (s + round) % 4,
                           slot_latency[line][s]));
      end
      note($sformatf("latency round %0d: every line, own tones and slots at delay (slot + %0d) mod 4 checked",
                     round, round));
    end
  endtask

  // ==========================================================================
  // Test: swap
  // ==========================================================================
  task automatic test_swap();
    int start;
    int overrun_before;
    int first_accepted;
    logic [31:0] data;

    watchdog = 140000;
    for (int index = 1; index <= 4; index++) begin
      random_set(1'b1);
      write_set(index);
    end

    // spacings of K and more, every line on the same sample
    for (int n = 0; n < 8; n++) begin
      strobe_next(1 + n % 4);
      wait_edges(SWAP_K - 2 + random_range(0, 6));
    end
    start = now_edge() + 2;
    for (int n = 0; n < 4; n++) strobe_at(start + SWAP_K * n, 4 - n);
    check_swap_registers();

    // strobes closer than K
    overrun_before = exp_overrun;
    start = now_edge() + 2;
    strobe_at(start, 1);
    strobe_at(start + 1, 2);
    strobe_at(start + 3, 3);
    strobe_at(start + 6, 4);
    strobe_at(start + 7, 2);
    strobe_at(start + 13, 3);
    strobe_at(start + 14, 4);
    check_swap_registers();
    if (exp_overrun != overrun_before + 4) fail($sformatf("bench: expected 4 more overruns, model has %0d", exp_overrun));

    // strobe during a fabric reset is served
    start = now_edge() + 2;
    fork
      fabric_reset_at(start, 16);
      strobe_at(start + 9, 1);
    join
    settle();
    check_swap_registers();

    // strobes while the core domain is in reset
    start = now_edge() + 2;
    fork
      core_reset_at(start, 24);
      for (int n = ASSERT_EDGES; n < 24; n += 3) strobe_at(start + n, 1 + n % 4);
    join
    settle();
    check_swap_registers();
    check_register(ADDR_OVERRUN, 0, "STROBE_OVERRUN after reset");
    check_register(ADDR_ACTIVE, 0, "ACTIVE_SET after reset");

    // strobe around the end of a core reset (L4)
    first_accepted = -1;
    for (int offset = -3; offset <= RELEASE_EDGES + 2; offset++) begin
      start = now_edge() + 2;
      fork
        core_reset_at(start, ASSERT_EDGES);
        strobe_at(start + ASSERT_EDGES + offset, 3);
      join
      wait_edges(ACTIVE_DELAY + 6);
      read_register(ADDR_ACTIVE, data);
      if (data[8] && data[6:0] != 3) fail($sformatf("ACTIVE_SET 0x%08h after a strobe of set 3", data));
      sb_resolve(data[8]);
      if (data[8] && first_accepted < 0) first_accepted = offset;
      if (!data[8] && first_accepted >= 0)
        fail($sformatf("strobe %0d edges after the release ignored, one %0d edges after accepted", offset, first_accepted));
      if (offset < 0 && data[8]) fail($sformatf("strobe accepted while core_rst_n was low (%0d)", offset));
      check_swap_registers();
      wait_edges(random_range(0, 5));
    end
    if (first_accepted != CORE_FIRST_STROBE)
      fail($sformatf("first strobe accepted %0d edges after core_rst_n rises, expected %0d", first_accepted, CORE_FIRST_STROBE));

    // overrun count saturates
    start = now_edge() + 2;
    until_edge(start);
    seq_set_strobe = 1'b1;
    for (int n = 0; n < SWAP_K * 10930; n++) begin
      seq_set_index = 7'(1 + n % 4);
      @(negedge core_clk);
    end
    seq_set_strobe = 1'b0;
    check_swap_registers();
    if (exp_overrun != OVERRUN_MAX) fail("bench: overrun model did not saturate");
    start = now_edge() + 2;
    core_reset_at(start, ASSERT_EDGES);
    settle();
    check_register(ADDR_OVERRUN, 0, "STROBE_OVERRUN after reset");
  endtask

  // ==========================================================================
  // Test: arithmetic vectors from the reference model
  // ==========================================================================
  logic [31:0]  case_info  [4];
  logic [63:0]  case_sets  [MAX_SETS];
  logic [287:0] case_tones [MAX_SAMPLES];
  logic [167:0] case_dac   [MAX_SAMPLES];

  task automatic test_arith();
    int cases;
    int block;
    int samples;
    int first;
    int model_mismatches;

    watchdog = 80000;
    $readmemh("tests/cases/arith_info.hex", case_info);
    $readmemh("tests/cases/arith_sets.hex", case_sets);
    $readmemh("tests/cases/arith_tones.hex", case_tones);
    $readmemh("tests/cases/arith_dac.hex", case_dac);
    cases   = int'(case_info[0]);
    block   = int'(case_info[1]);
    samples = int'(case_info[3]);
    if (cases < 2) fail("no vector cases read from tests/cases");
    if (int'(case_info[2]) != SLOTS) fail("vector files were made for another slot count");
    if (samples > MAX_SAMPLES || cases * LINES * 2 > MAX_SETS || cases > 128 || samples != cases * block)
      fail("vector files do not fit the bench");

    for (int number = 1; number < cases; number++)
      for (int line = 0; line < LINES; line++)
        for (int w = 0; w < 2; w++)
          for (int half = 0; half < 2; half++) begin
            logic [63:0] word;
            word = case_sets[(number * LINES + line) * 2 + w];
            gain_write(line, 2 * number + w, half, half ? word[63:32] : word[31:0], 4'hF);
          end

    tone_mode = TONES_HOLD;
    @(negedge core_clk);
    first = now_edge() + 1;
    for (int n = 0; n < samples; n++) begin
      {seq_tone_q, seq_tone_i} = case_tones[n];
      seq_set_strobe = 1'b0;
      if ((n + SWAP_K) % block == 0 && (n + SWAP_K) / block >= 1 && (n + SWAP_K) / block < cases) begin
        seq_set_strobe = 1'b1;
        seq_set_index  = 7'((n + SWAP_K) / block);
      end
      @(negedge core_clk);
    end
    seq_set_strobe = 1'b0;
    tone_mode = TONES_RANDOM;
    wait_edges(LATENCY + 4);

    model_mismatches = 0;
    for (int n = 0; n < samples; n++) begin
      for (int line = 0; line < LINES; line++) begin
        logic [27:0] expected;
        logic [27:0] scoreboard;
        expected   = case_dac[n][28*line +: 28];
        scoreboard = expect_ring[((first + n + LATENCY) % DAC_RING) * LINES + line];
        if (dac_at(first + n + LATENCY, line) != expected)
          fail($sformatf("vector sample %0d line %0d: dac 0x%07h, model 0x%07h", n, line,
                         dac_at(first + n + LATENCY, line), expected));
        if (scoreboard != expected) model_mismatches++;
      end
    end
    if (model_mismatches != 0)
      fail($sformatf("bench scoreboard and reference model disagree on %0d words", model_mismatches));
    note($sformatf("%0d vector cases, %0d samples in %0d lines compared with the model and the scoreboard",
                   cases - 1, samples, LINES));

    for (int number = 1; number < cases; number += 7)
      for (int line = 0; line < LINES; line++) gain_check(line, 2 * number + 1, 1);
  endtask

  // ==========================================================================
  // Test: review findings O1, O2 and L6
  // ==========================================================================
  task automatic test_review();
    int start;
    int write_edges;
    int read_edges;
    int worst_write;
    int worst_read;
    logic [31:0] data;
    logic [1:0] response;
    int outcome;
    logic [1:0] write_response;
    int write_outcome;
    int o2_low;
    int o2_high;

    watchdog = 120000;
    o2_low  = 1000;
    o2_high = -1000;

    // O1: the only delayed slot at delay 3 or 2, taps gated before the swap
    for (int variant = 0; variant < 4; variant++) begin
      int tone;
      int delay;
      int position;
      tone     = variant == 0 ? 5 : variant == 1 ? 7 : variant == 2 ? 9 : 2;
      delay    = variant % 2 == 0 ? 3 : 2;
      position = variant == 0 ? 2 : variant == 1 ? 2 : variant == 2 ? 0 : 1;
      for (int line = 0; line < LINES; line++)
        for (int s = 0; s < SLOTS; s++)
          set_fields[line][s] = s == position ? make_slot(tone, delay, 2047, -2048)
                                              : make_slot((tone + 1 + s) % TONES, 0, random_range(-2048, 2047), 0);
      write_set(50 + variant);
    end
    for (int line = 0; line < LINES; line++)
      for (int s = 0; s < SLOTS; s++) set_fields[line][s] = make_slot(5, 0, 1000, 1000);
    write_set(54);
    for (int variant = 0; variant < 4; variant++) begin
      start = now_edge() + 2;
      core_reset_at(start, ASSERT_EDGES);
      settle();
      wait_edges(20);
      strobe_next(50 + variant);
      wait_edges(40);
    end
    strobe_next(54);
    wait_edges(60);
    strobe_next(50);
    wait_edges(40);
    strobe_next(54);
    wait_edges(200);
    strobe_next(50);
    wait_edges(20);
    note("O1: delay 3 and delay 2 slots swapped in with their taps gated");

    // Every slot of every line at delay 3 on each tone in turn, swapped in
    // from the empty set and out to it or to a set on other tones, so the
    // taps of the outgoing set must keep filling while the next is pending.
    for (int k = 0; k < TONES; k++) begin
      for (int line = 0; line < LINES; line++)
        for (int s = 0; s < SLOTS; s++)
          set_fields[line][s] = make_slot((k + 3 * s) % TONES, 3, random_range(-2048, 2047), random_range(-2048, 2047));
      write_set(100 + k);
    end
    off_set();
    write_set(99);
    for (int k = 0; k < TONES; k++) begin
      strobe_next(100 + k);
      wait_edges(SWAP_K + random_range(0, 3));
      strobe_next(99);
      wait_edges(SWAP_K + random_range(0, 3));
    end
    for (int k = 0; k < TONES; k++) begin
      strobe_next(100 + k);
      wait_edges(SWAP_K + random_range(0, 3));
    end
    note("O1: delay 3 in every slot on every tone, swapped in from and out to other sets");

    // Slots of one line on the same tone, the longest delay in an earlier
    // slot, so the shorter delay of a later slot must not stop the taps
    // that the earlier slot reads.
    for (int k = 0; k < TONES; k++)
      for (int pattern = 0; pattern < 2; pattern++) begin
        for (int line = 0; line < LINES; line++)
          for (int s = 0; s < SLOTS; s++) begin
            int delay;
            delay = pattern == 0 ? (s == 0 ? 3 : 0) : (s == 0 ? 1 : s == 1 ? 3 : 0);
            set_fields[line][s] = delay == 3 ? make_slot(k, 3, 2047, -2048)
                                             : make_slot(k, delay, random_range(-2048, 2047), random_range(-2048, 2047));
          end
        write_set(62 + 2 * k + pattern);
      end
    for (int k = 0; k < TONES; k++) begin
      strobe_next(62 + 2 * k);
      wait_edges(SWAP_K + 12);
      strobe_next(62 + 2 * k + 1);
      wait_edges(SWAP_K + 12);
      strobe_next(99);
      wait_edges(SWAP_K + random_range(0, 3));
    end
    note("O1: slots sharing a tone at delays 3, 0, 0 and 1, 3, 0 on every tone");

    // O2: strobe one and two core cycles after a granted AXI read
    random_set(1'b1);
    write_set(60);
    random_set(1'b1);
    write_set(61);
    measure_latency(write_edges, read_edges);
    for (int line = 0; line < LINES; line += 5)
      for (int offset = -2; offset <= read_edges + 4; offset++) begin
        int word;
        word = random_range(0, 59);
        gain_write(line, word, offset & 1, random32(), 4'hF);
        wait_edges(4);
        start = future_fabric_edge();
        fork
          begin
            until_edge(start);
            axi_read(gain_address(line, word, offset & 1), data, response, outcome);
          end
          strobe_at(start + offset, 60 + (offset & 1));
        join
        if (read_accept_edge >= 0) begin
          if (start + offset - read_accept_edge < o2_low) o2_low = start + offset - read_accept_edge;
          if (start + offset - read_accept_edge > o2_high) o2_high = start + offset - read_accept_edge;
        end
        if (outcome == DONE && (response != OKAY || data != shadow_half(line, word, offset & 1)))
          fail($sformatf("O2: read of line %0d word %0d with a strobe %0d edges after its handshake: 0x%08h resp %0d, expected 0x%08h",
                         line, word, offset, data, response, shadow_half(line, word, offset & 1)));
        wait_edges(SWAP_K);
      end
    note($sformatf("O2: strobes from %0d to %0d edges after the read handshake, in both phases of fabric_clk", o2_low, o2_high));
    if (o2_low > -1 || o2_high < read_edges) fail("O2: strobe offsets do not span the read");

    // L6: read and write together on one gain SRAM during a strobe
    worst_write = 0;
    worst_read  = 0;
    for (int offset = -4; offset <= write_edges + 4; offset++) begin
      int line;
      int write_word;
      int read_word;
      int half;
      logic [31:0] value;
      logic [31:0] expected;
      line       = random_range(0, 5);
      write_word = random_range(0, 59);
      read_word  = offset % 3 == 0 ? write_word : random_range(0, 59);
      half       = random_range(0, 1);
      value      = random32();
      gain_check(line, read_word, half);
      expected   = read_word == write_word ? value : shadow_half(line, read_word, half);
      start      = future_fabric_edge();
      flight[line][write_word]++;
      fork
        begin
          until_edge(start);
          axi_write(gain_address(line, write_word, half), value, 4'hF, write_response, write_outcome);
        end
        begin
          until_edge(start);
          axi_read(gain_address(line, read_word, half), data, response, outcome);
        end
        strobe_at(start + offset, 60 + (offset & 1));
      join
      flight[line][write_word]--;
      if (write_outcome == DONE && write_response == OKAY) shadow_write(line, write_word, half, value, 4'hF);
      else fail($sformatf("L6: write response %0d", write_response));
      if (outcome == DONE && (response != OKAY || data != expected))
        fail($sformatf("L6: read line %0d word %0d (write to word %0d) with strobe at %0d: 0x%08h, expected 0x%08h",
                       line, read_word, write_word, offset, data, expected));
      if (write_response_edge - write_accept_edge > worst_write) worst_write = write_response_edge - write_accept_edge;
      if (read_response_edge - read_accept_edge > worst_read) worst_read = read_response_edge - read_accept_edge;
      gain_check(line, write_word, half);
      wait_edges(SWAP_K);
    end
    if (worst_write > write_edges + 4 || worst_read > read_edges + 4)
      fail($sformatf("L6: latency during a load write %0d read %0d edges, quiet %0d and %0d, more than 3 core cycles of wait",
                     worst_write, worst_read, write_edges, read_edges));
    note($sformatf("L6: latency during loads write %0d read %0d core edges (quiet %0d, %0d)",
                   worst_write, worst_read, write_edges, read_edges));
  endtask

  // ==========================================================================
  // Test: resets during accesses (L1, L3, second review 1 and 2)
  // ==========================================================================
  int          target_word  [256];
  int          target_half  [256];
  logic [31:0] target_old   [256];
  logic [31:0] target_new   [256];
  bit          target_must  [256];
  int          targets      = 0;

  task automatic add_target(input int word, input int half, input logic [31:0] old_value, input logic [31:0] new_value,
                            input bit must_be_new);
    target_word[targets] = word;
    target_half[targets] = half;
    target_old[targets]  = old_value;
    target_new[targets]  = new_value;
    target_must[targets] = must_be_new;
    targets++;
  endtask

  // reads back every word of a line: targets old or new, every other word unchanged
  task automatic check_line(input int line, input logic [63:0] original [256]);
    logic [31:0] data;
    logic [1:0] response;
    int outcome;
    for (int word = 0; word < 256; word++)
      for (int half = 0; half < 2; half++) begin
        bit target;
        bit allowed;
        logic [31:0] previous;
        axi_read(gain_address(line, word, half), data, response, outcome);
        if (outcome != DONE || response != OKAY) begin
          fail($sformatf("line %0d readback word %0d: response %0d", line, word, response));
          continue;
        end
        previous = half ? original[word][63:32] : original[word][31:0];
        target  = 1'b0;
        allowed = data == previous;
        for (int n = 0; n < targets; n++)
          if (target_word[n] == word && target_half[n] == half) begin
            target  = 1'b1;
            allowed = target_must[n] ? data == target_new[n] : (data == target_old[n] || data == target_new[n]);
          end
        if (!allowed)
          fail($sformatf("line %0d word %0d half %0d reads 0x%08h after resets (%s)", line, word, half, data,
                         target ? "written word, neither allowed value" : $sformatf("never written, was 0x%08h", previous)));
        shadow_write(line, word, half, data, 4'hF);
      end
  endtask

  task automatic learn_line(input int line, output logic [63:0] original [256]);
    for (int word = 0; word < 256; word++) begin
      gain_check(line, word, 0);
      gain_check(line, word, 1);
      original[word] = shadow[line][word];
    end
  endtask

  task automatic test_access_reset();
    logic [63:0] original [256];
    int write_edges;
    int read_edges;
    int start;
    int word;
    int half;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] data;
    logic [1:0] response;
    int outcome;
    int outcomes [2];

    watchdog = 200000;
    outcomes = '{0, 0};
    measure_latency(write_edges, read_edges);
    learn_line(2, original);
    targets = 0;

    // L1 and L3: core reset in each cycle of a write
    for (int offset = -2; offset <= write_edges + 4; offset++) begin
      word      = targets;
      half      = offset & 1;
      value     = random32();
      old_value = shadow_half(2, word, half);
      start     = future_fabric_edge();
      flight[2][word]++;
      fork
        begin
          until_edge(start);
          axi_write(gain_address(2, word, half), value, 4'hF, response, outcome);
        end
        core_reset_at(start + offset, ASSERT_EDGES);
      join
      flight[2][word]--;
      if (outcome != DONE) fail($sformatf("L1: write with core reset at %0d got no response", offset));
      else if (response != OKAY && response != SLVERR)
        fail($sformatf("L1: write with core reset at %0d: response %0d", offset, response));
      add_target(word, half, old_value, value, response == OKAY && outcome == DONE);
      shadow_forget(2, word, half, 4'hF);
      if (outcome == DONE) outcomes[response == OKAY ? 0 : 1]++;
      settle();
    end
    note($sformatf("L1: writes met a core reset: %0d OKAY, %0d SLVERR", outcomes[0], outcomes[1]));
    outcomes = '{0, 0};

    // L1: core reset in each cycle of a read
    for (int offset = -2; offset <= read_edges + 4; offset++) begin
      word  = 128 + random_range(0, 120);
      half  = offset & 1;
      start = future_fabric_edge();
      fork
        begin
          until_edge(start);
          axi_read(gain_address(2, word, half), data, response, outcome);
        end
        core_reset_at(start + offset, ASSERT_EDGES);
      join
      if (outcome != DONE) fail($sformatf("L1: read with core reset at %0d got no response", offset));
      else if (!(response == OKAY && data == (half ? original[word][63:32] : original[word][31:0])) &&
               !(response == SLVERR && data == 0))
        fail($sformatf("L1: read with core reset at %0d: response %0d data 0x%08h", offset, response, data));
      if (outcome == DONE) outcomes[response == OKAY ? 0 : 1]++;
      settle();
    end
    note($sformatf("L1: reads met a core reset: %0d OKAY, %0d SLVERR", outcomes[0], outcomes[1]));
    outcomes = '{0, 0};

    // L1: CAPTURE_CTRL write refused while armed, core reset in each cycle.
    // Accepted before core_rst_n rises it ends with SLVERR whether the core
    // refused it or the reset ended it; accepted after, it is performed.
    for (int offset = -2; offset <= write_edges + 6; offset++) begin
      logic [31:0] control;
      bit          after;
      control = capture_control(3, 4, TRIGGER_NEVER, 13, 1'b0);
      arm_capture(0, 1, TRIGGER_NEVER, 0);
      wait_status(32'h6, 32'h2, 8, "armed");
      start = future_fabric_edge();
      fork
        begin
          until_edge(start);
          axi_write(ADDR_CAPTURE, control, 4'hF, response, outcome);
        end
        core_reset_at(start + offset, ASSERT_EDGES);
      join
      after = write_accept_edge >= core_high_since;
      if (outcome != DONE) fail($sformatf("L1: CAPTURE_CTRL write with core reset at %0d got no response", offset));
      else if (response != (after ? OKAY : SLVERR))
        fail($sformatf("L1: CAPTURE_CTRL write while armed, accepted at edge %0d with core_rst_n low from %0d to %0d: response %0d",
                       write_accept_edge, core_low_since, core_high_since, response));
      if (outcome == DONE) outcomes[after ? 0 : 1]++;
      settle();
      check_register(ADDR_CAPTURE, after ? control : 32'h0, "CAPTURE_CTRL after a write that met a core reset");
      check_register(ADDR_STATUS, 32'h0, "STATUS after a write that met a core reset");
    end
    note($sformatf("L1: CAPTURE_CTRL writes refused while armed met a core reset: %0d accepted after it, %0d SLVERR",
                   outcomes[0], outcomes[1]));

    // second review 1: core reset just before an edge while a load read and an AXI write wait
    for (int offset = 0; offset <= 8; offset++) begin
      word      = targets;
      half      = offset & 1;
      value     = random32();
      old_value = shadow_half(2, word, half);
      random_set(1'b1);
      write_set(120 + offset % 4);
      for (int w = 240; w < 248; w++) original[w] = shadow[2][w];
      start = future_fabric_edge();
      flight[2][word]++;
      fork
        begin
          until_edge(start);
          axi_write(gain_address(2, word, half), value, 4'hF, response, outcome);
        end
        strobe_at(start + 1, 120 + offset % 4);
        core_reset_late_at(start + 1 + offset, ASSERT_EDGES);
      join
      flight[2][word]--;
      if (outcome != DONE || (response != OKAY && response != SLVERR))
        fail($sformatf("review case 1: write with load and reset at %0d: outcome %0d response %0d", offset, outcome, response));
      add_target(word, half, old_value, value, response == OKAY && outcome == DONE);
      shadow_forget(2, word, half, 4'hF);
      settle();
    end

    // L1: core reset in each cycle of a read and a write that wait for a set
    // load. The wait moves their completion to the other phase of fabric_clk,
    // which the idle accesses above never reach.
    outcomes = '{0, 0};
    for (int phase = 0; phase < 2; phase++)
      for (int offset = -2; offset <= read_edges + 8; offset++) begin
        int read_word;
        logic [31:0] expected;
        logic [1:0] write_response;
        int write_outcome;
        word      = targets;
        half      = offset & 1;
        read_word = 128 + random_range(0, 100);
        value     = random32();
        old_value = shadow_half(2, word, half);
        expected  = shadow_half(2, read_word, half);
        start     = future_fabric_edge();
        flight[2][word]++;
        fork
          begin
            until_edge(start);
            axi_write(gain_address(2, word, half), value, 4'hF, write_response, write_outcome);
          end
          begin
            until_edge(start);
            axi_read(gain_address(2, read_word, half), data, response, outcome);
          end
          strobe_at(start + 2 * phase, 120 + offset % 4);
          core_reset_at(start + offset, ASSERT_EDGES);
        join
        flight[2][word]--;
        if (write_outcome != DONE || (write_response != OKAY && write_response != SLVERR))
          fail($sformatf("L1: write meeting a load with core reset at %0d: outcome %0d response %0d",
                         offset, write_outcome, write_response));
        add_target(word, half, old_value, value, write_response == OKAY && write_outcome == DONE);
        shadow_forget(2, word, half, 4'hF);
        if (outcome != DONE) fail($sformatf("L1: read meeting a load with core reset at %0d got no response", offset));
        else if (!(response == OKAY && data == expected) && !(response == SLVERR && data == 0))
          fail($sformatf("L1: read of word %0d meeting a load with core reset at %0d: response %0d data 0x%08h, expected 0x%08h",
                         read_word, offset, response, data, expected));
        if (outcome == DONE) outcomes[response == OKAY ? 0 : 1]++;
        settle();
      end
    note($sformatf("L1: reads meeting a set load met a core reset: %0d OKAY, %0d SLVERR", outcomes[0], outcomes[1]));
    check_line(2, original);
    note($sformatf("L1, L3 and review case 1: %0d writes met a core reset, line 2 read back in full", targets));

    // L1 and second review 2: fabric reset in each cycle of a write
    learn_line(3, original);
    targets = 0;
    for (int offset = -2; offset <= write_edges + 6; offset++) begin
      logic [31:0] later;
      word      = targets;
      half      = offset & 1;
      value     = random32();
      old_value = shadow_half(3, word, half);
      start     = future_fabric_edge();
      flight[3][word]++;
      fork
        begin
          until_edge(start);
          axi_write(gain_address(3, word, half), value, 4'hF, response, outcome);
        end
        fabric_reset_at(start + offset, 16);
      join
      flight[3][word]--;
      if (outcome == DONE && response != OKAY) fail($sformatf("L1: write before a fabric reset: response %0d", response));
      add_target(word, half, old_value, value, 1'b0);
      shadow_forget(3, word, half, 4'hF);

      // the next write is performed, and nothing replays the dropped one
      later = random32();
      gain_write(3, word, half, later, 4'hF);
      target_new[targets - 1]  = later;
      target_old[targets - 1]  = later;
      target_must[targets - 1] = 1'b1;
      wait_edges(30);
      gain_check(3, word, half);
    end

    // L1: fabric reset in each cycle of a read
    for (int offset = -2; offset <= read_edges + 6; offset++) begin
      int other;
      word  = 128 + random_range(0, 60);
      other = 192 + random_range(0, 60);
      start = future_fabric_edge();
      fork
        begin
          until_edge(start);
          axi_read(gain_address(3, word, 0), data, response, outcome);
        end
        fabric_reset_at(start + offset, 16);
      join
      if (outcome == DONE && (response != OKAY || data != original[word][31:0]))
        fail($sformatf("L1: read before a fabric reset at %0d: response %0d data 0x%08h", offset, response, data));
      gain_check(3, other, 1);
    end
    check_line(3, original);
    note("L1 and review case 2: fabric reset in each cycle of a write and a read");

    // a performed access keeps its response while the master stalls it across a core reset
    b_delay = 24;
    r_delay = 24;
    for (int offset = write_edges; offset <= write_edges + 24; offset += 3) begin
      word  = 64 + offset;
      value = random32();
      start = future_fabric_edge();
      flight[3][word]++;
      fork
        begin
          until_edge(start);
          axi_write(gain_address(3, word, 0), value, 4'hF, response, outcome);
        end
        core_reset_at(start + offset, ASSERT_EDGES);
      join
      flight[3][word]--;
      if (outcome != DONE || response != OKAY)
        fail($sformatf("write stalled on B across a core reset at %0d: outcome %0d response %0d", offset, outcome, response));
      else shadow_write(3, word, 0, value, 4'hF);
      settle();
      start = future_fabric_edge();
      fork
        begin
          until_edge(start);
          axi_read(gain_address(3, word, 0), data, response, outcome);
        end
        core_reset_at(start + offset + 2, ASSERT_EDGES);
      join
      if (outcome != DONE || response != OKAY || data != value)
        fail($sformatf("read stalled on R across a core reset at %0d: response %0d data 0x%08h, expected 0x%08h",
                       offset + 2, response, data, value));
      settle();
    end

    // an access ended by a core reset keeps its response while stalled past the release
    for (int offset = -2; offset <= read_edges; offset++) begin
      word      = 100 + offset + 2;
      value     = random32();
      old_value = shadow_half(3, word, 1);
      start     = future_fabric_edge();
      flight[3][word]++;
      fork
        begin
          until_edge(start);
          axi_write(gain_address(3, word, 1), value, 4'hF, response, outcome);
        end
        core_reset_at(start + offset, ASSERT_EDGES);
      join
      flight[3][word]--;
      if (outcome != DONE || (response != OKAY && response != SLVERR))
        fail($sformatf("stalled write with a core reset at %0d: outcome %0d response %0d", offset, outcome, response));
      if (response == OKAY) shadow_write(3, word, 1, value, 4'hF);
      else shadow_forget(3, word, 1, 4'hF);
      settle();
      gain_check(3, word, 1);
      if (shadow_half(3, word, 1) != value && shadow_half(3, word, 1) != old_value)
        fail("stalled write with a core reset: word neither old nor new");
      start = future_fabric_edge();
      fork
        begin
          until_edge(start);
          axi_read(gain_address(3, word, 1), data, response, outcome);
        end
        core_reset_at(start + offset, ASSERT_EDGES);
      join
      if (outcome != DONE || !((response == OKAY && data == shadow_half(3, word, 1)) || (response == SLVERR && data == 0)))
        fail($sformatf("stalled read with a core reset at %0d: response %0d data 0x%08h", offset, response, data));
      settle();
    end
    b_delay = 0;
    r_delay = 0;
    note("responses stalled by the master across a core reset and its release keep their value");
  endtask

  // ==========================================================================
  // Test: store accesses around resets (L5, second review 3, mid-traffic)
  // ==========================================================================
  task automatic test_store_reset();
    int start;
    int first_edge;
    int line_a;
    int line_b;
    int length;
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] response;
    int outcome;

    int accept;

    watchdog = 200000;
    random_set(1'b1);
    write_set(70);
    random_set(1'b1);
    write_set(71);

    // a capture to fill both stores
    line_a = 1;
    line_b = 4;
    start  = now_edge();
    arm_capture(line_a, line_b, TRIGGER_SOFTWARE, 0);
    first_edge = write_accept_edge + ARM_DELAY + TRIGGER_DELAY;
    wait_status(32'hE, 32'h8, 100, "done");

    // L5: each store in each cycle of a core reset and the first after
    for (int kind = 0; kind < 5; kind++)
      for (int round = 0; round < 2; round++) begin
        length = round == 0 ? ASSERT_EDGES : 3 * ASSERT_EDGES;
        for (int offset = -1; offset <= length / 2 + 2; offset++) begin
          int word;
          logic [15:0] address;
          logic [31:0] old_value;
          word  = random_range(0, 255);
          case (kind)
            0, 1:    address = gain_address(5, word, word & 1);
            2:       address = 16'(ADDR_STORE_A + 4 * word);
            3:       address = 16'(ADDR_STORE_B + 4 * word);
            default: address = 16'(ADDR_STORE_A + 4 * word);
          endcase
          if (kind <= 1) gain_check(5, word, word & 1);
          start     = future_fabric_edge();
          old_value = shadow_half(5, word, word & 1);
          value     = random32();
          fork
            core_reset_at(start, length);
            begin
              until_edge(start + 2 * offset);
              if (kind == 0 || kind == 4) begin
                if (kind == 0) flight[5][word]++;
                axi_write(address, value, 4'hF, response, outcome);
                if (kind == 0) flight[5][word]--;
                accept = write_accept_edge;
              end else begin
                axi_read(address, data, response, outcome);
                accept = read_accept_edge;
              end
            end
          join
          if (outcome != DONE) begin
            fail($sformatf("L5: store access %0d at offset %0d: no response", kind, offset));
            continue;
          end
          if (accept >= start + ASSERT_EDGES - 1 && accept < start + length)
            fail($sformatf("L5: store access %0d accepted at edge %0d during the core reset", kind, accept));
          if (kind == 4) begin
            if (response != SLVERR) fail($sformatf("L5: capture store write: response %0d", response));
          end else if (accept >= start + length) begin
            if (response != OKAY) fail($sformatf("L5: access %0d accepted after the reset: response %0d", kind, response));
            if (kind == 1 && data != shadow_half(5, word, word & 1))
              fail($sformatf("L5: gain read after reset: 0x%08h, expected 0x%08h", data, shadow_half(5, word, word & 1)));
            if ((kind == 2 || kind == 3) && data != {4'b0, dac_at(first_edge + word, kind == 2 ? line_a : line_b)})
              fail($sformatf("L5: capture read after reset word %0d: 0x%08h", word, data));
          end else if (response == SLVERR) begin
            if (kind != 0 && data != 0) fail($sformatf("L5: access %0d ended with SLVERR and data 0x%08h", kind, data));
          end else if (response != OKAY) begin
            fail($sformatf("L5: access %0d accepted before the reset: response %0d", kind, response));
          end else if (kind == 1 && data != shadow_half(5, word, word & 1)) begin
            fail($sformatf("L5: gain read before the reset: 0x%08h, expected 0x%08h", data, shadow_half(5, word, word & 1)));
          end else if ((kind == 2 || kind == 3) && data != {4'b0, dac_at(first_edge + word, kind == 2 ? line_a : line_b)}) begin
            fail($sformatf("L5: capture read before the reset word %0d: 0x%08h", word, data));
          end
          if (kind == 0) begin
            if (response == OKAY) shadow_write(5, word, word & 1, value, 4'hF);
            else shadow_forget(5, word, word & 1, 4'hF);
            settle();
            gain_check(5, word, word & 1);
            data = shadow_half(5, word, word & 1);
            if (data != value && data != old_value) fail("L5: gain word neither old nor new after reset");
          end
          settle();
        end
      end
    note("L5: gain and capture stores accessed in each cycle of a core reset and the first after");

    // register file is served during a core reset
    start = now_edge() + 2;
    fork
      core_reset_at(start, 60);
      begin
        until_edge(start + 2 * ASSERT_EDGES);
        read_register(ADDR_STATUS, data);
        if (!data[0]) fail($sformatf("STATUS 0x%08h during core reset", data));
        check_register(ADDR_ID, ID_VALUE, "ID during core reset");
        check_register(ADDR_CAPTURE, 0, "CAPTURE_CTRL during core reset");
        check_register(ADDR_OVERRUN, 0, "STROBE_OVERRUN during core reset");
        check_register(ADDR_ACTIVE, 0, "ACTIVE_SET during core reset");
      end
    join
    settle();

    // second review 3: capture start written around and during a core reset
    for (int offset = -2; offset <= 14; offset++) begin
      start = future_fabric_edge();
      fork
        core_reset_at(start, 2 * ASSERT_EDGES);
        begin
          until_edge(start + 2 * offset);
          axi_write(ADDR_CAPTURE, capture_control(0, 1, TRIGGER_SOFTWARE, 0, 1'b1), 4'hF, response, outcome);
          accept = write_accept_edge;
        end
      join
      settle();
      if (outcome != DONE) fail("review case 3: start write got no response");
      else if (accept >= start + ASSERT_EDGES - 1 && accept < start + 2 * ASSERT_EDGES)
        fail($sformatf("review case 3: start write accepted at edge %0d during the reset", accept));
      else if (accept < start + 2 * ASSERT_EDGES) begin
        for (int n = 0; n < 6; n++) begin
          read_register(ADDR_STATUS, data);
          if (data[3:1] != 0) fail($sformatf("review case 3: capture runs after the reset, STATUS 0x%08h", data));
          wait_edges(50);
        end
      end else begin
        if (response != OKAY) fail($sformatf("review case 3: start write after the reset: response %0d", response));
        wait_status(32'hE, 32'h8, 100, "done");
      end
    end
    note("review case 3: capture start written in each cycle around a core reset");

    // core reset alone in mid-traffic, then an access in the first cycle after
    for (int round = 0; round < 3; round++) begin
      arm_capture(2, 3, TRIGGER_FRAME, 5);
      wait_status(32'h6, 32'h2, 8, "armed");
      length = random_range(ASSERT_EDGES, 3 * ASSERT_EDGES);
      start  = now_edge() + 40 + random_range(0, 30);
      fork
        while (now_edge() + 2 < start + length) begin
          strobe_next(70 + random_range(0, 1));
          wait_edges(random_range(SWAP_K - 3, 12));
        end
        for (int n = 0; n < 6; n++) begin
          gain_check_any(random_range(0, 5), 140 + 2 * random_range(0, 1), random_range(0, 1));
          wait_edges(2);
        end
        core_reset_at(start, length);
        begin
          until_edge(next_fabric_edge(start + length));
          fork
            gain_write(0, 200 + round, 0, random32(), 4'hF);
            gain_check(1, 141, 0);
          join
          if (write_accept_edge < start + length) fail("write after the reset accepted before the release");
        end
      join
      settle();
      check_register(ADDR_STATUS, 0, "STATUS after core reset");
      check_register(ADDR_CAPTURE, 0, "CAPTURE_CTRL after core reset");
      check_register(ADDR_OVERRUN, 0, "STROBE_OVERRUN after core reset");
      check_register(ADDR_ACTIVE, 0, "ACTIVE_SET after core reset");
      gain_check(0, 200 + round, 0);
      strobe_next(70);
      check_swap_registers();
    end

    // fabric reset alone in mid-traffic: loads and a running capture continue
    for (int round = 0; round < 3; round++) begin
      line_a = random_range(0, 5);
      line_b = random_range(0, 7);
      arm_capture(line_a, line_b, TRIGGER_ALIGN, 0);
      wait_status(32'h6, 32'h2, 8, "armed");
      first_edge = now_edge() + 6;
      length     = random_range(16, 24);
      fork
        align_at(first_edge);
        fabric_reset_at(first_edge + 20 + 2 * round, length);
        for (int n = 0; n < 8; n++) begin
          strobe_next(70 + n % 2);
          wait_edges(random_range(SWAP_K - 1, 12));
        end
        begin
          until_edge(next_fabric_edge(first_edge + 20 + 2 * round + 2 * length));
          fork
            gain_write(0, 210 + round, 1, random32(), 4'hF);
            gain_check(1, 143, 1);
          join
          if (write_accept_edge < first_edge + 20 + 2 * round + 2 * length)
            fail("write accepted before the fabric reset ended");
        end
      join
      wait_status(32'hE, 32'h8, 100, "done after a fabric reset");
      check_capture(first_edge, line_a, line_b, 1'b0);
      check_swap_registers();
      gain_check(0, 210 + round, 1);
    end
    note("core and fabric resets alone in mid-traffic, accesses in the first cycle after each");
  endtask

  // ==========================================================================
  // Test: resets at their minimum length
  // ==========================================================================
  int entry_told_set [LINES];
  int entry_told_own [LINES];

  function automatic void clear_entry_told();
    for (int line = 0; line < LINES; line++) begin
      entry_told_set[line] = 0;
      entry_told_own[line] = 0;
    end
  endfunction

  // samples first to last: the set in use before first_own, own tones from it
  function automatic void check_reset_entry(int first, int last, int first_own, int image, int low_edge);
    for (int sample = first; sample <= last; sample++)
      for (int line = 0; line < LINES; line++) begin
        logic [27:0] expected;
        expected = expect_word(line, sample < first_own ? image : 0, sample);
        if (expect_word(line, image, sample) != expect_word(line, 0, sample)) begin
          if (sample == first_own - 1) entry_told_set[line]++;
          if (sample == first_own) entry_told_own[line]++;
        end
        if (dac_at(sample + LATENCY, line) != expected)
          fail($sformatf("reset entry%0s: dac_data%0d for input sample %0d with core_rst_n low from edge %0d: I %0d Q %0d, expected %0s I %0d Q %0d",
                         scan_mode ? " in scan mode" : "", line, sample, low_edge,
                         word_i(dac_at(sample + LATENCY, line)), word_q(dac_at(sample + LATENCY, line)),
                         sample < first_own ? "set in use" : "own tones", word_i(expected), word_q(expected)));
      end
  endfunction

  function automatic void check_entry_told();
    for (int line = 0; line < LINES; line++)
      if (entry_told_set[line] == 0 || entry_told_own[line] == 0)
        fail($sformatf("bench: reset entry on line %0d never told the set from own tones", line));
  endfunction

  task automatic test_reset_length();
    logic [63:0] original [256];
    int start;
    int write_edges;
    int read_edges;
    int word;
    int half;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [1:0] response;
    int outcome;

    watchdog = 200000;
    random_set(1'b1);
    write_set(80);
    random_set(1'b0);
    write_set(81);
    measure_latency(write_edges, read_edges);

    // alone and together, from a random state
    for (int round = 0; round < 12; round++) begin
      int kind;
      int core_start;
      int fabric_start;
      kind         = round % 3;
      start        = now_edge() + 14 + random_range(0, 20);
      core_start   = start + (kind == 2 ? random_range(-10, 10) : 0);
      fabric_start = start + (kind == 2 ? random_range(-10, 10) : 0);
      if (round % 4 == 1) arm_capture(random_range(0, 7), random_range(0, 7), TRIGGER_SOFTWARE, 0);
      fork
        if (kind != 1) core_reset_at(core_start, kind == 2 ? 32 : ASSERT_EDGES);
        if (kind != 0) fabric_reset_at(fabric_start, 16);
        begin
          wait_edges(random_range(0, 6));
          strobe_next(80 + round % 2);
        end
        begin
          wait_edges(random_range(0, 12));
          gain_write_any(4, 230 + round, 0, random32());
        end
        begin
          wait_edges(random_range(0, 12));
          gain_check_any(4, 160, 1);
        end
      join
      settle();
      wait_edges(2 * 16);
      gain_check_any(4, 230 + round, 0);
      if (kind != 1) begin
        check_register(ADDR_OVERRUN, 0, "STROBE_OVERRUN after a minimum core reset");
        check_register(ADDR_ACTIVE, 0, "ACTIVE_SET after a minimum core reset");
        check_register(ADDR_CAPTURE, 0, "CAPTURE_CTRL after a minimum core reset");
      end
      if (kind == 1) wait_status(32'h6, 32'h0, 100, "capture idle");
      wait_edges(20);
      strobe_next(80);
      gain_write(4, 240, 1, random32(), 4'hF);
      gain_check(4, 240, 1);
      check_swap_registers();
    end
    note("minimum-length resets alone and together from random states");

    // The tiles clear their slots at edge n + 2, n being the first edge at
    // which core_rst_n is low, so the sets are off for the input sample
    // presented at n and in use for the one before it.
    clear_entry_told();
    for (int round = 0; round < 6; round++) begin
      int image;
      strobe_next(80);
      wait_edges(2 * SWAP_K + 10);
      image = cur_image;
      start = now_edge() + 2;
      case (round % 3)
        0:       core_reset_at(start, ASSERT_EDGES);
        1:       core_reset_late_at(start, ASSERT_EDGES);
        default: core_reset_soon_at(start, ASSERT_EDGES);
      endcase

      // checked now, while the tone history still reaches the delay 3 taps of start - 2
      wait_edges(2);
      check_reset_entry(start - 2, start + 3, start, image, start);
      settle();
    end
    check_entry_told();
    note("reset entry: own tones from the input sample presented as core_rst_n falls");

    // first accepted transfer after each reset ends
    for (int round = 0; round < 4; round++) begin
      start = now_edge() + 2 + round % 2;
      fabric_reset_at(start, 16);
      until_edge(next_fabric_edge(fabric_high_since));
      gain_write(4, 244, round % 2, random32(), 4'hF);
      if (write_accept_edge != next_fabric_edge(fabric_high_since) + 2 * (FABRIC_FIRST_ACCEPT - 1))
        fail($sformatf("first write after a fabric reset accepted %0d core edges after fabric_rst_n rose at edge %0d",
                       write_accept_edge - fabric_high_since, fabric_high_since));
      start = now_edge() + 2 + round % 2;
      fork
        core_reset_at(start, ASSERT_EDGES);
        begin
          until_edge(next_fabric_edge(start + 2));
          gain_write(4, 245, round % 2, random32(), 4'hF);
        end
      join
      if (write_accept_edge != next_fabric_edge(core_high_since + CORE_FIRST_ACCEPT))
        fail($sformatf("write waiting in a core reset accepted %0d core edges after core_rst_n rose at edge %0d",
                       write_accept_edge - core_high_since, core_high_since));
      settle();
    end
    note("first transfers after each reset accepted at the expected fabric edges");

    // reset trees follow the pins in scan mode
    @(negedge core_clk);
    scan_mode = 1'b1;
    note("scan_mode high");
    for (int round = 0; round < 2; round++) begin
      start = now_edge() + 2;
      note($sformatf("scan mode round %0d: core reset at edge %0d", round, start));
      fork
        core_reset_at(start, ASSERT_EDGES + 4 * round);
        if (round == 1) fabric_reset_at(start + 3, 16);
      join
      settle();
      check_register(ADDR_ACTIVE, 0, "ACTIVE_SET after a core reset in scan mode");
      strobe_next(80 + round);
      wait_edges(20);
      gain_write(4, 246, round, random32(), 4'hF);
      gain_check(4, 246, round);
      check_swap_registers();
    end
    note("scan_mode with scan_en low: resets through the bypass, then normal operation");

    // With scan_mode high the trees take core_rst_n without the three
    // registered stages, so the sets are off three samples earlier than in
    // func. The pin falls just after an edge, as the last stage's output does.
    clear_entry_told();
    for (int round = 0; round < 4; round++) begin
      int image;
      strobe_next(80);
      wait_edges(2 * SWAP_K + 10);
      image = cur_image;
      start = now_edge() + 2;
      fork
        core_reset_soon_at(start, ASSERT_EDGES);
        begin
          until_edge(start + 7);
          check_reset_entry(start - 4, start, start - 3, image, start);
        end
      join
      settle();
    end
    check_entry_told();
    @(negedge core_clk);
    scan_mode = 1'b0;
    settle();
    note("scan_mode reset entry: own tones from the input sample presented three edges before core_rst_n is sampled low");

    // both resets in each cycle of a write and a read
    learn_line(4, original);
    targets = 0;
    for (int offset = -2; offset <= write_edges + 6; offset++) begin
      logic [31:0] data;
      logic [1:0] read_response;
      int read_outcome;
      word      = targets;
      half      = offset & 1;
      value     = random32();
      old_value = shadow_half(4, word, half);
      start     = future_fabric_edge();
      flight[4][word]++;
      fork
        begin
          until_edge(start);
          axi_write(gain_address(4, word, half), value, 4'hF, response, outcome);
        end
        begin
          until_edge(start);
          axi_read(gain_address(4, 200 + word % 50, 0), data, read_response, read_outcome);
        end
        core_reset_at(start + offset, 32);
        fabric_reset_at(start + offset + (offset & 2), 16);
      join
      flight[4][word]--;
      add_target(word, half, old_value, value, 1'b0);
      shadow_forget(4, word, half, 4'hF);
      settle();
      wait_edges(8);
      gain_write(4, 100 + word, 0, random32(), 4'hF);
      gain_check(4, 100 + word, 0);
      add_target(100 + word, 0, shadow_half(4, 100 + word, 0), shadow_half(4, 100 + word, 0), 1'b1);
    end
    check_line(4, original);
    note("both resets in each cycle of a transfer; line 4 read back in full");
  endtask

  // ==========================================================================
  // Test: AXI register and memory map
  // ==========================================================================
  // Two accesses of one kind, the second presented in the cycle after the
  // first handshake and held until accepted.
  task automatic back_to_back(input bit reads, input int line);
    logic [31:0] first_value;
    logic [31:0] second_value;
    int responses;
    int second_accepted;
    first_value  = random32();
    second_value = random32();
    gain_write(line, 180, 0, first_value, 4'hF);
    gain_write(line, 181, 0, second_value, 4'hF);
    while (read_busy || write_busy) @(negedge core_clk);
    read_busy  = 1'b1;
    write_busy = 1'b1;
    if (!at_negedge()) @(negedge core_clk);
    if (reads) begin
      s_axi_araddr  = gain_address(line, 180, 0);
      s_axi_arvalid = 1'b1;
      do @(posedge fabric_clk); while (!s_axi_arready);
      @(negedge core_clk);
      read_outstanding = 1'b1;
      s_axi_araddr     = gain_address(line, 181, 0);
      s_axi_rready     = 1'b1;
    end else begin
      s_axi_awaddr  = gain_address(line, 182, 1);
      s_axi_wdata   = first_value;
      s_axi_wstrb   = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid  = 1'b1;
      do @(posedge fabric_clk); while (!(s_axi_awready && s_axi_wready));
      @(negedge core_clk);
      write_outstanding = 1'b1;
      s_axi_awaddr      = gain_address(line, 183, 1);
      s_axi_wdata       = second_value;
      s_axi_bready      = 1'b1;
    end

    responses       = 0;
    second_accepted = 0;
    for (int cycle = 0; cycle < 2 * AXI_TIMEOUT && responses < 2; cycle++) begin
      bit responded;
      bit accepted;
      @(posedge fabric_clk);
      responded = reads ? s_axi_rvalid : s_axi_bvalid;
      accepted  = second_accepted == 0 && (reads ? s_axi_arvalid && s_axi_arready : s_axi_awvalid && s_axi_awready);
      if (responded) begin
        logic [31:0] expected;
        expected = responses == 0 ? first_value : second_value;
        if (reads && (s_axi_rresp != OKAY || s_axi_rdata != expected))
          fail($sformatf("back-to-back read %0d: 0x%08h resp %0d, expected 0x%08h", responses, s_axi_rdata, s_axi_rresp, expected));
        if (!reads && s_axi_bresp != OKAY) fail($sformatf("back-to-back write %0d: response %0d", responses, s_axi_bresp));
        responses++;
      end
      if (accepted) begin
        if (responses == 0) fail("second access accepted before the first response");
        second_accepted = 1;
      end
      if (responded || accepted) begin
        @(negedge core_clk);
        if (accepted) begin
          s_axi_arvalid = 1'b0;
          s_axi_awvalid = 1'b0;
          s_axi_wvalid  = 1'b0;
        end
        if (reads) read_outstanding = second_accepted && responses < 2;
        else write_outstanding = second_accepted && responses < 2;
      end
    end
    if (responses < 2) fail("back-to-back accesses did not both complete");
    @(negedge core_clk);
    s_axi_arvalid     = 1'b0;
    s_axi_awvalid     = 1'b0;
    s_axi_wvalid      = 1'b0;
    s_axi_rready      = 1'b0;
    s_axi_bready      = 1'b0;
    read_outstanding  = 1'b0;
    write_outstanding = 1'b0;
    read_busy         = 1'b0;
    write_busy        = 1'b0;
    if (!reads) begin
      shadow_write(line, 182, 1, first_value, 4'hF);
      shadow_write(line, 183, 1, second_value, 4'hF);
      gain_check(line, 182, 1);
      gain_check(line, 183, 1);
    end
  endtask

  task automatic test_axi_map();
    logic [31:0] data;
    logic [15:0] unmapped [12];

    watchdog = 60000;
    check_register(ADDR_ID, ID_VALUE, "ID");
    check_register(16'h0003, ID_VALUE, "ID with address bits 1:0 set");
    check_register(ADDR_STATUS, 0, "STATUS");
    check_register(ADDR_CAPTURE, 0, "CAPTURE_CTRL");
    check_register(ADDR_OVERRUN, 0, "STROBE_OVERRUN");
    check_register(ADDR_ACTIVE, 0, "ACTIVE_SET");

    // read-only registers
    expect_write(ADDR_ID, 32'h1234_5678, 4'hF, SLVERR);
    expect_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_write(ADDR_OVERRUN, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_write(ADDR_ACTIVE, 32'hFFFF_FFFF, 4'hF, SLVERR);
    check_register(ADDR_ID, ID_VALUE, "ID after a write");
    check_register(ADDR_STATUS, 0, "STATUS after a write");
    check_register(ADDR_OVERRUN, 0, "STROBE_OVERRUN after a write");
    check_register(ADDR_ACTIVE, 0, "ACTIVE_SET after a write");

    // CAPTURE_CTRL fields and byte strobes
    expect_write(ADDR_CAPTURE, 32'h7FFF_FFFF, 4'hF, OKAY);
    check_register(ADDR_CAPTURE, 32'h0000_F377, "CAPTURE_CTRL fields");
    expect_write(ADDR_CAPTURE, 32'h0000_0000, 4'h1, OKAY);
    check_register(ADDR_CAPTURE, 32'h0000_F300, "CAPTURE_CTRL after a byte 0 write");
    expect_write(ADDR_CAPTURE, 32'h0000_1025, 4'h2, OKAY);
    check_register(ADDR_CAPTURE, 32'h0000_1000, "CAPTURE_CTRL after a byte 1 write");
    expect_write(ADDR_CAPTURE, 32'h0000_0000, 4'hC, OKAY);
    check_register(ADDR_CAPTURE, 32'h0000_1000, "CAPTURE_CTRL after a byte 2 and 3 write");
    expect_write(ADDR_CAPTURE, 32'h0000_0000, 4'hF, OKAY);
    check_register(ADDR_STATUS, 0, "STATUS after CAPTURE_CTRL writes without start");

    // unmapped addresses
    unmapped = '{16'h0014, 16'h0018, 16'h00FC, 16'h0100, 16'h1000, 16'h1FFC,
                 16'h2800, 16'h3FFC, 16'h7000, 16'h8000, 16'hC004, 16'hFFFC};
    foreach (unmapped[n]) begin
      expect_read(unmapped[n], DECERR, data);
      expect_write(unmapped[n], 32'hA5A5_A5A5, 4'hF, DECERR);
    end

    // capture stores: read only, readable when idle
    expect_write(16'h2000, 32'h0, 4'hF, SLVERR);
    expect_write(16'h27FC, 32'h0, 4'hF, SLVERR);
    expect_read(16'h2000, OKAY, data);
    expect_read(16'h27FC, OKAY, data);

    // gain store edges of every line, both halves, address bits 1:0 ignored
    for (int line = 0; line < LINES; line++) begin
      gain_write(line, 0, 0, random32(), 4'hF);
      gain_write(line, 0, 1, random32(), 4'hF);
      gain_write(line, 255, 0, random32(), 4'hF);
      gain_write(line, 255, 1, random32(), 4'hF);
    end
    for (int line = 0; line < LINES; line++) begin
      logic [1:0] response;
      int outcome;
      gain_check(line, 0, 0);
      gain_check(line, 0, 1);
      gain_check(line, 255, 0);
      gain_check(line, 255, 1);
      axi_read(16'(gain_address(line, 255, 1) + 3), data, response, outcome);
      if (response != OKAY || data != shadow_half(line, 255, 1)) fail("gain read with address bits 1:0 set");
    end

    // byte strobes on the gain store
    for (int bytes = 0; bytes < 16; bytes++) begin
      gain_write(3, 77, bytes & 1, random32(), 4'(bytes));
      gain_check(3, 77, 0);
      gain_check(3, 77, 1);
    end
    expect_write(16'(gain_address(2, 9, 0) + 2), 32'h1357_9BDF, 4'hF, OKAY);
    shadow_write(2, 9, 0, 32'h1357_9BDF, 4'hF);
    gain_check(2, 9, 0);

    // responses held under backpressure
    b_delay = 3;
    r_delay = 3;
    gain_write(1, 33, 0, random32(), 4'hF);
    gain_check(1, 33, 0);
    expect_read(16'h0020, DECERR, data);
    expect_write(ADDR_ID, 0, 4'hF, SLVERR);
    check_register(ADDR_ID, ID_VALUE, "ID under backpressure");
    b_delay = 0;
    r_delay = 0;

    // read and write together: the write goes first
    for (int n = 0; n < 8; n++) begin
      logic [31:0] value;
      logic [1:0] write_response;
      logic [1:0] response;
      int write_outcome;
      int outcome;
      int line;
      line  = random_range(0, 5);
      value = random32();
      fork
        axi_write(gain_address(line, 90, n & 1), value, 4'hF, write_response, write_outcome);
        axi_read(gain_address(line, 90, n & 1), data, response, outcome);
      join
      if (write_response != OKAY || response != OKAY || data != value)
        fail($sformatf("read with a write to the same word: 0x%08h, expected 0x%08h", data, value));
      shadow_write(line, 90, n & 1, value, 4'hF);
      fork
        axi_write(ADDR_CAPTURE, 32'h0000_0021 + n, 4'hF, write_response, write_outcome);
        axi_read(gain_address(line, 90, n & 1), data, response, outcome);
      join
      if (data != value) fail("gain read beside a register write");
    end
    expect_write(ADDR_CAPTURE, 32'h0, 4'hF, OKAY);

    // a second access presented right after a handshake waits for the first response
    for (int n = 0; n < 4; n++) back_to_back(n % 2 == 0, random_range(0, 5));
    note("AXI map: registers, unmapped, stores, byte strobes, backpressure, back-to-back accesses");
  endtask

  // ==========================================================================
  // Test: capture
  // ==========================================================================
  task automatic test_capture();
    int start;
    int first_edge;
    int presented;
    logic [31:0] data;
    logic [31:0] control;

    watchdog = 120000;
    random_set(1'b1);
    write_set(90);
    strobe_next(90);
    wait_edges(20);
    expect_read(ADDR_STORE_A, OKAY, data);

    // software trigger
    start = now_edge();
    arm_capture(0, 5, TRIGGER_SOFTWARE, 0);
    first_edge = write_accept_edge + ARM_DELAY + TRIGGER_DELAY;
    wait_status(32'hE, 32'h8, 100, "done");
    check_capture(first_edge, 0, 5, 1'b1);

    // triggers presented one and two edges after the write is performed are ignored
    for (int round = 0; round < 4; round++) begin
      int performed;
      int trigger;
      trigger = round < 2 ? TRIGGER_ALIGN : TRIGGER_FRAME;
      start   = now_edge();
      fork
        arm_capture(round, 5 - round, trigger, 9);
        begin
          wait (write_accept_edge > start);
          performed = write_accept_edge + ARM_DELAY;
          for (int n = 1; n < TRIGGER_DELAY; n++) begin
            until_edge(performed + n);
            if (trigger == TRIGGER_ALIGN) dac_align = 1'b1;
            else seq_frame[9] = 1'b1;
            @(negedge core_clk);
            dac_align = 1'b0;
            seq_frame = '0;
          end
          presented = performed + TRIGGER_DELAY + (round % 2) * 4;
          if (trigger == TRIGGER_ALIGN) align_at(presented);
          else frame_at(presented, 9);
        end
      join
      wait_status(32'hE, 32'h8, 100, "done");
      check_capture(trigger == TRIGGER_ALIGN ? presented : presented + LATENCY, round, 5 - round, 1'b0);
    end
    note("triggers at edges w + 1 and w + 2 ignored, at w + 3 and later counted");

    // a store read that meets the start write
    for (int offset = -8; offset <= 4; offset += 2) begin
      logic [1:0] response;
      logic [1:0] write_response;
      int outcome;
      int write_outcome;
      start = future_fabric_edge() + 8;
      fork
        begin
          until_edge(start);
          axi_write(ADDR_CAPTURE, capture_control(1, 2, TRIGGER_SOFTWARE, 0, 1'b1), 4'hF, write_response, write_outcome);
        end
        begin
          until_edge(start + offset);
          axi_read(16'h2000 + 16'(4 * (offset + 8)), data, response, outcome);
        end
      join
      if (read_accept_edge >= write_accept_edge && response != SLVERR)
        fail($sformatf("capture store read accepted at %0d with the start write at %0d: response %0d",
                       read_accept_edge, write_accept_edge, response));
      if (response == SLVERR && data != 0) fail("capture store read SLVERR with data");
      if (response != SLVERR && response != OKAY) fail($sformatf("capture store read: response %0d", response));
      wait_status(32'hE, 32'h8, 100, "done");
    end
    note("capture store reads meeting a start write");

    // frame marker trigger
    frame_at(now_edge() + 2, 7);
    control = capture_control(2, 3, TRIGGER_FRAME, 7, 1'b0);
    arm_capture(2, 3, TRIGGER_FRAME, 7);
    wait_status(32'hE, 32'h2, 8, "armed, done cleared");
    check_register(ADDR_CAPTURE, control, "CAPTURE_CTRL while armed");
    expect_read(16'h2010, SLVERR, data);
    expect_read(16'h2404, SLVERR, data);
    expect_write(ADDR_CAPTURE, capture_control(1, 1, TRIGGER_SOFTWARE, 0, 1'b1), 4'hF, SLVERR);
    expect_write(ADDR_CAPTURE, capture_control(1, 1, TRIGGER_SOFTWARE, 0, 1'b0), 4'hF, SLVERR);
    check_register(ADDR_CAPTURE, control, "CAPTURE_CTRL after writes while armed");
    for (int k = 0; k < TONES; k++) if (k != 7) frame_at(now_edge() + 2, k);
    align_at(now_edge() + 2);
    check_register(ADDR_STATUS, 32'h2, "STATUS after other markers");
    presented = next_fabric_edge(now_edge() + 3) - 1;
    fork
      frame_at(presented, 7);
      begin
        until_edge(presented + 3);
        expect_read(16'h2000, SLVERR, data);
        expect_read(16'h27FC, SLVERR, data);
      end
    join
    wait_status(32'hE, 32'h8, 100, "done");
    check_capture(presented + LATENCY, 2, 3, 1'b1);

    // dac_align trigger, lines 6 and 7 capture zeros
    align_at(now_edge() + 2);
    arm_capture(6, 4, TRIGGER_ALIGN, 7);
    wait_status(32'hE, 32'h2, 8, "armed");
    frame_at(now_edge() + 2, 7);
    presented = now_edge() + 5;
    align_at(presented);
    wait_status(32'hE, 32'h8, 100, "done");
    check_capture(presented, 6, 4, 1'b0);
    arm_capture(1, 7, TRIGGER_ALIGN, 0);
    wait_status(32'hE, 32'h2, 8, "armed");
    presented = now_edge() + 4;
    align_at(presented);
    wait_status(32'hE, 32'h8, 100, "done");
    check_capture(presented, 1, 7, 1'b0);

    // start by byte strobe uses the fields already written
    expect_write(ADDR_CAPTURE, capture_control(3, 0, TRIGGER_FRAME, 11, 1'b0), 4'h7, OKAY);
    expect_write(ADDR_CAPTURE, 32'h8000_0000, 4'h8, OKAY);
    wait_status(32'hE, 32'h2, 8, "armed by a byte 3 write");
    presented = now_edge() + 5;
    frame_at(presented, 11);
    wait_status(32'hE, 32'h8, 100, "done");
    check_capture(presented + LATENCY, 3, 0, 1'b0);

    // triggers that never fire
    for (int round = 0; round < 2; round++) begin
      if (round == 0) arm_capture(0, 1, TRIGGER_NEVER, 3);
      else arm_capture(0, 1, TRIGGER_FRAME, 12 + round);
      wait_status(32'hE, 32'h2, 8, "armed");
      for (int k = 0; k < TONES; k++) frame_at(now_edge() + 2, k);
      seq_frame = '1;
      align_at(now_edge() + 2);
      seq_frame = '0;
      wait_edges(300);
      check_register(ADDR_STATUS, 32'h2, "STATUS with a trigger that never fires");
      expect_read(16'h2000, SLVERR, data);
      expect_write(ADDR_CAPTURE, capture_control(2, 2, TRIGGER_SOFTWARE, 0, 1'b1), 4'hF, SLVERR);
      start = now_edge() + 2;
      core_reset_at(start, ASSERT_EDGES);
      settle();
      check_register(ADDR_STATUS, 0, "STATUS after a core reset ends the capture");
      check_register(ADDR_CAPTURE, 0, "CAPTURE_CTRL after core reset");
    end
    note("capture: software, frame marker and dac_align triggers, never-firing triggers");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    for (int line = 0; line < LINES; line++)
      for (int word = 0; word < 256; word++) begin
        shadow[line][word] = '0;
        known[line][word]  = '0;
        flight[line][word] = 0;
      end
    clear_image_zero();
    for (int n = 0; n < 5; n++) latency_worst[n] = 0;
    $display("NOTE  test %s seed %0d core_clk %0.3f ns", test_name, seed, period_ns);

    power_on();
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "swap":         test_swap();
      "arith":        test_arith();
      "review":       test_review();
      "access_reset": test_access_reset();
      "store_reset":  test_store_reset();
      "reset_length": test_reset_length();
      "axi_map":      test_axi_map();
      "capture":      test_capture();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_edges(20);
    note($sformatf("%0d output samples checked", samples_checked));
    note($sformatf("worst response latency in fabric cycles: register read or error %0d, CAPTURE_CTRL write %0d, gain write %0d, gain read %0d, capture read %0d",
                   latency_worst[0], latency_worst[1], latency_worst[2], latency_worst[3], latency_worst[4]));
    finish_run();
  end

endmodule

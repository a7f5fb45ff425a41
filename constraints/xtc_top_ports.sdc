# ============================================================================
# xtc_top_ports.sdc : top port drivers, loads, budgets and resets
# ============================================================================

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.010 [all_inputs]
set_load 0.020 [get_ports {dac_data*[*] dac_align}]

# Budgets count from the mean clock arrival at the registers. They are the
# functional ones in both modes; shift runs at 40 ns and meets them with room.
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# ============================================================================
# Sequencer: tone bus and set select
# ============================================================================
set sequencer [get_ports {seq_tone_i[*] seq_tone_q[*] seq_frame[*] seq_set_index[*] seq_set_strobe}]
set_input_delay {*}$core -max 3.400 $sequencer
set_input_delay {*}$core -min 0.000 $sequencer

# ============================================================================
# AXI4-Lite slave
# ============================================================================
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                           s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set_input_delay {*}$fabric -max 6.750 $axi_inputs
set_input_delay {*}$fabric -min 0.000 $axi_inputs

set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
                            s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_output_delay {*}$fabric -max 6.750 $axi_outputs
set_output_delay {*}$fabric -min 0.000 $axi_outputs

# ============================================================================
# DAC
# ============================================================================
set_input_delay  {*}$core -max 4.900 [get_ports dac_align]
set_input_delay  {*}$core -min 0.000 [get_ports dac_align]

set dac_outputs [get_ports {dac_data0[*] dac_data1[*] dac_data2[*] dac_data3[*] dac_data4[*] dac_data5[*]}]
set_output_delay {*}$core -max 4.900 $dac_outputs
set_output_delay {*}$core -min 0.000 $dac_outputs

# ============================================================================
# Test ports
# ============================================================================
# scan_en and scan_mode are held static in each mode, by case analysis at
# sign-off. Their only bound is the spread through the scan enables and the
# reset bypass muxes within one functional period, which the flow closes.
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay  {*}$core   -max 0.000 $scan_controls
set_input_delay  {*}$core   -min 0.000 $scan_controls

# Scan data ports have no functional budget. They get 2 ns outside the block
# at both periods, which leaves the flow room to close them at 7.5 ns too.
set core_chain_inputs [lsearch -all -inline -not -exact [get_ports {scan_in[*]}] [get_ports {scan_in[28]}]]
set_input_delay  {*}$core   -max 2.000 $core_chain_inputs
set_input_delay  {*}$core   -min 0.000 $core_chain_inputs
set core_chain_outputs [lsearch -all -inline -not -exact [get_ports {scan_out[*]}] [get_ports {scan_out[28]}]]
set_output_delay {*}$core   -max 2.000 $core_chain_outputs
set_output_delay {*}$core   -min 0.000 $core_chain_outputs

# Chain 28 is the fabric_clk chain.
set_input_delay  {*}$fabric -max 2.000 [get_ports {scan_in[28]}]
set_input_delay  {*}$fabric -min 0.000 [get_ports {scan_in[28]}]
set_output_delay {*}$fabric -max 2.000 [get_ports {scan_out[28]}]
set_output_delay {*}$fabric -min 0.000 [get_ports {scan_out[28]}]

# ============================================================================
# Resets
# ============================================================================
# core_rst_n and fabric_rst_n are asserted asynchronously at the clear pins of
# two-flop synchronizers and carry no clock. One core period bounds the wire
# to both stages and, through the scan bypass, to the reset tree. Hold has no
# meaning for an input that is not sampled on a clock edge.
set resets [get_ports {core_rst_n fabric_rst_n}]
set_max_delay 7.500 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

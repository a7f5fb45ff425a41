# ============================================================================
# xtc_tile_ports.sdc : tile port drivers, loads and budgets
# ============================================================================

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the registers. They are the
# functional ones in both modes; shift runs at 40 ns and meets them with room.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# inputs from top registers
set top_inputs [get_ports {tone_i[*] tone_q[*] set_data[*] set_write[*] set_swap cap_enable rst_n}]
set_input_delay {*}$outside -max 3.500 $top_inputs
set_input_delay {*}$outside -min 0.000 $top_inputs

# The line number is a strap that differs per instance, so it is timed as a
# top input instead of being held by case analysis.
set_input_delay {*}$outside -max 3.500 [get_ports {line_id[*]}]
set_input_delay {*}$outside -min 0.000 [get_ports {line_id[*]}]

# test inputs
set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max 3.500 $test_inputs
set_input_delay {*}$outside -min 0.000 $test_inputs

# DAC and capture outputs
# 7.5 - 0.225 uncertainty - 1.4 left from the OUT clock pins to the pin
set register_outputs [get_ports {dac_data[*] cap_data[*]}]
set_output_delay {*}$outside -max 5.875 $register_outputs
set_output_delay {*}$outside -min 0.000 $register_outputs

# scan outputs
set_output_delay {*}$outside -max 5.875 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.000 [get_ports {scan_out[*]}]

# Witney-DAN ports, derates and crossings, common to every mode and to both speed grades.
# The mode file that sources this one sets crossing_bound_ns, one clk_core period of the
# grade's functional mode. The port budgets below are in ns and the same in both grades.

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM address and mask pins carry a 0.04 ns slew limit that no cell meets.
# We hold the whole design to 1.0 ns instead and list those pins in the sign-off configuration.
set_max_transition 1.0 [current_design]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

source /opt/signoff/sdc.tcl

# ADC interface
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 4.4 [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {adc_data[*] adc_valid}]

# DAC interface
set_output_delay {*}$outside -max 5.0 [get_ports {dac_nuller[*] dac_carrier[*] dac_strobe}]
set_output_delay {*}$outside -min 0.0 [get_ports {dac_nuller[*] dac_carrier[*] dac_strobe}]

# Frame stream
set_input_delay {*}$outside -max 6.8 [get_ports frame_ready]
set_input_delay {*}$outside -min 0.0 [get_ports frame_ready]
set_output_delay {*}$outside -max 6.8 [get_ports {frame_data[*] frame_valid frame_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {frame_data[*] frame_valid frame_last}]

# Scan chains 0 to 6 on clk_core
set_input_delay {*}$outside -max 6.8 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$outside -max 6.8 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# Register port
set outside [at_mean_arrival clk_cfg]
set_input_delay {*}$outside -max 18.0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max 18.0 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_ack cfg_rdata[*]}]

# Scan chain 7 on clk_cfg
set_input_delay {*}$outside -max 18.0 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 18.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

# The clocks are asynchronous. Every crossing goes through a two-flop synchronizer or is held
# stable by the handshake while it is sampled, so its wire and logic delay is bound to one
# functional clk_core period, the specification's limit for a crossing.
set_max_delay $crossing_bound_ns -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# The acknowledge and the held read data go back to clk_cfg under the same bound.
set_max_delay $crossing_bound_ns -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# Hold between unrelated edges has no meaning, and the synchronizers take care of metastability.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# Hold on the way back to clk_cfg, for the same reason.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# The resets are asserted asynchronously and released through their own synchronizers
# (straight to the flops in test_mode), so they get the same bound as a crossing.
set_max_delay $crossing_bound_ns -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]

# A reset input has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

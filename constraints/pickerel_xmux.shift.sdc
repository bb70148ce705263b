source /opt/signoff/sdc.tcl

# clocks, in phase at 25 MHz
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name fwd_clk0 -period 40.0 [get_ports fwd_clk0]
create_clock -name fwd_clk1 -period 40.0 [get_ports fwd_clk1]
create_clock -name fwd_clk2 -period 40.0 [get_ports fwd_clk2]
create_clock -name bx_clk -period 40.0 [get_ports bx_clk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test pins and rst_n held at 1
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its own delays take 10%.
set sram_cell [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram_cell
set_timing_derate -late -cell_delay 1.10 $sram_cell

# port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# No cell meets the SRAM view's 0.04 ns limit on its address and mask pins,
# so every data pin is held to half the cells' own 1.5 ns instead.
set_max_transition -data_path 0.75 [all_clocks]

# scan ports
set outside [at_mean_arrival core_clk]
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 10.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 10.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# The lanes carry nothing during shift, so they are bounded like
# asynchronous pins.
set lanes [get_ports {lane*_data[*] lane*_frame}]
set_max_delay 40.0 -ignore_clock_latency -from $lanes
set_false_path -hold -from $lanes

# functional budgets
set sectors [get_ports {sec*_data[*] sec*_valid}]
set_output_delay {*}$outside -max 4.5 $sectors
set_output_delay {*}$outside -min 0.0 $sectors

set outside [at_mean_arrival bx_clk]
set readout_in [get_ports {ro_in_data[*] ro_in_valid}]
set_input_delay {*}$outside -max 11.0 $readout_in
set_input_delay {*}$outside -min 0.0 $readout_in
set readout_out [get_ports {ro_out_data[*] ro_out_valid}]
set_output_delay {*}$outside -max 10.0 $readout_out
set_output_delay {*}$outside -min 0.0 $readout_out

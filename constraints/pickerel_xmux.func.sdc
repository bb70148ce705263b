source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 9.98 [get_ports core_clk]
create_clock -name fwd_clk0 -period 12.475 [get_ports fwd_clk0]
create_clock -name fwd_clk1 -period 12.475 [get_ports fwd_clk1]
create_clock -name fwd_clk2 -period 12.475 [get_ports fwd_clk2]
create_clock -name bx_clk -period 24.95 [get_ports bx_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -setup 0.35 [get_clocks {fwd_clk0 fwd_clk1 fwd_clk2}]
set_clock_uncertainty -setup 0.75 [get_clocks bx_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test pins held at 0
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# lanes, from the clock pin
foreach quad {0 1 2} {
    set lanes {}
    foreach lane [list [expr {4 * $quad}] [expr {4 * $quad + 1}] [expr {4 * $quad + 2}] [expr {4 * $quad + 3}]] {
        lappend lanes {*}[get_ports [list lane${lane}_data[*] lane${lane}_frame]]
    }
    set_input_delay -clock fwd_clk$quad -max 9.475 $lanes
    set_input_delay -clock fwd_clk$quad -min 3.0 $lanes
}

# sector outputs
set outside [at_mean_arrival core_clk]
set sectors [get_ports {sec*_data[*] sec*_valid}]
set_output_delay {*}$outside -max 4.5 $sectors
set_output_delay {*}$outside -min 0.0 $sectors

# readout pass-through
set outside [at_mean_arrival bx_clk]
set readout_in [get_ports {ro_in_data[*] ro_in_valid}]
set_input_delay {*}$outside -max 11.0 $readout_in
set_input_delay {*}$outside -min 0.0 $readout_in
set readout_out [get_ports {ro_out_data[*] ro_out_valid}]
set_output_delay {*}$outside -max 10.0 $readout_out
set_output_delay {*}$outside -min 0.0 $readout_out

# rst_n is asynchronous. The bound keeps its assertion at every reset
# synchronizer within one core cycle of the pin.
set_max_delay 9.98 -ignore_clock_latency -from [get_ports rst_n]
# hold unchecked, same reason
set_false_path -hold -from [get_ports rst_n]

# core_rst_n is bounded only where it crosses into the quads' fwd_clk reset
# synchronizers, so the quads' core_clk registers keep their recovery and
# removal checks.
set quad_core_resets [get_pins {u_quad*/core_rst_n}]
set forwarded_clocks [get_clocks {fwd_clk0 fwd_clk1 fwd_clk2}]
set_max_delay 9.98 -ignore_clock_latency -through $quad_core_resets -to $forwarded_clocks
# hold unchecked, same reason
set_false_path -hold -through $quad_core_resets -to $forwarded_clocks

set stitched [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}] -filter "direction == input"]
if {[llength $stitched]} {
    # The scan ports carry nothing in functional mode, so they are bounded
    # like asynchronous pins once the chains are stitched.
    set_max_delay 9.98 -ignore_clock_latency -from [get_ports {scan_in[*]}]
    # hold unchecked, same reason
    set_false_path -hold -from [get_ports {scan_in[*]}]
    # bounded, same reason
    set_max_delay 9.98 -ignore_clock_latency -to [get_ports {scan_out[*]}]
    # hold unchecked, same reason
    set_false_path -hold -to [get_ports {scan_out[*]}]
    # The quads' scan inputs likewise carry nothing. Hold stays checked,
    # because these paths join core_clk registers as in shift mode.
    set_max_delay 9.98 -ignore_clock_latency -through [get_pins {u_quad*/scan_in[*]}]
    # The last quad's chains go on into the top's own segment.
    set_max_delay 9.98 -ignore_clock_latency -through [get_pins {u_quad2/scan_out[*]}]
}

set lockups [get_cells -quiet -hierarchical -filter "ref_name == sky130_fd_sc_hd__dlxtn_1"]
if {[llength $lockups]} {
    set lockup_outputs [get_pins -of_objects $lockups -filter "direction == output"]
    # Lockup latches join the registers of different clocks only along the
    # scan chains, which carry nothing in functional mode.
    set_max_delay 9.98 -ignore_clock_latency -through $lockup_outputs
    # hold unchecked, same reason
    set_false_path -hold -through $lockup_outputs
}

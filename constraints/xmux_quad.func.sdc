source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 9.98 [get_ports core_clk]
create_clock -name fwd_clk -period 12.475 [get_ports fwd_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -setup 0.35 [get_clocks fwd_clk]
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

# port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# lanes, counted from the fwd_clk pin
set lanes [get_ports {lane*_data[*] lane*_frame}]
set_input_delay -clock fwd_clk -max 9.475 $lanes
set_input_delay -clock fwd_clk -min 3.0 $lanes

# core ports
set outside [at_mean_arrival core_clk]

set from_top [get_ports {grid_rd0 grid_rd1 grid_mode[*] grid_target[*] cfg_lane_en[*] cfg_map_wr cfg_map_addr[*] cfg_map_data[*] cfg_rd_sel cfg_rd_addr[*] cfg_cnt_clr cfg_cnt_addr[*] stg*_pop core_rst_n}]
set_input_delay {*}$outside -max 3.5 $from_top
set_input_delay {*}$outside -min 0.2 $from_top

set from_neighbour [get_ports {nbr_lo_in[*] nbr_hi_in[*]}]
set_input_delay {*}$outside -max 3.0 $from_neighbour
set_input_delay {*}$outside -min 0.2 $from_neighbour

set to_heads [get_ports {stg*_valid}]
set_output_delay {*}$outside -max 3.0 $to_heads
set_output_delay {*}$outside -min 0.0 $to_heads

# The staged word leaves registers through one mux, since the top level
# computes its ring distance and slot flags in the same cycle.
set to_head_lookup [get_ports {stg*_word[*] stg*_mask[*] stg*_cfg}]
set_output_delay {*}$outside -max 7.0 $to_head_lookup
set_output_delay {*}$outside -min 0.0 $to_head_lookup

set to_top [get_ports {grid_alive[*] grid_held[*] grid_seen[*] grid_seen_bx[*] cfg_rdata[*]}]
set_output_delay {*}$outside -max 6.0 $to_top
set_output_delay {*}$outside -min 0.0 $to_top

set to_neighbour [get_ports {nbr_lo_out[*] nbr_hi_out[*]}]
set_output_delay {*}$outside -max 7.4 $to_neighbour
set_output_delay {*}$outside -min 0.0 $to_neighbour

# rst_n is asynchronous. The bound keeps its assertion at the fwd_clk reset
# synchronizer within half a core cycle of the pin.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# core_rst_n crosses into the fwd_clk reset synchronizer's clear pins. The
# bound counts from the core_clk edge at the mean register, so it covers the
# pin's 3.5 ns input delay and the clock's insertion.
set fwd_reset_clears [get_pins {u_fwd_reset.sync_stage*/RESET_B}]
set_max_delay 9.98 -ignore_clock_latency -from [get_clocks core_clk] -to $fwd_reset_clears
set_false_path -hold -from [get_clocks core_clk] -to $fwd_reset_clears

# The fwd_clk reset crosses into the read side's core_clk reset synchronizer.
set read_reset_clears [get_pins {u_read_reset.sync_stage*/RESET_B}]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks fwd_clk] -to $read_reset_clears
set_false_path -hold -from [get_clocks fwd_clk] -to $read_reset_clears

# The lane FIFO pointers cross in Gray code into two-flop synchronizers. Half
# a core cycle keeps any two bits of a pointer within one cycle of either clock.
set pointer_stages [get_pins {g_lane*.u_fifo.u_read_sync.sync_stage1*/D g_lane*.u_fifo.u_write_sync.sync_stage1*/D}]
set_max_delay 5.0 -ignore_clock_latency -to $pointer_stages
set_false_path -hold -to $pointer_stages

# The lost-word toggle of each lane FIFO crosses into a two-flop synchronizer.
# It is one bit that holds each value for two fwd_clk cycles, and half a core
# cycle bounds it as it bounds the pointers.
set lost_stages [get_pins {g_lane*.u_fifo.u_lost_sync.sync_stage1*/D}]
set_max_delay 5.0 -ignore_clock_latency -to $lost_stages
set_false_path -hold -to $lost_stages

# Lane FIFO entries are read on core_clk two or more core cycles after the
# write, once the synchronized pointer shows them. One core cycle bounds them.
set lane_entries [get_pins {g_lane*.u_fifo.g_entry*.data*/CLK}]
set_max_delay 9.98 -ignore_clock_latency -from $lane_entries -to [get_clocks core_clk]
set_false_path -hold -from $lane_entries -to [get_clocks core_clk]

set stitched [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}] -filter "direction == input"]
if {[llength $stitched]} {
    # The scan ports carry nothing in functional mode, so they are bounded
    # like asynchronous pins once the chains are stitched.
    set_max_delay 9.98 -ignore_clock_latency -from [get_ports {scan_in[*]}]
    set_false_path -hold -from [get_ports {scan_in[*]}]
    set_max_delay 9.98 -ignore_clock_latency -to [get_ports {scan_out[*]}]
    set_false_path -hold -to [get_ports {scan_out[*]}]
}

set lockups [get_cells -quiet -hierarchical -filter "ref_name == sky130_fd_sc_hd__dlxtn_1"]
if {[llength $lockups]} {
    set lockup_outputs [get_pins -of_objects $lockups -filter "direction == output"]
    # Lockup latches join fwd_clk and core_clk registers only along the scan
    # chains, which carry nothing in functional mode.
    set_max_delay 9.98 -ignore_clock_latency -through $lockup_outputs
    set_false_path -hold -through $lockup_outputs
}

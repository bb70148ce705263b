source /opt/signoff/sdc.tcl

# clocks, in phase at 25 MHz
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name fwd_clk -period 40.0 [get_ports fwd_clk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test pins and resets held at 1
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports core_rst_n]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# The lanes carry nothing during shift, so they are bounded like
# asynchronous pins.
set lanes [get_ports {lane*_data[*] lane*_frame}]
set_max_delay 40.0 -ignore_clock_latency -from $lanes
set_false_path -hold -from $lanes

# core ports, with functional budgets
set outside [at_mean_arrival core_clk]

set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 10.0 $scan_inputs
set_input_delay {*}$outside -min 0.2 $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 10.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

set from_top [get_ports {grid_rd0 grid_rd1 grid_mode[*] grid_target[*] cfg_lane_en[*] cfg_map_wr cfg_map_addr[*] cfg_map_data[*] cfg_rd_sel cfg_rd_addr[*] cfg_cnt_clr cfg_cnt_addr[*] stg*_pop}]
set_input_delay {*}$outside -max 3.5 $from_top
set_input_delay {*}$outside -min 0.2 $from_top

set from_neighbour [get_ports {nbr_lo_in[*] nbr_hi_in[*]}]
set_input_delay {*}$outside -max 3.0 $from_neighbour
set_input_delay {*}$outside -min 0.2 $from_neighbour

set to_heads [get_ports {stg*_valid}]
set_output_delay {*}$outside -max 3.0 $to_heads
set_output_delay {*}$outside -min 0.0 $to_heads

set to_head_lookup [get_ports {stg*_word[*] stg*_mask[*] stg*_cfg}]
set_output_delay {*}$outside -max 7.0 $to_head_lookup
set_output_delay {*}$outside -min 0.0 $to_head_lookup

set to_top [get_ports {grid_alive[*] grid_held[*] grid_seen[*] grid_seen_bx[*] cfg_rdata[*]}]
set_output_delay {*}$outside -max 6.0 $to_top
set_output_delay {*}$outside -min 0.0 $to_top

set to_neighbour [get_ports {nbr_lo_out[*] nbr_hi_out[*]}]
set_output_delay {*}$outside -max 7.4 $to_neighbour
set_output_delay {*}$outside -min 0.0 $to_neighbour

# The lane FIFO crossings use functional inputs, which no flop takes during
# shift. Their hold is not timed, since the two trees differ in insertion.
set pointer_stages [get_pins {g_lane*.u_fifo.u_read_sync.sync_stage1*/D g_lane*.u_fifo.u_write_sync.sync_stage1*/D}]
set_false_path -hold -to $pointer_stages

# The lost-word toggle crosses the same way, on functional inputs only.
set lost_stages [get_pins {g_lane*.u_fifo.u_lost_sync.sync_stage1*/D}]
set_false_path -hold -to $lost_stages

set lane_entries [get_pins {g_lane*.u_fifo.g_entry*.data*/CLK}]
# Lane FIFO entries reach core_clk flops only on functional inputs, as above.
set_false_path -hold -from $lane_entries -to [get_clocks core_clk]

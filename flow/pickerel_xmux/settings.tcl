# outline
set die_width 3820.0
set die_height 2388.0
set core_left 10.12
set core_bottom 10.88
set site_width 0.46
set row_height 2.72
set macro_x_grid 0.92

# west edge
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set quad_master xmux_quad
# room west of the quads for the lane port buffers
set port_strip_width 36.0
# rows between the outer quads and the core's south and north edges, for
# the wires and the tie cells of their outer neighbour pins
set quad_edge_gap 43.52

# sram array
set array_left 1110.0
set column_gap 210.0
set south_strip_height 104.0
set read_channel_height 150.0
set write_channel_height 171.0
set macro_halo 10.0
# the router reached columns of srams whose top edge lay 0.8 um above a
# multiple of 6.9 um, and overflowed at 2.5 and 3.6 um
set sram_top_grid 6.9
set sram_top_offset 0.8

# rows: a row beside a macro shorter than this gets no tap
set row_min_width 14.0

# pins
set pin_layer_east_west met3
set pin_layer_north_south met2
set sector_pin_pitch 2.72
set sector_pin_gap 10.88
set lane_pin_pitch 8.16
set readout_pin_pitch 1.84
set control_pin_pitch 9.2
set control_pins_left 740.0

# power grid
set rail_width 0.48
set met4_width 1.6
set met4_pitch 54.28
set met5_width 4.0
set met5_pitch 100.0
set macro_grid_halo 2.0

# placement
# A denser placement keeps the units' nets shorter: the placer's buffers on
# long nets are the largest share of the top's cells after the synthesized
# logic (119,377 um2 on 1.4's run R6). At 0.65 the top ended 6,459 um2
# smaller than at 0.60 (record "Release 1.5", runs U1 and U3).
set place_density 0.65
set region_type INCLUSIVE
set output_register_margin 4.0
# length of the soft blockage at the mouth of channel M
set write_mouth_length 250.0
# the read data pins of a bank begin 143 um from its west edge
set sequencer_offset 130.0
# an allocation unit takes about 30,000 um2 of cells
set allocator_width 240.0
set allocator_height 200.0
# A sector's valid rows take about 34,500 um2 of cells: 400 um of a gap's
# 190 um free width fills to 45%, and so does 700 um of 110 um in the east
# strip, which keeps the rest of its width for the output registers.
set valid_rows_height 400.0
set east_rows_height 700.0
set east_rows_width 110.0

# routing: signals on met1 to met4, met5 for the supply straps only
set signal_layers met1-met4
set clock_layers met3-met4
# Global routing keeps less of each layer free than at the quad (0.6, 0.45,
# 0.2 and 0.15), for the write buses through the mouth of channel M;
# detailed routing still leaves no violation of its own there.
set layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}

# scan
set scan_chains 8
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# clock tree and repair, in ns
set cts_max_skew 0.5
# tree builder option sets, each tried in every region, the best kept
set cts_trials {{} {-no_timing} {-sink_clustering_size 16 -sink_clustering_max_diameter 80} {-sink_clustering_size 20 -sink_clustering_max_diameter 100} {-sink_clustering_size 24 -sink_clustering_max_diameter 120} {-sink_clustering_size 32 -sink_clustering_max_diameter 160} {-tree_buf sky130_fd_sc_hd__clkbuf_16} {-sink_clustering_size 24 -sink_clustering_max_diameter 120 -tree_buf sky130_fd_sc_hd__clkbuf_16} {-sink_clustering_size 32 -sink_clustering_max_diameter 160 -tree_buf sky130_fd_sc_hd__clkbuf_16}}

# core_clk's trunk (clock_trunk.tcl): a spine, a rib driver to each region,
# the tree builder's tree in each region
set clock_trunk 1
set clock_trunk_cell sky130_fd_sc_hd__clkbuf_16
# A gate drives at most this many registers within this span in um itself,
# for sign-off's 150 ps of clock slew at tt.
set clock_gate_direct 8
set clock_gate_span 150
# a gate over this clock slew in ns at ss, in the placement estimate, is split
set clock_gate_slew 0.22
# free registers under a leaf buffer, at most this many within this span
set clock_leaf_size 16
set clock_leaf_span 100
# delay cell in front of an early region or bank, about this delay
set clock_region_cell sky130_fd_sc_hd__clkbuf_2
set clock_region_step 0.2
# a bank's clock pin may come this much before the latest register
set clock_macro_margin 0.25

# The quads' branch of core_clk: steps of its trunk from the pin, its
# distance east of the quads' clock pins in um, and its three leaf buffers
# at the branch point level with quad 1, each driving one quad's wire.
set quad_trunk_steps 0
set quad_spine_offset 20.0
set quad_leaf_buffers 1
set quad_leaf_position branch
# The quads' own insertion of core_clk at ss, from their pin to their latest
# register: 2.10 ns in flat timing of the quad's routed netlist (the
# project's clock check), where its timing view's clock tree path gives
# 1.67 ns at the smallest input slew.
set quad_clock_insertion 2.10
# From placement to routed extraction the top's registers behind the trunk
# came about 0.45 ns later and the quads' pins 0.05 ns, so the two sides
# are balanced with this allowance on the top's.
set clock_top_allowance 0.45
# Balance of the two sides and of the quads' pins: delays of this cell,
# each about this step. Gates of more registers are copied (without the
# trunk).
set clock_balance_cell sky130_fd_sc_hd__clkbuf_2
set clock_balance_step 0.12
set clock_gate_loads 16

set setup_margin 0.1
set hold_margin 0.1
# most rounds of repair and routing in the ECO stage
set eco_rounds 4
# After the ECO stage, the recovery stage sizes cells down on paths whose
# setup slack at ss exceeds this margin in ns. A margin of 0.1 was taken
# back whole by the sizer (it ended at 0.07 ns); 0.08 ended at 0.099 ns.
set recover_setup_margin 0.08

# each output drives the chip's wire from a buffer of its own
set output_buffer_cell sky130_fd_sc_hd__buf_4

# repair keeps slew and capacitance this many percent under their limits,
# for the extracted wires to come; the ECO rounds judge both on the
# extracted layout, and the final stage's report with the held ports free,
# as sign-off does. 20% cost buffers and larger drivers on every long net,
# against a miss of 2.2% (1.533 ns against 1.5 ns) that sign-off once found
# without a margin; at 10% the top ended 4,890 um2 smaller (record
# "Release 1.5", runs U1 and U4).
set slew_margin 10
set cap_margin 10

# ports that a mode holds by case analysis
set held_ports {test_mode scan_en rst_n}

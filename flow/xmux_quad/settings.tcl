# outline: 255 rows of 2.72 um by 1134 sites of 0.46 um
set die_area {0 0 529.92 704.48}
set core_area {4.14 5.44 525.78 699.04}

# placement
set place_density 0.70

# routing layers
set signal_layers met1-met4
set clock_layers met3-met4

# scan
set scan_chains 8
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# clock trees
# Sign-off allows 150 ps of clock slew at tt, which an sdlclkp_4 keeps up to
# about 8 registers and a clkbuf_16 up to about 24. A clock_levels row is
# cell, most loads and span (um).
set clock_gate_direct 6
set clock_leaf_size 24
set clock_leaf_span 120
set clock_gate_fanout 4
set clock_levels {
    {sky130_fd_sc_hd__clkbuf_16 16 250}
    {sky130_fd_sc_hd__clkbuf_16 6 600}
    {sky130_fd_sc_hd__clkbuf_16 4 2000}
}
set clock_balance_step 0.25

# repair, in ns
set setup_margin 0.1
set hold_margin 0.1
# After the ECO stage, the recovery stage sizes cells down on paths whose
# setup slack at ss exceeds this margin in ns; the chip's utilization
# counts each quad's cells three times. On release 1.5's quad (run S1,
# +0.490 ns after the ECO stage) it took back 2,292 um2.
set recover_setup_margin 0.1

# port buffers and diodes
set output_buffer_cell sky130_fd_sc_hd__buf_4
set port_diode_cell sky130_fd_sc_hd__diode_2

# tracks left to detailed routing
set layer_adjustments {met1 0.6 met2 0.45 met3 0.2 met4 0.15}

# Repair keeps this margin (%) under the slew and capacitance limits, since
# the extracted wires come out longer. Without it sign-off found 1.533 ns of
# slew against 1.5 ns.
set slew_margin 20
set cap_margin 20

# ports held by case analysis
set held_ports {test_mode scan_en rst_n core_rst_n}

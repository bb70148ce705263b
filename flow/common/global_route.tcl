source flow/common/load.tcl
set tree_built 1
load_stage 4_cts

# layer adjustments
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
route_globally

# Slew and capacitance are repaired after setup, because setup repair's
# buffers can drive long wires.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin [expr {$setup_margin / 2}]
repair_electrical
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
route_globally

# antennas
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement
estimate_parasitics -global_routing
report_figures 5_1_global_route [list overflow_edges $overflow_edges]

save_stage 5_1_global_route

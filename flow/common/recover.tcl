source flow/common/load.tcl
source flow/common/held_ports.tcl
set tree_built 1
load_stage 5_3_eco
file delete $reports/5_4_recover_drc.rpt

# Slack beyond the recovery margin goes back as area and power: cells on
# such paths are sized down, on the extracted parasitics of the ECO stage.
# The clock tree keeps its cells, since its delays are planned. The held
# ports' trees keep theirs too: under case analysis they have no slack or
# slew, and on the top's run R5 the recovery took 178 of their 1,074 cells
# down (an inv_4 to an inv_1 on the scan enable) and left 172 pins over the
# slew limit at ss, which only sign-off saw.
if {[info exists recover_setup_margin]} {
    foreach corner $corners {
        read_spef -corner $corner $build/5_3_eco.$corner.spef
        if {[info exists shift_scenes]} { read_spef -corner shift_$corner $build/5_3_eco.$corner.spef }
    }
    set clock_cells [concat [clock_tree_cells] [held_port_cells]]
    set_dont_touch $clock_cells
    report_figures 5_4_recover_before
    global_route -start_incremental
    # On the top's run R1 (+0.121 ns after the ECO stage) the recovery
    # sized nothing at a margin of 0.08 ns, and at 0.05 ns it ended at
    # +0.009 ns and was taken back whole (RSZ-9930). At 0.13 ns it kept
    # 29,800 um2 and ended at +0.132 ns, so it aims 0.05 ns above the
    # margin that the rounds below keep.
    repair_timing -recover_power 100 -setup_margin [expr {$recover_setup_margin + 0.05}]
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement
    global_route -end_incremental
    repair_antennas -ratio_margin 30
    set_routing_layers -signal $signal_layers -clock $clock_layers
    detailed_route -output_drc $reports/5_4_recover_drc.rpt -droute_end_iter 64
    repair_routed_antennas $reports/5_4_recover_antennas.rpt $reports/5_4_recover_drc.rpt
    unset_dont_touch $clock_cells
}

# New routes can take a path below the margin, which the ECO rounds restore.
set floor [expr {[info exists recover_setup_margin] ? $recover_setup_margin : 0}]
repair_rounds 5_4_recover $floor

save_stage 5_4_recover 1

source flow/common/load.tcl
source flow/common/held_ports.tcl
set tree_built 1
load_stage 5_3_eco
file delete $reports/5_4_recover_drc.rpt

# standard-cell area without taps, fill and macros, in um2
proc cell_area_um2 {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE"} {
            set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {$area / ($dbu * $dbu)}
}

# one try of the recovery at an aim in ns, 1 if it saved area; tools/ may
# give a form that undoes a try that was taken back
if {[info commands recovery_try] eq ""} {
    proc recovery_try {aim area_proc} {
        set before [$area_proc]
        repair_timing -recover_power 100 -setup_margin $aim
        expr {[$area_proc] < $before}
    }
}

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
    # The sizer takes a recovery back whole when its worst slack ends under
    # the aim, and where it ends is not monotonic in the aim. On a top at
    # +0.132 ns after the ECO stage, aims of 0.13 and 0.10 ns ended at
    # +0.102 and +0.098 ns and were taken back, while 0.12 and 0.09 ns each
    # kept 25,200 um2; on another at +0.099 ns every aim from 0.04 to
    # 0.17 ns was taken back and 0.19 ns kept 19,827 um2. So the aims step
    # down from 0.05 ns above the margin that the rounds below keep to that
    # margin, then up from 0.06 to 0.14 ns above it, and the first that
    # saves area stays.
    set recover_start [cell_area_um2]
    foreach extra {0.05 0.04 0.03 0.02 0.01 0.0 0.06 0.07 0.08 0.09 0.10 0.11 0.12 0.13 0.14} {
        set aim [expr {$recover_setup_margin + $extra}]
        set kept [recovery_try $aim cell_area_um2]
        puts [format "recovery at an aim of %.2f ns: %.0f um2 saved, worst setup slack %.3f ns" \
            $aim [expr {$recover_start - [cell_area_um2]}] [worst_slack -max -corner $slow_corner]]
        if {$kept} break
    }
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement
    global_route -end_incremental
    repair_antennas -ratio_margin 30
    set_routing_layers -signal $signal_layers -clock $clock_layers
    detailed_route -output_drc $reports/5_4_recover_drc.rpt -droute_end_iter 64
    repair_routed_antennas $reports/5_4_recover_antennas.rpt $reports/5_4_recover_drc.rpt
    unset_dont_touch $clock_cells
    keep_held_port_buffers
}

# New routes can take a path below the margin, which the ECO rounds restore.
set floor [expr {[info exists recover_setup_margin] ? $recover_setup_margin : 0}]
repair_rounds 5_4_recover $floor

save_stage 5_4_recover 1

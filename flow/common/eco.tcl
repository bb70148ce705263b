source flow/common/load.tcl
set tree_built 1
load_stage 5_2_detail_route

# misses at every corner
proc eco_misses {} {
    set misses 0
    foreach corner $::corners {
        if {[worst_slack -max -corner $corner] < 0} { incr misses }
        if {[worst_slack -min -corner $corner] < 0} { incr misses }
    }
    tee -variable electrical {report_check_types -max_slew -max_capacitance -violators}
    incr misses [regexp -all {VIOLATED} $electrical]
    return $misses
}

# Rounds repeat until the extracted layout has no miss, because one round's
# routing and antenna diodes can leave slew or slack for the next.
set figures {}
if {[file exists flow/$level/eco.tcl]} {
    if {![info exists eco_rounds]} { set eco_rounds 1 }
    for {set eco_round 1} {$eco_round <= $eco_rounds} {incr eco_round} {
        extract_corners 5_3_eco_round$eco_round
        set misses [eco_misses]
        puts "ECO round $eco_round: $misses misses before repair"
        if {$misses == 0} break
        source flow/$level/eco.tcl
        detailed_route -output_drc $reports/5_3_drc.rpt -droute_end_iter 64
        set antennas [repair_routed_antennas $reports/5_3_antennas.rpt $reports/5_3_drc.rpt]
    }
    set figures [list drc [drc_count $reports/5_3_drc.rpt] antennas $antennas eco_rounds [expr {$eco_round - 1}]]
}
extract_corners 5_3_eco
report_figures 5_3_eco $figures
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_3_eco.electrical.rpt

save_stage 5_3_eco 1

source flow/common/load.tcl
set tree_built 1
load_stage 5_2_detail_route

# The level's changes to the routed layout, as a script on this database,
# in rounds: the router and the antenna repair of one round can leave slew
# for the next. Whatever a round touches is routed again here.
set figures {}
if {[file exists flow/$level/eco.tcl]} {
    if {![info exists eco_rounds]} { set eco_rounds 1 }
    for {set eco_round 1} {$eco_round <= $eco_rounds} {incr eco_round} {
        source flow/$level/eco.tcl
        detailed_route -output_drc $reports/5_3_drc.rpt -droute_end_iter 64
        set antennas [repair_routed_antennas $reports/5_3_antennas.rpt $reports/5_3_drc.rpt]
    }
    set figures [list drc [drc_count $reports/5_3_drc.rpt] antennas $antennas]
}
extract_corners 5_3_eco
report_figures 5_3_eco $figures
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_3_eco.electrical.rpt

save_stage 5_3_eco 1

source flow/common/load.tcl
source flow/common/held_ports.tcl
set tree_built 1
load_stage 5_5_clock_slew

# Dead branches: a buffer or inverter whose output drives nothing comes out,
# back to a driver with other loads, and the net that led to it is routed
# again; the antenna loads, whose outputs are open on purpose, stay. In run
# R3 a chain of four repair cells kept the name scan_out[5] on a net with no
# load, which the sign-off's structure check read as a second driver of
# that port.
set block [ord::get_db_block]
proc dead_output {inst dead} {
    if {[string match antload* [$inst getName]]} { return 0 }
    if {![regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[$inst getMaster] getName]]} { return 0 }
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set net [$term getNet]
        if {$net eq "NULL"} { return 1 }
        if {[llength [$net getBTerms]]} { return 0 }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![dict exists $dead [[$load getInst] getName]]} { return 0 }
        }
        return 1
    }
    return 0
}
set dead [dict create]
for {set found 1} {$found} {} {
    set found 0
    foreach inst [$block getInsts] {
        if {![dict exists $dead [$inst getName]] && [dead_output $inst $dead]} {
            dict set dead [$inst getName] $inst
            set found 1
        }
    }
}
puts "dead branches: [dict size $dead] cells ([join [dict keys $dead] {, }])"
proc driven_net {inst} {
    foreach term [$inst getITerms] { if {[$term isOutputSignal]} { return [$term getNet] } }
    return NULL
}
if {[dict size $dead]} {
    # the dead cells' own nets go; the nets that fed them from live drivers
    # are routed again without the branch
    set gone {}
    set rewire {}
    dict for {name inst} $dead {
        set net [driven_net $inst]
        if {$net ne "NULL"} { lappend gone $net }
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL"} continue
        set from ""
        foreach term [$input getITerms] { if {[$term isOutputSignal]} { set from [[$term getInst] getName] } }
        if {![dict exists $dead $from]} { lappend rewire $input }
    }
    global_route -start_incremental
    dict for {name inst} $dead { odb::dbInst_destroy $inst }
    foreach net [lsort -unique $gone] { odb::dbNet_destroy $net }
    foreach net [lsort -unique $rewire] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    set_routing_layers -signal $signal_layers -clock $clock_layers
    detailed_route -output_drc $reports/6_final_route_drc.rpt -droute_end_iter 64
}

# fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

# checks of the wiring
set open_faults [check_wiring]
set antennas [check_antennas -report_file $reports/6_final.antennas.rpt]
drt::check_drc -output_file $reports/6_final.drc.rpt
puts "wiring faults $open_faults, antenna violations $antennas"

# level checks
if {[file exists flow/$level/finish.tcl]} { source flow/$level/finish.tcl }

extract_corners 6_final
report_figures 6_final [list drc [drc_count $reports/6_final.drc.rpt] wiring_faults $open_faults antennas $antennas]
report_clock_latency > $reports/6_final.latency.rpt
report_clock_skew > $reports/6_final.skew.rpt

# hand-off files
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final.supplies.v
write_sdc $build/6_final.sdc
save_stage 6_final

# The electrical report judges the held ports' trees as sign-off does.
free_held_ports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final.electrical.rpt

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

proc env_list {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return {}
}

# corners and their libraries
set corner_libs {ss_100C_1v60 SLOW_LIBS ff_n40C_1v95 FAST_LIBS tt_025C_1v80 TYPICAL_LIBS}
set corner_rules {ss_100C_1v60 RC_RULES_MAX ff_n40C_1v95 RC_RULES_MIN tt_025C_1v80 RC_RULES_NOM}
set corners [env_list CORNERS]
if {$corners eq ""} { set corners {ss_100C_1v60 ff_n40C_1v95} }
set slow_corner [lindex $corners 0]
define_corners {*}$corners
foreach corner $corners {
    foreach lib [env_list [dict get $corner_libs $corner]] { read_liberty -corner $corner $lib }
}

source flow/$level/settings.tcl

# procedures that use a tool's own commands (tools/)
foreach hooks [env_list PNR_HOOKS] { source $hooks }

proc read_kit_lefs {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef [env_list MACRO_LEFS] { read_lef $lef }
}

proc set_dont_use_cells {} {
    set_dont_use [env_list DONT_USE]
}

# estimated wire values
proc set_wire_values {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Each stage reads the SDC again, since the port budgets count from the mean
# clock arrival once the tree is built. Shift scenes let repair see scan hold.
proc read_constraints {} {
    set ::clock_tree_built [expr {[info exists ::tree_built] && $::tree_built}]
    read_sdc -mode func $::env(SDC_FUNC)
    if {[env_list SDC_SHIFT] ne ""} {
        read_sdc -mode shift $::env(SDC_SHIFT)
        if {![info exists ::shift_scenes]} {
            set ::shift_scenes {}
            foreach corner $::corners {
                define_scene shift_$corner -mode shift -liberty [env_list [dict get $::corner_libs $corner]]
                lappend ::shift_scenes shift_$corner
            }
        }
    }
    if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
}

proc load_stage {name} {
    read_db $::build/$name.odb
    set_dont_use_cells
    set_wire_values
    read_constraints
}

# Scripts outside the flow read the DEF, since the stages' .odb has a schema
# of its own.
proc save_stage {name {with_def 0}} {
    if {$with_def} { write_def $::build/$name.def }
    write_db $::build/$name.odb
}

# stage figures and worst paths
proc report_figures {name {more {}}} {
    set block [ord::get_db_block]
    set cells 0
    set area 0
    set placed_area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {$type eq "CORE_SPACER"} continue
        set cell_area [expr {[$master getWidth] * double([$master getHeight])}]
        set placed_area [expr {$placed_area + $cell_area}]
        if {$type ne "CORE"} continue
        incr cells
        set area [expr {$area + $cell_area}]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set figures [list \
        cells $cells \
        area_um2 [format %.0f [expr {$area / $dbu2}]] \
        utilization_pct [format %.1f [expr {100 * $placed_area / $core_area}]] \
        setup_ws_ns [format %.3f [worst_slack -max -corner $::slow_corner]] \
        setup_tns_ns [format %.3f [total_negative_slack -max -corner $::slow_corner]]]
    foreach corner $::corners {
        lappend figures hold_ws_${corner}_ns [format %.3f [worst_slack -min -corner $corner]]
    }
    lappend figures hold_tns_ns [format %.3f [total_negative_slack -min]] {*}$more
    if {[info exists ::shift_scenes]} {
        lappend figures shift_setup_ws_ns [format %.3f [worst_slack -max -scene [lindex $::shift_scenes 0]]]
        foreach scene $::shift_scenes {
            lappend figures ${scene}_hold_ws_ns [format %.3f [worst_slack -min -scene $scene]]
        }
    }
    set out [open $::reports/$name.figures w]
    foreach {key value} $figures { puts $out "$key $value" }
    close $out
    puts "figures of $name: $figures"
    report_checks -path_delay max -corner $::slow_corner -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} > $::reports/$name.setup.rpt
    report_checks -path_delay min -group_path_count 20 -sort_by_slack > $::reports/$name.hold.rpt
}

# OpenROAD's extractor is used, one corner a process, because the router's
# own extraction read 0.24 ns more setup slack on a long sequencer path.
proc extract_corners {name} {
    set def $::build/$name.extract.def
    write_def $def
    set jobs {}
    foreach corner $::corners {
        set spef $::build/$name.$corner.spef
        file delete $spef
        lappend jobs "DEF=$def RULES=$::env([dict get $::corner_rules $corner]) SPEF=$spef\
            $::env(EXTRACT) flow/common/extract.tcl > $::reports/$name.$corner.extract.log 2>&1 &"
    }
    exec sh -c "[join $jobs \n]\nwait"
    file delete $def
    foreach corner $::corners {
        if {![file exists $::build/$name.$corner.spef]} {
            error "no parasitics of $name at $corner, see $::reports/$name.$corner.extract.log"
        }
    }
    foreach corner $::corners {
        read_spef -corner $corner $::build/$name.$corner.spef
        if {[info exists ::shift_scenes]} {
            read_spef -corner shift_$corner $::build/$name.$corner.spef
        }
    }
}

# A congested route without an overflow count stops the stage, so that
# overflow is never read as none.
proc route_globally {} {
    tee -variable log [list global_route -congestion_report_file $::reports/5_1_congestion.rpt -allow_congestion]
    set ::overflow_edges 0
    regexp {(\d+) gcell edges (?:have more wires than|short of) free tracks} $log -> ::overflow_edges
    if {$::overflow_edges == 0 && [string match *GRT-0115* $log]} {
        error "global routing ended congested, and no count of its overflow was found"
    }
    return $::overflow_edges
}

# Antenna repair runs up to three times, because a router pass can leave a
# few new wires that break the rule.
proc repair_routed_antennas {antenna_report drc_report} {
    set antennas [check_antennas -report_file $antenna_report]
    for {set round 0} {$antennas > 0 && $round < 3} {incr round} {
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
        detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
        set antennas [check_antennas -report_file $antenna_report]
    }
    return $antennas
}

# router DRC count
proc drc_count {file} {
    if {![file exists $file]} { return 0 }
    set stream [open $file]
    set text [read $stream]
    close $stream
    regexp -all -line {violation type} $text
}

# Held ports are freed for repair. The timer gives a constant net no slew,
# but sign-off judges every net, the scan enable's tree among them.
proc repair_electrical {} {
    foreach mode [lmap mode [get_modes] { get_name $mode }] {
        set_mode $mode
        foreach port $::held_ports { unset_case_analysis [get_ports $port] }
    }
    set_mode func
    repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin -case_ports
    read_constraints
}

# misses at every corner; setup counts below the floor in ns
proc eco_misses {{setup_floor 0}} {
    set misses 0
    foreach corner $::corners {
        if {[worst_slack -max -corner $corner] < $setup_floor} { incr misses }
        if {[worst_slack -min -corner $corner] < 0} { incr misses }
    }
    tee -variable electrical {report_check_types -max_slew -max_capacitance -violators}
    incr misses [regexp -all {VIOLATED} $electrical]
    return $misses
}

# Rounds of the level's eco.tcl repeat until the extracted layout has no
# miss, because one round's routing and antenna diodes can leave slew or
# slack for the next. The stage's figures and parasitics follow.
proc repair_rounds {stage {setup_floor 0}} {
    set figures {}
    if {[file exists flow/$::level/eco.tcl]} {
        set rounds [expr {[info exists ::eco_rounds] ? $::eco_rounds : 1}]
        set drc $::reports/${stage}_drc.rpt
        set antennas [check_antennas -report_file $::reports/${stage}_antennas.rpt]
        for {set round 1} {$round <= $rounds} {incr round} {
            extract_corners ${stage}_round$round
            set misses [eco_misses $setup_floor]
            puts "ECO round $round: $misses misses before repair"
            if {$misses == 0} break
            uplevel #0 [list source flow/$::level/eco.tcl]
            detailed_route -output_drc $drc -droute_end_iter 64
            set antennas [repair_routed_antennas $::reports/${stage}_antennas.rpt $drc]
        }
        # no report: this stage routed nothing (its script deletes an old one)
        set drc_figure [expr {[file exists $drc] ? [drc_count $drc] : "none_routed"}]
        set figures [list drc $drc_figure antennas $antennas eco_rounds [expr {$round - 1}]]
    }
    extract_corners $stage
    report_figures $stage $figures
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/$stage.electrical.rpt
}

# Cells of the clock networks: from each clock port through buffers,
# inverters and clock gates, up to the registers and blocks.
proc clock_tree_cells {} {
    set block [ord::get_db_block]
    set nets {}
    foreach port [env_list CLOCK_PORTS] {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
    }
    set found [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[dict exists $found [$inst getName]] || [$master getType] eq "BLOCK"} continue
            set gate [string match *dlclkp* [$master getName]]
            if {[$master isSequential] && !$gate} continue
            dict set found [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    set cells {}
    foreach name [dict keys $found] {
        lappend cells [sta::find_instance $name]
    }
    puts "clock network cells: [llength $cells]"
    return $cells
}

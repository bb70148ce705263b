# Clock slew at tt on the routed layout. Sign-off limits clock slew to
# 150 ps at tt, a corner that the other stages do not load, and the
# placement estimate that the tree stage splits gates by reads some routed
# leaves short: on the top's run R5 a gate's 8 registers, 158 um of wire,
# read 0.217 ns at ss in the estimate and 153 ps at tt after routing. Each
# clock gate whose registers read more than the bound at tt on this
# stage's extraction gets a copy for the far half of them, and the touched
# nets are routed again.
set ::env(CORNERS) "ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80"
source flow/common/load.tcl
set tree_built 1
set typical_corner tt_025C_1v80
# 10 ps under sign-off's 150 ps, for the spare flops that the spares ECO
# hangs on clock leaves
set clock_slew_bound 0.140

# worst rising or falling slew of a pin at tt, in ns
proc tt_slew {pin} {
    tee -quiet -variable text [list report_slews -corner $::typical_corner -digits 4 $pin]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
        error "clock slew: no slew read for [get_full_name $pin]: $text"
    }
    expr {max($rise, $fall)}
}

# clock nets over the bound at a register or latch, {net driver worst}: from the clock ports through buffers, inverters and clock gates,
# as the recovery's clock cells
proc slow_leaves {} {
    set block [ord::get_db_block]
    set nets {}
    foreach port [env_list CLOCK_PORTS] {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
    }
    set seen [dict create]
    set slow {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set worst 0
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst]; continue }
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [$inst getMaster]
            if {[$master getType] eq "BLOCK"} continue
            set gate [string match *dlclkp* [$master getName]]
            # sign-off's clock slew counts the clock pins of registers and
            # latches, not those of gates, buffers or blocks
            if {[$master isSequential] && !$gate} {
                if {[[$term getMTerm] getName] in {CLK CLK_N GATE GATE_N}} {
                    set worst [expr {max($worst, [tt_slew [get_pins [$term getName /]]])}]
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
        if {$worst > $::clock_slew_bound && $driver ne "NULL"} { lappend slow [list $net $driver $worst] }
    }
    return $slow
}

proc centre_of {iterms} {
    set xs {}
    set ys {}
    foreach term $iterms {
        set box [[$term getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
         [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# the sinks of a net in two halves across its longer side
proc halves_of {sinks} {
    set points [lmap term $sinks { list {*}[centre_of [list $term]] $term }]
    set xs [lmap p $points { lindex $p 0 }]
    set ys [lmap p $points { lindex $p 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lmap p [lsort -integer -index [expr {$wide ? 0 : 1}] $points] { lindex $p 2 }]
    set half [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

load_stage 5_4_recover
extract_corners 5_5_clock_slew_before
set before [slow_leaves]
set report [open $reports/5_5_clock_slew.rpt w]
puts $report "clock nets over $clock_slew_bound ns at $typical_corner before: [llength $before]"
foreach leaf $before {
    lassign $leaf net driver worst
    puts $report "  [$net getName] driven by [$driver getName] ([[$driver getMaster] getName]): $worst ns"
}

set gates [lmap leaf $before {
    expr {[string match *sdlclkp* [[[lindex $leaf 1] getMaster] getName]] ? $leaf : [continue]}
}]
if {[llength $gates] == 0} {
    # nothing to mend: the layout goes on as the recovery left it
    close $report
    foreach file {odb def ss_100C_1v60.spef ff_n40C_1v95.spef} {
        file copy -force $build/5_4_recover.$file $build/5_5_clock_slew.$file
    }
    exit
}

set block [ord::get_db_block]
set db [ord::get_db]
global_route -start_incremental
set touched {}
set added {}
foreach leaf $gates {
    lassign $leaf net gate worst
    set sinks [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    lassign [halves_of $sinks] near far
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_slew_split]
    foreach pin {CLK GATE SCE} {
        set input [[$gate findITerm $pin] getNet]
        [$copy findITerm $pin] connect $input
        lappend touched $input
    }
    set gated [odb::dbNet_create $block [$copy getName]_gated]
    $gated setSigType CLOCK
    [$copy findITerm GCLK] connect $gated
    foreach term $far {
        set inst [$term getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $term disconnect
        $term connect $gated
        $inst setDoNotTouch $kept
    }
    lassign [centre_of $far] x y
    $copy setLocation [expr {$x - [[$copy getMaster] getWidth] / 2}] $y
    $copy setPlacementStatus PLACED
    lappend touched $net
    lappend added $copy
    puts $report "  split [$gate getName]: [llength $far] of [llength $sinks] registers to [$copy getName]"
}

# only the copies move into legal places
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect

foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/5_5_clock_slew_drc.rpt -droute_end_iter 64
repair_routed_antennas $reports/5_5_clock_slew_antennas.rpt $reports/5_5_clock_slew_drc.rpt

# the copies' registers keep their timing through the ECO rounds
set floor [expr {[info exists recover_setup_margin] ? $recover_setup_margin : 0}]
repair_rounds 5_5_clock_slew $floor
set after [slow_leaves]
puts $report "clock nets over $clock_slew_bound ns at $typical_corner after: [llength $after]"
foreach leaf $after {
    lassign $leaf net driver worst
    puts $report "  [$net getName] driven by [$driver getName] ([[$driver getMaster] getName]): $worst ns"
}
close $report
save_stage 5_5_clock_slew 1

# Level step of the final stage: an antenna diode on each net from a tie
# cell into a partition pin that breaks an antenna rule.
#
# A tie cell's output has no diffusion that the antenna rules count, so a
# gate inside a partition that a tie cell drives is protected only by what
# the partition itself draws, and the partition's own wiring of the pin
# counts towards the top's ratio. The router's repair puts a diode near the
# gate, which lies inside the partition, and so leaves such a net as it
# is. A diode beside the tie cell protects the net from met1 up: this step
# frees the fill cell next to the tie cell, places a diode there, and
# routes the net again. A net that is not a tie cell's net into a
# partition, or has no free fill beside its tie cell, is left to the checks
# after this step, which fail on it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]

# violated nets, from the report that the checks above wrote
set stream [open $reports/6_final.antennas.rpt]
set report [read $stream]
close $stream
set violated {}
set current ""
foreach line [split $report \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} { set current $name }
    if {[string match *VIOLATED* $line] && $current ne ""} { lappend violated $current }
}

set added {}
foreach name [lsort -unique $violated] {
    set net [$block findNet $name]
    set tie ""
    set into_block 0
    foreach term [$net getITerms] {
        set master [[$term getInst] getMaster]
        if {[$term isOutputSignal] && [string match sky130_fd_sc_hd__conb_* [$master getName]]} { set tie [$term getInst] }
        if {[$master isBlock]} { set into_block 1 }
    }
    if {$tie eq "" || !$into_block} {
        puts "tie diodes: $name is not a tie cell's net into a partition; left to the checks"
        continue
    }
    # a fill cell of two sites or more that abuts the tie cell in its row
    set box [$tie getBBox]
    set fill ""
    foreach inst [$block getInsts] {
        if {![string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} continue
        set b [$inst getBBox]
        if {[$b yMin] != [$box yMin] || [$b dx] < [$diode_master getWidth]} continue
        if {[$b xMax] == [$box xMin] || [$b xMin] == [$box xMax]} { set fill $inst; break }
    }
    if {$fill eq ""} {
        puts "tie diodes: no fill cell of two sites beside [$tie getName] for $name; left to the checks"
        continue
    }
    set b [$fill getBBox]
    set orient [$fill getOrient]
    set x [expr {[$b xMax] == [$box xMin] ? [$b xMax] - [$diode_master getWidth] : [$b xMin]}]
    set y [$b yMin]
    global_route -start_incremental
    odb::dbInst_destroy $fill
    set diode [odb::dbInst_create $block $diode_master tie_diode_[llength $added]]
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus FIRM
    [$diode findITerm DIODE] connect $net
    odb::dbWire_destroy [$net getWire]
    global_route -end_incremental
    lappend added $name
    puts "tie diodes: [$diode getName] at $x $y beside [$tie getName] on $name"
}
if {[llength $added]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    detailed_route -output_drc $reports/6_final_tie_drc.rpt -droute_end_iter 64
    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_connect
    check_placement
    set open_faults [check_wiring]
    set antennas [check_antennas -report_file $reports/6_final.antennas.rpt]
    drt::check_drc -output_file $reports/6_final.drc.rpt
    puts "tie diodes: wiring faults $open_faults, antenna violations $antennas after [llength $added] diodes"
}

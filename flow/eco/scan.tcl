source flow/common/load.tcl
source flow/eco/eco_lib.tcl

read_db $::env(ECO_OUT)/2_patch.odb
set block [ord::get_db_block]
set db [ord::get_db]

# the new registers, as the patch stage listed them
set new_flops {}
set stream [open $::env(ECO_OUT)/2_patch.cells]
foreach line [split [read $stream] \n] {
    if {[lindex $line 0] eq "added" && [regexp {__sdf[rsx]tp_\d+$} [lindex $line 2]]} {
        lappend new_flops [$block findInst [lindex $line 1]]
    }
}
close $stream
puts "scan: [llength $new_flops] new registers"

# the top's chain segments and their register counts
set chain_of [dict create]
set length {}
foreach chain [scan_chains $block] {
    lappend length [lindex $chain 2]
    foreach inst [lindex $chain 1] { dict set chain_of [$inst getName] [llength $length] }
}
puts "scan: chain lengths before [join $length { }]"

# Targets of all new cells, from their logic (new_cell_targets); the place
# stage puts the new registers and the gates without a register's D pin
# there ($ECO_OUT/3_scan.targets).
set new_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { lappend new_cells $inst }
}
set targets [new_cell_targets $block $new_cells]

# References: registers of the changed units on a free-running clock. Each
# new register takes the clock and scan enable of the reference nearest to
# its target and follows it in its chain, so that its clock leaf and its
# scan wiring lie where it stands. (Run E24 took one reference a chain,
# near the unit's middle, and placed each new register among its
# reference's leaf: sector_off[4] stood over 1 mm from its logic.) A chain
# takes a register only while it is at most eight longer than the shortest
# (balance within 1% is 15 registers; a bound of two sent sector_off[5] to
# a reference 597 um from its target),
# so that the chains stay balanced.
set candidates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $chain_of $name] || [lsearch -exact $new_flops $inst] >= 0} continue
    if {![dict exists $::chain_next $name]} continue
    set in_unit 0
    foreach unit $::env(ECO_CHANGED_UNITS) { if {[string match $unit* $name]} { set in_unit 1 } }
    if {!$in_unit} continue
    set clock [net_driver [[$inst findITerm CLK] getNet]]
    if {$clock eq "NULL" || [string match *dlclkp* [[$clock getMaster] getName]]} continue
    lappend candidates $inst
}
puts "scan: [llength $candidates] reference candidates"
foreach inst $new_flops {
    lassign [dict get $targets [$inst getName]] tx ty
    set shortest [tcl::mathfunc::min {*}$length]
    set best ""
    foreach candidate $candidates {
        set chain [dict get $chain_of [$candidate getName]]
        if {[lindex $length $chain-1] > $shortest + 8} continue
        lassign [$candidate getLocation] x y
        set distance [expr {abs($x - $tx) + abs($y - $ty)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no reference register for [$inst getName]" }
    set chain [dict get $chain_of [$best getName]]
    [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
    [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
    insert_in_chain $block $best $inst
    dict set chain_of [$inst getName] $chain
    lset length $chain-1 [expr {[lindex $length $chain-1] + 1}]
    puts [format "scan: %s on chain %d after %s, %.1f um from its target" [$inst getName] $chain [$best getName] [expr {$best_distance / 1000.0}]]
    # A register stands at most 40 um from its reference, on the way to its
    # target: its clock leaf's wire stays short (run E16: a register 400 um
    # from its leaf's other sinks had a clock slew of 335 ps at tt).
    if {$best_distance > 40000} {
        lassign [$best getLocation] rx ry
        set share [expr {40000.0 / $best_distance}]
        dict set targets [$inst getName] [list [expr {round($rx + ($tx - $rx) * $share)}] [expr {round($ry + ($ty - $ry) * $share)}]]
    }
}
set stream [open $::env(ECO_OUT)/3_scan.targets w]
dict for {name place} $targets { puts $stream "[list $name] [lindex $place 0] [lindex $place 1]" }
close $stream

set after {}
foreach chain [scan_chains $block] { lappend after [lindex $chain 2] }
puts "scan: chain lengths after [join $after { }]"

write_db $::env(ECO_OUT)/3_scan.odb

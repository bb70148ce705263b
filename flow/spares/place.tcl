# Spare clusters on the routed start layout, at the places that sites.py
# planned: every start cell stays where it is, each spare's inputs on its
# cluster's tie nets, each spare flop after its reference in its chain.
source flow/common/load.tcl
source flow/eco/eco_lib.tcl

read_db $::env(SPARES_START)
set block [ord::get_db_block]
set db [ord::get_db]
set start [placed_cells $block]

# chain order of the start layout (::chain_next)
set lengths {}
foreach chain [scan_chains $block] { lappend lengths [lindex $chain 2] }
puts "spares: chain lengths before [join $lengths { }]"

# Fill goes; the final stage fills again around the spares.
remove_fillers

set added {}
set leaves {}
proc spare_cell {name master x y orient} {
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} { error "spares: no cell $name of $master" }
    $cell setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend ::added $cell
    if {[string match *__conb_* $master]} {
        regexp {^(spare_c\d+)_tie(_1)?$} $name -> cluster suffix
        [$cell findITerm LO] connect [eco_net ${cluster}_lo$suffix]
        [$cell findITerm HI] connect [eco_net ${cluster}_hi$suffix]
    }
}

proc spare_tie {name pin net} {
    set cell [[ord::get_db_block] findInst $name]
    set term [$cell findITerm $pin]
    if {$term eq "NULL"} { error "spares: $name has no pin $pin" }
    $term connect [eco_net $net]
}

# The spare takes its reference's leaf and scan enable and the next place
# in its chain, so no clock cell and no lockup latch is added.
proc spare_flop {name reference q_net} {
    set block [ord::get_db_block]
    set flop [$block findInst $name]
    set ref [find_inst $reference]
    [$flop findITerm CLK] connect [[$ref findITerm CLK] getNet]
    [$flop findITerm SCE] connect [[$ref findITerm SCE] getNet]
    [$flop findITerm Q] connect [eco_net $q_net]
    insert_in_chain $block $ref $flop
    # the wire that the leaf gains: from its nearest other sink
    lassign [$flop getLocation] fx fy
    set nearest 1e12
    foreach t [[[$flop findITerm CLK] getNet] getITerms] {
        if {[$t getInst] eq $flop || [$t isOutputSignal]} continue
        lassign [[$t getInst] getLocation] x y
        set nearest [expr {min($nearest, abs($x - $fx) + abs($y - $fy))}]
    }
    lappend ::leaves [list $name [[[$flop findITerm CLK] getNet] getName] [expr {$nearest / 1000.0}]]
}

source $::env(SPARES_PLAN)
puts "spares: [llength $added] cells added"

# supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect

# no start cell moved, and the spares are legal where they stand
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lindex [dict get $start $name] 0] ne [$inst getLocation]} {
        error "spares: start cell $name moved"
    }
}
check_placement

set lengths {}
foreach chain [scan_chains $block] { lappend lengths [lindex $chain 2] }
puts "spares: chain lengths after [join $lengths { }]"

write_cell_list $::env(ECO_OUT)/2_spares.cells $added
# held nets over the channel clusters, routed again by the next stage
file delete $::env(ECO_OUT)/2_spares.release
if {[file size $::env(SPARES_RELEASE)] > 0} {
    file copy $::env(SPARES_RELEASE) $::env(ECO_OUT)/2_spares.release
}
set stream [open $::env(ECO_OUT)/2_spares.leaves w]
foreach leaf $leaves { puts $stream $leaf }
close $stream
write_db $::env(ECO_OUT)/2_spares.odb

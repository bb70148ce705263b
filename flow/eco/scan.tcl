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

# References: registers of the unit on a free-running clock, one a chain
set references [dict create]
set unit [unit_centre $block $::env(ECO_UNIT)]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $::env(ECO_UNIT)* $name] || ![dict exists $chain_of $name]} continue
    if {[lsearch -exact $new_flops $inst] >= 0} continue
    set clock [net_driver [[$inst findITerm CLK] getNet]]
    if {$clock eq "NULL" || [string match *dlclkp* [[$clock getMaster] getName]]} continue
    set chain [dict get $chain_of $name]
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [lindex $unit 0]) + abs($y - [lindex $unit 1])}]
    if {![dict exists $references $chain] || $distance < [lindex [dict get $references $chain] 1]} {
        dict set references $chain [list $inst $distance]
    }
}
puts "scan: chains with a reference register of the unit: [lsort -integer [dict keys $references]]"

# Each new register joins the shortest chain that has a reference, right
# after the reference, and takes the reference's clock and scan enable.
foreach inst $new_flops {
    set best ""
    foreach chain [dict keys $references] {
        if {$best eq "" || [lindex $length $chain-1] < [lindex $length $best-1]} { set best $chain }
    }
    set reference [lindex [dict get $references $best] 0]
    [$inst findITerm CLK] connect [[$reference findITerm CLK] getNet]
    [$inst findITerm SCE] connect [[$reference findITerm SCE] getNet]
    insert_in_chain $block $reference $inst
    dict set references $best [list $inst 0]
    lset length $best-1 [expr {[lindex $length $best-1] + 1}]
    puts "scan: [$inst getName] on chain $best after [$reference getName]"
}

set after {}
foreach chain [scan_chains $block] { lappend after [lindex $chain 2] }
puts "scan: chain lengths after [join $after { }]"

write_db $::env(ECO_OUT)/3_scan.odb

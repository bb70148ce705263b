# Candidate references of the spare flops: every scan register of the
# start layout with its chain place, clock leaf, and slacks on the start's
# sign-off parasitics, for sites.py to choose from.
# usage: SPARES_START, SPARES_SPEF_SS, SPARES_SPEF_FF, SPARES_OUT in the
# environment
source flow/common/load.tcl
source flow/eco/eco_lib.tcl
set tree_built 1
read_db $::env(SPARES_START)
set_wire_values
read_constraints
foreach corner $corners spef [list $::env(SPARES_SPEF_SS) $::env(SPARES_SPEF_FF)] {
    read_spef -corner $corner $spef
    read_spef -corner shift_$corner $spef
}
set block [ord::get_db_block]

# chain place of every element
set chain_of [dict create]
set lengths {}
foreach chain [scan_chains $block] {
    lassign $chain index members flops
    lappend lengths "$index $flops"
    foreach inst $members { dict set chain_of [$inst getName] $index }
}
puts "references: chains [join $lengths {, }]"

# A leaf is free-running when no clock gate stands between it and the
# clock's port: the leaf buffers behind gate copies pulse only when enabled.
proc gated_leaf {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match *dlclkp* $master]} { return 1 }
        if {[$driver isBlock] || [[$driver getMaster] isBlock]} { return 0 }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    error "clock path of [$net getName] is deeper than 40 cells"
}

# Setup is the worse of the D pin's and of the paths from Q, over every
# corner and mode; hold is at the successor's scan input, where the spare's
# chain joint will be, over every corner and mode.
set stream [open $::env(SPARES_OUT).new w]
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {__sdf} $master] || ![dict exists $::chain_next $name]} continue
    set next [$block findInst [dict get $::chain_next $name]]
    if {![regexp {__sdf} [[$next getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set driver [net_driver $clock_net]
    if {$driver eq "NULL"} continue
    set path [string map {\\ {}} $name]
    set next_path [string map {\\ {}} [$next getName]]
    set setup [get_property [get_pins $path/D] slack_max]
    set q_setup [get_property [get_pins $path/Q] slack_max]
    if {$q_setup ne "INF" && ($setup eq "INF" || $q_setup < $setup)} { set setup $q_setup }
    set hold [get_property [get_pins $next_path/SCD] slack_min]
    set clocks [lsort -unique [lmap c [get_property [get_pins $path/CLK] clocks] {get_name $c}]]
    # the net that the spare's scan input will take: the successor's
    set joint [[$next findITerm SCD] getNet]
    set loads [lmap t [$joint getITerms] {expr {[$t isOutputSignal] ? [continue] : [[$t getInst] getName]}}]
    lassign [$inst getLocation] x y
    puts $stream [list $name $x $y [dict get $chain_of $name] [$next getName] $setup $hold \
        [$clock_net getName] [[$driver getMaster] getName] [gated_leaf $clock_net] [join $clocks ,] [[[$next findITerm CLK] getNet] getName] $loads]
    incr count
}
close $stream
file rename -force $::env(SPARES_OUT).new $::env(SPARES_OUT)
puts "references: $count registers"

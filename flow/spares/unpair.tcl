# Inverter pairs that release 1.2's repair put on the top's late paths and
# that no longer gain come out: the pair's driver takes its loads again.
# A pair goes when both inverters came from the 1.2 repair, the first
# drives only the second, a path through it has under UNPAIR_SLACK ns of
# setup slack at ss, and its driver and loads lie within UNPAIR_SPAN um,
# so the pair serves no long wire.
# usage: UNPAIR_FROM (database), UNPAIR_SPEF, UNPAIR_CELLS (the repair's
# cell lists), UNPAIR_SLACK, UNPAIR_SPAN, ECO_OUT in the environment
source flow/common/load.tcl
source flow/eco/eco_lib.tcl
set tree_built 1
read_db $::env(UNPAIR_FROM)
set_wire_values
read_constraints
read_spef -corner $slow_corner $::env(UNPAIR_SPEF)
set block [ord::get_db_block]

set repaired [dict create]
foreach file $::env(UNPAIR_CELLS) {
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {[lindex $line 0] eq "added"} { dict set repaired [lindex $line 1] 1 }
    }
    close $stream
}

proc is_inverter {inst} { regexp {__(clk)?inv_\d+$} [[$inst getMaster] getName] }
proc pin_point {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set pairs {}
foreach name [dict keys $repaired] {
    set first [$block findInst $name]
    if {$first eq "NULL" || ![is_inverter $first]} continue
    set middle [[$first findITerm Y] getNet]
    set loads [lsearch -all -inline -not -exact [lmap t [$middle getITerms] {expr {[$t isOutputSignal] ? "" : $t}}] ""]
    if {[llength $loads] != 1} continue
    set second [[lindex $loads 0] getInst]
    if {![dict exists $repaired [$second getName]] || ![is_inverter $second]} continue
    set slack [get_property [get_pins [string map {\\ {}} [$second getName]]/Y] slack_max]
    if {$slack eq "INF" || $slack >= $::env(UNPAIR_SLACK)} continue
    # span from the pair's driver to its farthest load
    set input [[$first findITerm A] getNet]
    set driver ""
    foreach t [$input getITerms] { if {[$t isOutputSignal]} { set driver $t } }
    if {$driver eq ""} continue
    lassign [pin_point $driver] dx dy
    set span 0
    set output [[$second findITerm Y] getNet]
    foreach t [$output getITerms] {
        if {[$t isOutputSignal]} continue
        lassign [pin_point $t] x y
        set span [expr {max($span, abs($x - $dx) + abs($y - $dy))}]
    }
    set span [expr {$span / 1000.0}]
    puts [format "unpair: %s -> %s, slack %.3f ns, span %.1f um, driver %s" [$first getName] [$second getName] $slack $span [[$driver getInst] getName]]
    if {$span > $::env(UNPAIR_SPAN)} continue
    lappend pairs [list $first $second $input $middle $output]
}

set stream [open $::env(ECO_OUT)/2_0_unpair.removed w]
foreach pair $pairs {
    lassign $pair first second input middle output
    foreach t [$output getITerms] {
        if {[$t isOutputSignal]} continue
        $t disconnect
        $t connect $input
    }
    foreach inst [list $first $second] {
        puts $stream "removed [$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $middle
    odb::dbNet_destroy $output
}
close $stream
puts "unpair: [llength $pairs] pairs removed"
write_db $::env(ECO_OUT)/2_0_unpair.odb

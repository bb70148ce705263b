# Clock leaves that take a spare flop, before the first route: the start's
# sign-off parasitics with each leaf loaded by its spare's clock pin and
# the wire to it, then clock arrival and slew at every sink of those leaves
# against the start's, at one corner a session.
# usage: CORNERS (one), SPARES_START (database), SPARES_SPEF (its
# parasitics at that corner), SPARES_LEAVES (written by the place stage),
# SPARES_OUT
source flow/common/load.tcl
source flow/eco/eco_lib.tcl
set tree_built 1
read_db $::env(SPARES_START)
set_wire_values
read_constraints
read_spef -corner $slow_corner $::env(SPARES_SPEF)
set block [ord::get_db_block]

# the sdfrtp_1 clock pin and 0.2 fF a um of met1 to met2 wire
set pin_load 0.0023
set wire_load 0.0002

proc sinks {net} {
    set pins {}
    foreach t [$net getITerms] {
        if {[$t isOutputSignal]} continue
        lappend pins [get_pins [string map {\\ {}} [[$t getInst] getName]]/[[$t getMTerm] getName]]
    }
    return $pins
}

set loads [dict create]
set stream [open $::env(SPARES_LEAVES)]
foreach line [split [read $stream] \n] {
    if {[llength $line] != 3} continue
    lassign $line flop leaf wire
    dict set loads $leaf [expr {[dict exists $loads $leaf] ? [dict get $loads $leaf] : 0} + $pin_load + $wire_load * $wire]
}
close $stream

set before [dict create]
dict for {leaf load} $loads {
    foreach pin [sinks [find_net $leaf]] {
        dict set before [get_full_name $pin] [list [sta::pin_property $pin arrival_max_rise] [sta::pin_property $pin slew_max_rise]]
    }
}
dict for {leaf load} $loads { set_load $load [get_nets [string map {\\ {}} $leaf]] }

set out [open $::env(SPARES_OUT) w]
set worst_delta 0
set worst_slew 0
dict for {leaf load} $loads {
    set delta 0
    set slew 0
    foreach pin [sinks [find_net $leaf]] {
        lassign [dict get $before [get_full_name $pin]] arrival
        set delta [expr {max($delta, [sta::pin_property $pin arrival_max_rise] - $arrival)}]
        set slew [expr {max($slew, [sta::pin_property $pin slew_max_rise])}]
    }
    set worst_delta [expr {max($worst_delta, $delta)}]
    set worst_slew [expr {max($worst_slew, $slew)}]
    puts $out [format "%s +%.1f fF: arrival +%.1f ps, slew %.1f ps" $leaf [expr {$load * 1000}] [expr {$delta * 1000}] [expr {$slew * 1000}]]
}
close $out
puts [format "clock_check: %d leaves at %s: arrival rises by at most %.1f ps, clock slew at most %.1f ps" \
    [dict size $loads] $slow_corner [expr {$worst_delta * 1000}] [expr {$worst_slew * 1000}]]

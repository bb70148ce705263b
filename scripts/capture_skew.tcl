source [file join [file dirname [info script]] flat_design.tcl]

set limit 0.8
set lanes_expected [env_or CHECK_LANES [expr {$level eq "top" ? 12 : 4}]]

proc lane_clock {lane} {
    if {$::level eq "top"} { return fwd_clk[expr {$lane / 4}] }
    return fwd_clk
}

# rising-edge arrival at a pin
proc arrival {pin clock transitions} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set early {}
    set late {}
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) \^\)\s+r\s+(\S+)\s+f\s+(\S+)} $line -> name rise fall]} continue
        if {$name ne $clock} continue
        foreach {kind value} [list r $rise f $fall] {
            if {$kind ni $transitions} continue
            if {![regexp {^(-?[\d.]+):(-?[\d.]+)$} $value -> min max]} continue
            lappend early $min
            lappend late $max
        }
    }
    if {![llength $late]} { error "no arrival of $clock at [get_full_name $pin]" }
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

# capture flop of a port
proc capture_pin {port} {
    set found {}
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        if {[$pin is_top_level_port]} continue
        set clocks [get_pins -quiet -of_objects [$pin instance] -filter "is_register_clock == 1"]
        if {[llength $clocks]} { lappend found $pin }
    }
    if {[llength $found] != 1} {
        error "[get_full_name $port] reaches [llength $found] register inputs, not one"
    }
    return [lindex $found 0]
}

# lanes present
set lanes {}
foreach port [get_ports -quiet lane*_frame] {
    if {[regexp {^lane(\d+)_frame$} [get_full_name $port] -> lane]} { lappend lanes $lane }
}
set lanes [lsort -integer $lanes]
if {[llength $lanes] != $lanes_expected} {
    error "found [llength $lanes] lanes, expected $lanes_expected"
}

puts [format "%-5s %-13s %-5s %9s %9s %9s %7s  %s" lane corner view min max spread limit verdict]
set failed 0
foreach lane $lanes {
    set clock [lane_clock $lane]
    set ports [get_ports lane${lane}_frame]
    foreach bit [get_ports lane${lane}_data*] { lappend ports $bit }
    if {[llength $ports] != 17} { error "lane $lane has [llength $ports] pins, not 17" }

    set offsets {}
    foreach port $ports {
        set data [capture_pin $port]
        set flop [$data instance]
        set clock_pin [get_pins -of_objects $flop -filter "is_register_clock == 1"]
        lassign [arrival $data $clock {r f}] data_early data_late
        lassign [arrival $clock_pin $clock {r}] clock_early clock_late
        lappend offsets [list [get_full_name $flop] [expr {$data_early - $clock_early}] [expr {$data_late - $clock_late}]]
    }

    # larger of the two spreads
    set worst {}
    foreach view {early late} index {1 2} {
        set sorted [lsort -real -index $index $offsets]
        set low [lindex $sorted 0]
        set high [lindex $sorted end]
        set spread [expr {[lindex $high $index] - [lindex $low $index]}]
        if {![llength $worst] || $spread > [lindex $worst 1]} {
            set worst [list $view $spread [lindex $low $index] [lindex $high $index] [lindex $low 0] [lindex $high 0]]
        }
    }
    lassign $worst view spread low high low_flop high_flop
    set verdict [expr {$spread <= $limit ? "pass" : "FAIL"}]
    if {$spread > $limit} { incr failed }
    puts [format "%-5s %-13s %-5s %9.3f %9.3f %9.3f %7.3f  %s" $lane $corner $view $low $high $spread $limit $verdict]
    if {$spread > $limit} { puts "      earliest $low_flop, latest $high_flop" }
}

if {$failed} {
    puts "capture skew: $failed lanes over $limit ns at $corner"
    exit 1
}
puts "capture skew: every lane within $limit ns at $corner"

source [file join [file dirname [info script]] flat_design.tcl]

set limits {
    core_clk 4.5 0.7
    fwd_clk0 3.5 0.5
    fwd_clk1 3.5 0.5
    fwd_clk2 3.5 0.5
    bx_clk 4.0 0.6
}
# quad clocks
if {$level eq "quad"} { set limits {core_clk 4.5 0.7 fwd_clk 3.5 0.5} }

# sinks, clock gates excluded
set sinks [get_pins -hierarchical -filter "is_register_clock == 1" *]
if {![llength $sinks]} { error "found no register clock pin" }

# rising arrivals at each sink
set arrivals {}
set unparsed 0
foreach pin $sinks {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) \^\)\s+r\s+(\S+)\s+f} $line -> clock rise]} continue
        if {![regexp {^(-?[\d.]+):(-?[\d.]+)$} $rise -> early late]} continue
        dict lappend arrivals $clock [list [get_full_name $pin] $early $late]
    }
}

puts [format "%-9s %-13s %6s %9s %6s %7s %6s %5s  %s" clock corner sinks insertion limit skew limit view verdict]
set failed 0
foreach {clock insertion_limit skew_limit} $limits {
    if {![llength [get_clocks -quiet $clock]]} { error "the SDC defines no clock $clock" }
    if {![dict exists $arrivals $clock]} { error "$clock reaches no sink" }
    set found [dict get $arrivals $clock]
    set edge [lindex [[get_clocks $clock] waveform] 0]

    set insertion [expr {[lindex [lsort -real -index 2 $found] end 2] - $edge}]
    set latest [lindex [lsort -real -index 2 $found] end 0]
    set skew -1
    foreach view {early late} index {1 2} {
        set sorted [lsort -real -index $index $found]
        set spread [expr {[lindex $sorted end $index] - [lindex $sorted 0 $index]}]
        if {$spread > $skew} {
            set skew $spread
            set skew_view $view
            set extremes [list [lindex $sorted 0 0] [lindex $sorted end 0]]
        }
    }

    set verdict pass
    if {$insertion > $insertion_limit || $skew > $skew_limit} {
        set verdict FAIL
        incr failed
    }
    puts [format "%-9s %-13s %6d %9.3f %6.2f %7.3f %6.2f %5s  %s" $clock $corner [llength $found] \
        $insertion $insertion_limit $skew $skew_limit $skew_view $verdict]
    puts "          latest $latest; earliest [lindex $extremes 0] and latest [lindex $extremes 1] ($skew_view)"
}

if {$failed} {
    puts "clock tree: $failed clocks over their limits at $corner"
    exit 1
}
puts "clock tree: every clock within its limits at $corner"

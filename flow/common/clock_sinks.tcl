# Arrivals are read pin by pin. report_clock_latency would mix corners in a
# session with several of them.
proc report_clock_sinks {name} {
    set sinks [get_pins -hierarchical -filter "is_register_clock == 1" *]
    set out [open $::reports/$name.clock_sinks.rpt w]
    puts $out [format "%-9s %-13s %6s %9s %7s %5s  %s" clock corner sinks insertion skew view "earliest and latest"]
    foreach scene [get_scenes -modes func] {
        set corner [get_name $scene]
        set arrivals {}
        foreach pin $sinks {
            with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
            foreach line [split $text \n] {
                if {![regexp {^\((\S+) \^\)\s+r\s+(-?[\d.]+):(-?[\d.]+)\s+f} $line -> clock early late]} continue
                dict lappend arrivals $clock [list [get_full_name $pin] $early $late]
            }
        }
        foreach clock [lsort [dict keys $arrivals]] {
            set found [dict get $arrivals $clock]
            set edge [lindex [[get_clocks $clock] waveform] 0]
            set insertion [expr {[lindex [lsort -real -index 2 $found] end 2] - $edge}]
            set skew -1
            foreach view {early late} index {1 2} {
                set sorted [lsort -real -index $index $found]
                set spread [expr {[lindex $sorted end $index] - [lindex $sorted 0 $index]}]
                if {$spread > $skew} {
                    set skew $spread
                    set worst [list $view [lindex $sorted 0 0] [lindex $sorted end 0]]
                }
            }
            lassign $worst view earliest latest
            puts $out [format "%-9s %-13s %6d %9.3f %7.3f %5s  %s %s" $clock $corner [llength $found] $insertion $skew $view $earliest $latest]
            puts "clock sinks of $name: $clock at $corner, [llength $found] sinks, insertion [format %.3f $insertion] ns, skew [format %.3f $skew] ns ($view)"
        }
    }
    close $out
}

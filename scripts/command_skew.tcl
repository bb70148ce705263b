# usage: SKEW_SESSION=RUN/timing/MODE/CORNER SKEW_OUT=FOLDER openroad -no_init -no_splash -threads 1 -exit scripts/command_skew.tcl
# (scripts/command_skew.sh runs it for every session of a sign-off run)

proc need {file} {
    if {![file readable $file]} { error "cannot read $file" }
    return $file
}

set session [file normalize $::env(SKEW_SESSION)]
set out [file normalize $::env(SKEW_OUT)]
file mkdir $out

# inputs as the session's own script names them
# The script's settings are read in a safe interpreter, so nothing else of
# the script runs here.
set reader [interp create -safe]
$reader eval { namespace eval ::so {} }
set inputs {odb libs spef sdc vars root helper}
set stream [open [need $session/sta.tcl]]
foreach line [split [read $stream] \n] {
    if {[regexp {^set ::so::(\w+) } $line -> key] && $key in $inputs} { $reader eval $line }
}
close $stream
foreach key $inputs {
    if {![$reader eval [list info exists ::so::$key]]} { error "$session/sta.tcl does not set ::so::$key" }
    set $key [$reader eval [list set ::so::$key]]
}
interp delete $reader

# design and parasitics
suppress_message STA 1212
foreach lib $libs { read_liberty [need $lib] }
read_db [need $odb]

proc read_parasitics {spef} {
    if {$spef eq ""} return
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER [need $spef]] 1]
    read_spef $spef
    sta::set_path_divider /
}
read_parasitics $spef

# constraints of the mode, from the project's root
source [need $helper]
set ::clock_tree_built 1
foreach {name value} $vars {
    set ::$name $value
    set ::env($name) $value
}
cd $root
foreach file $sdc { source [need $file] }
cd $out
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation

# The command reads the parasitics again after the SDC, because a set_load
# after an arrival query keeps the nets' reduced models.
read_parasitics $spef

# latency of each sink, by the clock_arrival procedures that the SDC sources
set sinks [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict size $sinks]} { error "no clock reaches a sink" }

proc ns {seconds} { format %.6f [expr {$seconds * 1e9}] }

# early and late arrival of the sink's active edge
proc arrivals {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    set found {}
    foreach side {min max} {
        dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
            lassign $key label corner source
            if {$label ne $clock} continue
            dict lappend found $side $time
            dict set found source $source
        }
    }
    list $edge [dict get $found source] [ns [tcl::mathfunc::min {*}[dict get $found min]]] \
        [ns [tcl::mathfunc::max {*}[dict get $found max]]]
}

set table [open $out/sinks.tsv w]
puts $table [join {clock pin cell pin_edge clock_edge early late latency} \t]
set summary [open $out/spread.tsv w]
dict for {clock pins} $sinks {
    set ranked {}
    dict for {pin corners} $pins {
        set latency [ns [lindex $corners 1]]
        set cell [get_property [$pin instance] ref_name]
        puts $table [join [list $clock [get_full_name $pin] $cell {*}[arrivals $pin $clock] $latency] \t]
        lappend ranked [list $latency [get_full_name $pin]]
    }
    set ranked [lsort -real -index 0 $ranked]
    lassign [lindex $ranked 0] earliest_latency earliest
    lassign [lindex $ranked end] latest_latency latest
    set spread [format %.6f [expr {$latest_latency - $earliest_latency}]]
    puts $summary [join [list $clock [llength $ranked] $spread $latest $latest_latency $earliest $earliest_latency] \t]
}
close $table
close $summary

# widest skew between sinks that a path may join
# A pair counts where the one's output reaches a data, scan, reset or set
# input of the other, in any mode. Rising edges are compared, at which the
# flip-flops launch and capture and a lockup latch closes.
set related [open $out/related.tsv w]
dict for {clock pins} $sinks {
    set rising {}
    dict for {pin corners} $pins {
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $found $clock]} { dict set rising [get_full_name $pin] [lindex [dict get $found $clock] 1] }
    }
    set widest {0 - -}
    set pairs 0
    dict for {pin corners} $pins {
        set capture [get_full_name $pin]
        if {![dict exists $rising $capture]} continue
        foreach input [get_pins -of_objects [$pin instance] -filter "direction == input"] {
            foreach start [get_fanin -to $input -startpoints_only -flat] {
                set launch [get_full_name $start]
                if {$launch eq $capture || ![dict exists $rising $launch]} continue
                incr pairs
                set skew [expr {[dict get $rising $capture] - [dict get $rising $launch]}]
                if {abs($skew) > abs([lindex $widest 0])} { set widest [list $skew $launch $capture] }
            }
        }
    }
    puts $related [join [list $clock $pairs [ns [lindex $widest 0]] {*}[lrange $widest 1 2]] \t]
}
close $related
puts "command_skew: [dict size $sinks] clocks measured in $session"

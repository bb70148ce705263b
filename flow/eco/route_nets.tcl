set eco_dir [file dirname [info script]]
set work $::env(ECO_WORK)
file mkdir $work
foreach name {held.def routed.def drc.rpt congestion.rpt} {
    file delete $work/$name
}

# Every net that ECO_NETS does not list becomes special wiring, which the
# router neither moves nor routes again. Wire type FIXED and dont_touch do
# not keep it from moving neighbours and clock trunks.
exec python3 $eco_dir/hold_nets.py >@ stdout 2>@ stderr

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $work/held.def

set stream [open $::env(ECO_NETS)]
set listed [lsearch -all -inline -not [split [read $stream] \n] {}]
close $stream
set block [ord::get_db_block]
set cells [llength [$block getInsts]]

# routing as in the flow's route stages
source flow/pickerel_xmux/settings.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
# The flow's layer adjustments. Dropping them (run E15) did not keep
# nets from going round SRAM columns: 25 detours in the first route,
# against 34 with them in run E16, on different placements.
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $work/congestion.rpt -allow_congestion -verbose
# Antennas of the routed nets are cured with metal bridges only: a diode
# that the router added would be lost in the splice. The ECO's antenna
# stage adds the diodes that bridges leave to it.
set seed [expr {[info exists ::env(ECO_ROUTE_SEED)] ? $::env(ECO_ROUTE_SEED) : 0}]
detailed_route -output_drc $work/drc.rpt -droute_end_iter 64 -verbose 1 -bridge_antennas -or_seed $seed
write_def $work/routed.def

# markers and unrouted nets
if {![file exists $work/drc.rpt]} {
    error "the router wrote no DRC report ($work/drc.rpt)"
}
# A marker between held nets alone is a finding of the router on wiring
# that it may not touch: it is listed, and the final layout's checks judge
# it. Any other marker fails the step.
set stream [open $work/drc.rpt]
set report [read $stream]
close $stream
set listed_set [dict create]
foreach name $listed { dict set listed_set [string map {\\ {}} $name] 1 }
set added_set [dict create]
if {[info exists ::env(ECO_ADDED_CELLS)]} {
    set stream [open $::env(ECO_ADDED_CELLS)]
    foreach line [split [read $stream] \n] {
        if {[lindex $line 0] eq "added"} { dict set added_set [lindex $line 1] 1 }
    }
    close $stream
}
set markers 0
set held_markers 0
foreach {all sources} [regexp -all -inline {violation type[^\n]*\n\s*srcs:([^\n]*)} $report] {
    set ours 0
    foreach source [regexp -all -inline {\S+} [string map {\\ {}} $sources]] {
        if {[string match inst:* $source]} {
            set inst [string range $source 5 end]
            if {![info exists ::env(ECO_ADDED_CELLS)] || [dict exists $added_set $inst]} { set ours 1 }
        } elseif {[dict exists $listed_set [string range $source 4 end]]} {
            set ours 1
        }
    }
    if {$ours} { incr markers } else { incr held_markers }
}
if {$held_markers} {
    puts "route_nets: $held_markers markers between held nets alone, left to the final checks"
}
set unrouted {}
foreach name $listed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "listed net $name is not in the design"
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
puts "route_nets: [llength $listed] listed nets, $markers markers, [llength $unrouted] unrouted"
if {$markers > 0} {
    error "the router left $markers markers, see $work/drc.rpt"
}
if {[llength $unrouted] > 0} {
    error "[llength $unrouted] listed nets are not routed, the first [lindex $unrouted 0]"
}

# A cell that the router adds, such as an antenna diode, would be lost in
# the splice, so such a route fails.
if {[llength [$block getInsts]] != $cells} {
    error "the router changed the cell count from $cells to [llength [$block getInsts]]"
}

exec python3 $eco_dir/splice_nets.py >@ stdout 2>@ stderr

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

# Open outputs of the spare cells that ECO_FREE_OUTPUTS lists stay free of
# the routed nets' met1, so that a later change reaches them with an mcon:
# released nets routed again over channel clusters covered six of them
# (run T5).
if {[info exists ::env(ECO_FREE_OUTPUTS)] && [file exists $::env(ECO_FREE_OUTPUTS)]} {
    set kept 0
    set met1 [[ord::get_db_tech] findLayer met1]
    set stream [open $::env(ECO_FREE_OUTPUTS)]
    set names [lsearch -all -inline -not [split [read $stream] \n] {}]
    close $stream
    foreach name $names {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} { error "route_nets: no spare $name to keep free" }
        set box [$inst getBBox]
        set orient [$inst getOrient]
        if {$orient ni {R0 MX}} { error "route_nets: [$inst getName] stands in $orient" }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} continue
            # one mcon's met1 cover at the middle of the pin's largest li1
            # shape, placed as the row flips the cell: the whole pin held
            # the cluster's own tie wires off its inputs (run T7)
            set best ""
            set best_area 0
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[[$shape getTechLayer] getName] ne "li1"} continue
                    set area [expr {double([$shape xMax] - [$shape xMin]) * ([$shape yMax] - [$shape yMin])}]
                    if {$area > $best_area} { set best $shape; set best_area $area }
                }
            }
            if {$best eq ""} continue
            set cx [expr {[$box xMin] + ([$best xMin] + [$best xMax]) / 2}]
            if {$orient eq "R0"} {
                set cy [expr {[$box yMin] + ([$best yMin] + [$best yMax]) / 2}]
            } else {
                set cy [expr {[$box yMax] - ([$best yMin] + [$best yMax]) / 2}]
            }
            set half [ord::microns_to_dbu 0.145]
            odb::dbObstruction_create [ord::get_db_block] $met1 [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
            incr kept
        }
    }
    puts "route_nets: $kept open spare outputs keep an mcon place free of met1"
}

# A block's own ECO keeps its new wires off its edges, as its flow did
# (ECO_PIN_EDGES: depth and gap in um): the top's wires to the pins run up
# to its edge.
if {[info exists ::env(ECO_PIN_EDGES)]} {
    source flow/common/pins.tcl
    lassign $::env(ECO_PIN_EDGES) depth gap
    block_pin_edges $depth $gap
    lassign [die_box] x0 y0 x1 y1
    set strips 0
    foreach {edge layers} {west {met1 met2 met4} east {met1 met2 met4} south {met1 met3 met4} north {met1 met3 met4}} {
        switch $edge {
            west  { set rect [list $x0 $y0 [expr {$x0 + $depth}] $y1] }
            east  { set rect [list [expr {$x1 - $depth}] $y0 $x1 $y1] }
            south { set rect [list $x0 $y0 $x1 [expr {$y0 + $depth}]] }
            north { set rect [list $x0 [expr {$y1 - $depth}] $x1 $y1] }
        }
        foreach name $layers {
            odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $name] {*}[lmap value $rect { ord::microns_to_dbu $value }]
            incr strips
        }
    }
    puts "route_nets: $strips edge strips on the layers without pins"
}

set stream [open $::env(ECO_NETS)]
set listed [lsearch -all -inline -not [split [read $stream] \n] {}]
close $stream
set block [ord::get_db_block]
set cells [llength [$block getInsts]]

# routing as in the flow's route stages
source flow/$::env(LEVEL)/settings.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
# Length bounds: a net that the start layout routes with the same pins may
# come back at most 15% or 30 um longer; any other net at most 1.3 times
# its pins' half-perimeter, more for many pins, and 40 um.
exec python3 $eco_dir/net_lengths.py $::env(ECO_START_DEF) $::env(ECO_NETS) $work/lengths.txt >@ stdout 2>@ stderr
set start_length [dict create]
set stream [open $work/lengths.txt]
foreach line [split [read $stream] \n] {
    if {[llength $line] == 3} { dict set start_length [lindex $line 0] [lrange $line 1 2] }
}
close $stream
set bounded 0
foreach name $listed {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} continue
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
    }
    set hpwl [expr {max(0, ($x1 - $x0) + ($y1 - $y0)) / 1000.0}]
    set key [string map {\\ {}} $name]
    # The spares' changed nets (leaves, scan enables, chain nets) gain a pin
    # and keep the start's bound all the same (ECO_START_BOUNDS).
    set same_pins [expr {[dict exists $start_length $key] && [lindex [dict get $start_length $key] 1] == $pins}]
    if {[dict exists $start_length $key] && [info exists ::env(ECO_START_BOUNDS)]} { set same_pins 1 }
    if {$same_pins} {
        set length [lindex [dict get $start_length $key] 0]
        set bound [expr {max(1.15 * $length, $length + 30.0)}]
    } else {
        set bound [expr {$hpwl * (1.3 + 0.15 * max(0, $pins - 3)) + 40.0}]
    }
    if {[catch {set_net_routing -max_length [format %.1f $bound] [get_nets $name]} message]} {
        error "no length bound for $name: $message"
    }
    incr bounded
}
puts "route_nets: $bounded nets have a length bound"
# No rounds of rip-up against overflow: in the channels between SRAM rows,
# which the held wiring fills, the first routes of the listed nets already
# meet 4,774 tracks of overflow on 2,395 gcell edges (run E26), and those
# rounds sent the listed nets round SRAM columns. Routes from E24's placement
# (run E26): 34 detours with rounds and no bounds, 27 with bounds, 19
# without rounds, 2 with bounds and without rounds. The detailed router
# finds the free tracks that the held wiring leaves.
global_route -congestion_report_file $work/congestion.rpt -allow_congestion -verbose -congestion_iterations 0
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

proc bit_index {port} {
    if {[regexp {\[(\d+)\]$} [get_name $port] -> index]} { return $index }
    return 0
}

# bus bits in index order
proc bus_ports {pattern} {
    lsort -command {apply {{a b} {expr {[bit_index $a] - [bit_index $b]}}}} [get_ports $pattern]
}

proc die_box {} {
    set box [[ord::get_db_block] getDieArea]
    list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
         [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]
}

# nearest track of a layer
proc track_near {layer_name value} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set coordinates [$grid getGridY]
    } else {
        set coordinates [$grid getGridX]
    }
    set target [ord::microns_to_dbu $value]
    set best [lindex $coordinates 0]
    foreach coordinate $coordinates {
        if {abs($coordinate - $target) < abs($best - $target)} { set best $coordinate }
    }
    ord::dbu_to_microns $best
}

# ports along an edge at a pitch
proc place_edge_pins {ports edge layer start pitch} {
    lassign [die_box] x0 y0 x1 y1
    set position $start
    foreach port $ports {
        set along [track_near $layer $position]
        switch $edge {
            west  { set location [list $x0 $along] }
            east  { set location [list $x1 $along] }
            south { set location [list $along $y0] }
            north { set location [list $along $y1] }
        }
        place_pin -pin_name [get_name $port] -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

# ports spread over a span
proc spread_edge_pins {ports edge layer low high} {
    set count [llength $ports]
    set pitch [expr {($high - $low) / $count}]
    place_edge_pins $ports $edge $layer [expr {$low + $pitch / 2}] $pitch
}

# The strip along each pin edge is blocked, so that wires reach a pin only
# along its own track. The level above spaces its wires from the abstract as
# from wide metal, and a quad wire 0.37 um past a pin broke that spacing.
proc block_pin_edges {depth gap} {
    set block [ord::get_db_block]
    lassign [die_box] x0 y0 x1 y1
    set spans [dict create]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set left [ord::dbu_to_microns [$box xMin]]
                set bottom [ord::dbu_to_microns [$box yMin]]
                set right [ord::dbu_to_microns [$box xMax]]
                set top [ord::dbu_to_microns [$box yMax]]
                if {$left <= $x0} {
                    dict lappend spans [list west $layer] [list $bottom $top]
                } elseif {$right >= $x1} {
                    dict lappend spans [list east $layer] [list $bottom $top]
                } elseif {$bottom <= $y0} {
                    dict lappend spans [list south $layer] [list $left $right]
                } elseif {$top >= $y1} {
                    dict lappend spans [list north $layer] [list $left $right]
                }
            }
        }
    }
    set count 0
    dict for {key edge_spans} $spans {
        lassign $key edge layer_name
        set layer [[ord::get_db_tech] findLayer $layer_name]
        if {$edge in {west east}} {
            set low $y0
            set high $y1
        } else {
            set low $x0
            set high $x1
        }
        set free_from $low
        foreach span [concat [lsort -real -index 0 $edge_spans] [list [list [expr {$high + $gap}] $high]]] {
            set stop [expr {[lindex $span 0] - $gap}]
            if {$stop - $free_from > 0.1} {
                switch $edge {
                    west  { set rect [list $x0 $free_from [expr {$x0 + $depth}] $stop] }
                    east  { set rect [list [expr {$x1 - $depth}] $free_from $x1 $stop] }
                    south { set rect [list $free_from $y0 $stop [expr {$y0 + $depth}]] }
                    north { set rect [list $free_from [expr {$y1 - $depth}] $stop $y1] }
                }
                odb::dbObstruction_create $block $layer {*}[lmap value $rect { ord::microns_to_dbu $value }]
                incr count
            }
            set free_from [expr {max($free_from, [lindex $span 1] + $gap)}]
        }
    }
    puts "pin edge obstructions: $count"
}

# The obstructions go before the abstract is written, which would merge them
# with the pins into one blocked strip.
proc unblock_pin_edges {} {
    set count 0
    foreach obstruction [[ord::get_db_block] getObstructions] {
        odb::dbObstruction_destroy $obstruction
        incr count
    }
    puts "pin edge obstructions removed: $count"
}

source flow/common/load.tcl
source flow/eco/eco_lib.tcl

read_db $::env(ECO_OUT)/$::env(ECO_PLACE_FROM).odb
set block [ord::get_db_block]

# new cells are the unplaced ones; every other cell keeps its place
set new {}
set start {}
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status eq "NONE" || $status eq "UNPLACED"} {
        lappend new $inst
    } else {
        dict set start [$inst getName] [list [$inst getLocation] $status]
    }
}
puts "place: [llength $new] new cells"

# Start places: the mean of each new cell's neighbours, first on nets of at
# most 24 pins (clock, reset and scan enable nets say little about a place),
# then on any net; repeated so that cells joined only to new cells follow
# their cone.
set placed [dict create]
proc neighbour_mean {inst start placed limit} {
    set sx 0
    set sy 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > $limit} continue
        foreach other [$net getITerms] {
            set o [$other getInst]
            if {$o eq $inst} continue
            if {[dict exists $start [$o getName]]} {
                lassign [lindex [dict get $start [$o getName]] 0] x y
            } elseif {[dict exists $placed [$o getName]]} {
                lassign [dict get $placed [$o getName]] x y
            } else continue
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            incr count
        }
    }
    if {$count == 0} { return {} }
    return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}
# A new register stands at the target that the scan stage gave it
# (new_cell_targets), next to the reference whose clock leaf it joined.
set targets [dict create]
set stream [open $::env(ECO_OUT)/3_scan.targets]
foreach line [split [read $stream] \n] {
    if {[llength $line] == 3} { dict set targets [lindex $line 0] [lrange $line 1 2] }
}
close $stream
set registers [dict create]
foreach inst $new {
    if {![[$inst getMaster] isSequential]} continue
    if {![dict exists $targets [$inst getName]]} { error "new register [$inst getName] has no target" }
    dict set placed [$inst getName] [dict get $targets [$inst getName]]
    dict set registers [$inst getName] 1
}
# A new gate that drives registers' D pins, as a rectification gate drives
# its register's, stands next to them: its output wire is short. (Run E30
# put such gates at their median targets instead, next to their 1.1 cones:
# setup at ss was -0.259 ns against +0.007 ns with this rule (run E31), the
# late paths ending in long wires from the gates to their registers,
# sector_block[2] among them.)
foreach inst $new {
    if {[dict exists $registers [$inst getName]]} continue
    set sx 0
    set sy 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            set o [$other getInst]
            if {![[$o getMaster] isSequential] || [[$other getMTerm] getName] ne "D"} continue
            if {[dict exists $start [$o getName]]} {
                lassign [lindex [dict get $start [$o getName]] 0] x y
            } elseif {[dict exists $registers [$o getName]]} {
                lassign [dict get $placed [$o getName]] x y
            } else continue
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            incr count
        }
    }
    if {$count} {
        dict set placed [$inst getName] [list [expr {$sx / $count}] [expr {$sy / $count}]]
        dict set registers [$inst getName] 1
    }
}
# Every other new gate stands at its target, or at the mean of its
# neighbours if the scan stage gave it none (cells added after that stage).
foreach inst $new {
    if {[dict exists $registers [$inst getName]]} continue
    if {[dict exists $targets [$inst getName]]} {
        dict set placed [$inst getName] [dict get $targets [$inst getName]]
    }
}
foreach limit {24 100000} {
    for {set round 0} {$round < 8} {incr round} {
        foreach inst $new {
            if {[dict exists $registers [$inst getName]] || [dict exists $targets [$inst getName]]} continue
            if {$limit > 24 && [dict exists $placed [$inst getName]]} continue
            set mean [neighbour_mean $inst $start $placed $limit]
            if {$mean ne ""} { dict set placed [$inst getName] $mean }
        }
    }
}
foreach inst $new {
    if {![dict exists $placed [$inst getName]]} { error "no neighbour places [$inst getName]" }
}

set work $::env(ECO_OUT)/place_$::env(ECO_PLACE_TO)
set release $::env(ECO_OUT)/$::env(ECO_PLACE_TO).release
file delete $release
place_releasing $block $work $new $placed $release

# how far legalisation took the new cells from their start places
set worst 0
set far 0
foreach inst $new {
    lassign [dict get $placed [$inst getName]] x y
    lassign [$inst getLocation] lx ly
    set move [expr {abs($lx - $x) + abs($ly - $y)}]
    set worst [expr {max($worst, $move)}]
    if {$move > 50000} { incr far }
}
puts "place: new cells legalised, largest move [expr {$worst / 1000.0}] um, $far cells moved over 50 um"

# The cones join registers up to 2.2 mm apart (the read pipeline runs from
# the unit's middle to its reply queue in the east), so their long nets get
# buffers before routing, on placement estimates. Only the changed nets are
# repaired, and 1.1 cells keep their size. Setup is repaired after routing,
# on the extraction: on placement estimates 1.1 paths read up to 0.23 ns
# short, and their repair took hundreds of buffers.
# Each new pin that the patch cut at a 1.1 net takes, of the nets proved to
# carry its function, the one whose driver lies nearest to its cell now.
set retaken 0
set stream [open $::env(ECO_PATCH)]
foreach line [split [read $stream] \n] {
    if {![regexp {^eco_pin \{(.*?)\} (\S+) \{start (.*)\}$} $line -> name pin options]} continue
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set best ""
    foreach option $options {
        set net [find_net $option]
        if {$net eq "NULL" || [net_driver $net] eq "NULL"} continue
        set distance [driver_distance $net $x $y]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set iterm [$inst findITerm $pin]
    if {$best ne "" && $best ne [$iterm getNet]} {
        $iterm disconnect
        $iterm connect $best
        incr retaken
    }
}
close $stream
puts "place: $retaken new pins take a nearer 1.1 net of their function"

set tree_built 1
set_dont_use_cells
set_wire_values
read_constraints
set stream [open $work/nets.txt]
foreach name [split [read $stream] \n] { if {$name ne ""} { dict set changed $name 1 } }
close $stream
set held {}
foreach net [$block getNets] {
    if {![dict exists $changed [$net getName]] && [$net getSigType] eq "SIGNAL"} { lappend held [$net getName] }
}
set_dont_touch [get_nets $held]
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [$inst getMaster] }
set eco_cells [eco_added_cells $::env(ECO_OUT)]
foreach inst [$block getInsts] {
    if {![dict exists $eco_cells [name_key [$inst getName]]]} { $inst setDoNotTouch 1 }
}
set before_repair [cell_places $block]
estimate_parasitics -placement
repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
put_back_cells $block $before_repair
report_worst_slack -max
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
unset_dont_touch [get_nets $held]
set buffers {}
set resized {}
set reverted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend buffers $inst
    } elseif {[dict exists $start $name] && [$inst getMaster] ne [dict get $masters $name]} {
        $inst swapMaster [dict get $masters $name]
        incr reverted
    } elseif {[$inst getMaster] ne [dict get $masters $name]} {
        lappend resized $inst
    }
}
puts "place: repair added [llength $buffers] buffers and sized [llength $resized] new cells; $reverted start cells kept their size"
# A sized cell may no longer fit its place: it is placed again with the
# buffers.
set moving [concat $buffers $resized]
if {[llength $moving]} {
    set targets [dict create]
    foreach inst $moving { dict set targets [$inst getName] [$inst getLocation] }
    # (with the repair stage's limit of 100 um here too, run E21 put buffers
    # up to 390 um away, and its first route did not converge)
    place_releasing $block $work/buffers $moving $targets $release
}
if {[llength $buffers]} { write_cell_list $::env(ECO_OUT)/4_place.cells $buffers }

write_db $::env(ECO_OUT)/$::env(ECO_PLACE_TO).odb

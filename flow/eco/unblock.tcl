source flow/common/load.tcl
source flow/eco/eco_lib.tcl

# New cells whose pins the router found no access to, under the held
# wiring of the start nets, move to other free sites nearby.
read_db $::env(ECO_UNBLOCK_IN)
set block [ord::get_db_block]

set stream [open $::env(ECO_BLOCKED)]
set names [lsort -unique [lsearch -all -inline -not [split [read $stream] \n] {}]]
close $stream

set eco_cells [eco_added_cells $::env(ECO_OUT)]

# places without access, from this attempt and the ones before
set bad_file $::env(ECO_BLOCKED).places
set bad_boxes {}
if {[file exists $bad_file]} {
    set stream [open $bad_file]
    set bad_boxes [lsearch -all -inline -not [split [read $stream] \n] {}]
    close $stream
}
# A cell that fails again leaves a wider box behind: 2.76 um and a row
# more on each side for each failure before, so that it leaves the area.
set failures [dict create]
if {[file exists $bad_file.names]} {
    set stream [open $bad_file.names]
    foreach name [split [read $stream] \n] { if {$name ne ""} { dict incr failures $name } }
    close $stream
}
# A start cell without pin access lost it to new cells beside it, which
# move instead.
set blocked {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "blocked cell $name is not in the database" }
    if {[dict exists $eco_cells [name_key $name]]} {
        lappend blocked $name
        continue
    }
    set box [$inst getBBox]
    set near 0
    foreach other [dict keys $eco_cells] {
        set o [$block findInst $other]
        if {$o eq "NULL" || [$o getPlacementStatus] eq "NONE"} continue
        set b [$o getBBox]
        if {[$b xMax] > [$box xMin] - 3000 && [$b xMin] < [$box xMax] + 3000 && [$b yMax] > [$box yMin] - 100 && [$b yMin] < [$box yMax] + 100} {
            lappend blocked $other
            incr near
        }
    }
    if {!$near} { puts "unblock: start cell $name has no new cell beside it; its nets keep their wiring" }
}
set names [lsort -unique $blocked]
set moved {}
foreach name $names {
    set inst [$block findInst $name]
    set b [$inst getBBox]
    set grow [expr {[dict exists $failures $name] ? [dict get $failures $name] : 0}]
    set dx [expr {$grow * 2760}]
    set dy [expr {$grow * 2720}]
    lappend bad_boxes [list [expr {[$b xMin] - $dx}] [expr {[$b yMin] - $dy}] [expr {[$b xMax] + $dx}] [expr {[$b yMax] + $dy}]]
    lappend moved $inst
}
set stream [open $bad_file.names a]
puts $stream [join $names \n]
close $stream
set stream [open $bad_file w]
puts $stream [join $bad_boxes \n]
close $stream

# the blocked cells are placed again next to where they stood, off the
# places that failed; held nets that they meet there are routed again
set targets [dict create]
foreach inst $moved { dict set targets [$inst getName] [$inst getLocation] }
set ::env(RELEASE_AVOID) $bad_file
place_releasing $block $::env(ECO_BLOCKED).work $moved $targets [file dirname $::env(ECO_BLOCKED)]/release.txt
unset ::env(RELEASE_AVOID)
puts "unblock: [llength $moved] cells moved from places without pin access"

write_db $::env(ECO_UNBLOCK_OUT)

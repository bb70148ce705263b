source flow/common/load.tcl
source flow/eco/eco_lib.tcl

# start: the routed, signed-off top of the release
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

# Several start nets can carry a cone input's function (a register and its
# buffered copies); the one whose driver lies nearest the unit is taken.
set unit_x 0
set unit_y 0
set count 0
foreach inst [$block getInsts] {
    if {[string match $::env(ECO_UNIT)* [$inst getName]] && [[$inst getMaster] isSequential]} {
        lassign [$inst getLocation] x y
        set unit_x [expr {$unit_x + $x}]
        set unit_y [expr {$unit_y + $y}]
        incr count
    }
}
set unit_x [expr {$unit_x / $count}]
set unit_y [expr {$unit_y / $count}]

proc start_net {names} {
    set best ""
    set best_distance 0
    foreach name $names {
        set net [find_net $name]
        if {$net eq "NULL"} { error "start net $name is not in the database" }
        set distance [driver_distance $net $::unit_x $::unit_y]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

proc ref_net {ref} {
    switch -- [lindex $ref 0] {
        new { return [eco_net [lindex $ref 1]] }
        start { return [start_net [lrange $ref 1 end]] }
        port { return [[$::block findBTerm [lindex $ref 1]] getNet] }
        default { error "no net for [list $ref]" }
    }
}

set added {}
set rewired {}
set old_drivers {}

# A new register takes its scan twin at once, as the flow's scan stage
# maps it; the scan stage of the ECO joins its scan pins.
# The database holds the 1.1 registers' names with their brackets escaped,
# as the netlist gave them; a new register's name is written the same way,
# or the sign-off command's netlist and parasitics read its bit index as a
# bus and lose its nets (run E9).
proc eco_cell {name master} {
    if {[regexp {__df[rsx]tp_\d+$} $master]} { set master [string map {__df __sdf} $master] }
    set m [$::db findMaster $master]
    if {$m eq "NULL"} { error "no master $master" }
    if {[string first "\\\[" $name] < 0} { set name [string map {[ \\[ ] \\]} $name] }
    lappend ::added [odb::dbInst_create $::block $m $name]
}

# The new registers' clock pins are joined in the scan stage, to a net of
# the unit's existing tree.
proc eco_pin {name pin ref} {
    set inst [find_inst $name]
    if {[[$inst getMaster] isSequential] && $pin eq "CLK"} return
    [$inst findITerm $pin] connect [ref_net $ref]
}

proc eco_rewire {name pin ref} {
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    set driver [net_driver $old]
    if {$driver ne "NULL"} { lappend ::old_drivers $driver }
    $iterm disconnect
    $iterm connect [ref_net $ref]
    lappend ::rewired "$name/$pin"
}

source $::env(ECO_PATCH)

set removed [sweep_dead $old_drivers]

# reports for the frozen check's exceptions and the ECO's figures
set report [open $::env(ECO_OUT)/2_patch.cells w]
foreach inst $added { puts $report "added [$inst getName] [[$inst getMaster] getName]" }
foreach name $removed { puts $report "removed $name" }
foreach pin $rewired { puts $report "rewired $pin" }
close $report
puts "patch: [llength $added] cells added, [llength $removed] removed, [llength $rewired] pins rewired"

write_db $::env(ECO_OUT)/2_patch.odb

source flow/common/load.tcl
source flow/eco/eco_lib.tcl

read_db $::env(ECO_OUT)/$::env(ECO_FROM).odb
set block [ord::get_db_block]
set stage $::env(ECO_TO)
file delete $::env(ECO_OUT)/$stage.unchanged

# Diodes go on the nets that break the rule, with no margin, since a margin
# also takes held 1.1 nets near the limit; diodes only, since a bridge
# would change a held net's wiring here, outside the held routing. The
# changed nets are then routed again, every other net held, by the next
# stage.
set antennas [check_antennas -report_file $reports/$stage.antennas.rpt]
puts "antenna: $antennas violations"
set new {}
if {$antennas > 0} {
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    repair_antennas sky130_fd_sc_hd__diode_2 -diode_only
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} { lappend new $inst }
    }
    set start [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
            dict set start [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
        }
    }
    puts "antenna: [llength $new] diodes added"
    if {[llength $new]} { legalize_two_passes $block $::env(ECO_OUT)/antenna_$stage $new $start {} }
}
if {![llength $new]} { close [open $::env(ECO_OUT)/$stage.unchanged w] }
write_cell_list $::env(ECO_OUT)/$stage.cells $new
write_db $::env(ECO_OUT)/$stage.odb

source flow/common/load.tcl
source flow/eco/eco_lib.tcl

read_db $::env(ECO_OUT)/$::env(ECO_FROM).odb
set block [ord::get_db_block]
set stage $::env(ECO_TO)
# outputs of an earlier run of this stage go, since the later stages read
# every list of new cells that the folder holds
file delete $::env(ECO_OUT)/$stage.unchanged $::env(ECO_OUT)/$stage.release $::env(ECO_OUT)/$stage.cells

# Diodes go on the nets that break the rule, with no margin, since a margin
# also takes held 1.1 nets near the limit; diodes only, since a bridge
# would change a held net's wiring here, outside the held routing. The
# changed nets are then routed again, every other net held, by the next
# stage.
set antennas [check_antennas -report_file $reports/$stage.antennas.rpt]
puts "antenna: $antennas violations"
set new {}
if {$antennas > 0} {
    # The repair places its diodes itself and may move neighbours to do
    # so: every cell goes back to its place, and the diodes are legalised
    # as new cells are. They take names of the ECO's own, since the sweep
    # may have removed a 1.1 diode of the same name.
    set start [placed_cells $block]
    set wired {}
    foreach net [$block getNets] { if {[$net getWire] ne "NULL"} { lappend wired [$net getName] } }
    repair_antennas sky130_fd_sc_hd__diode_2 -diode_only
    # The repair takes the wiring off nets where it puts its cells (run E20:
    # 20 held 1.1 nets came out open): they are routed again by the next
    # stage.
    set stream [open $::env(ECO_OUT)/$stage.release w]
    set unwired 0
    foreach name $wired {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] eq "NULL"} { puts $stream $name; incr unwired }
    }
    close $stream
    puts "antenna: the repair took the wiring off $unwired nets, routed again next"
    set moved 0
    set fillers 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name]} {
            # The repair puts fill cells beside its diodes (FILLER_ANT_*);
            # the legalisation removes fill, and the final stage fills again.
            if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
                odb::dbInst_destroy $inst
                incr fillers
                continue
            }
            lappend new $inst
            continue
        }
        lassign [dict get $start $name] location status
        if {[$inst getLocation] ne $location} {
            $inst setLocation {*}$location
            $inst setPlacementStatus $status
            incr moved
        }
    }
    set count 0
    foreach inst $new { $inst rename "eco_antenna_[incr count]" }
    puts "antenna: [llength $new] diodes added ($fillers fill cells beside them taken out), $moved cells that the repair moved put back"
    if {[llength $new]} { legalize_two_passes $block $::env(ECO_OUT)/antenna_$stage $new $start {} }
}
if {![llength $new]} { close [open $::env(ECO_OUT)/$stage.unchanged w] }
write_cell_list $::env(ECO_OUT)/$stage.cells $new
write_db $::env(ECO_OUT)/$stage.odb

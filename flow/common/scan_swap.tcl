source flow/common/load.tcl
load_stage 2_1_floorplan

# Scan enables are joined now, so that placement sees their load.
set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable] getNet]

# odb swaps only masters with the same pins, so each flop is made anew in
# place.
proc replace_master {inst twin} {
    set name [$inst getName]
    set block [$inst getBlock]
    set new [odb::dbInst_create $block $twin ${name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$new findITerm [[$iterm getMTerm] getName]] connect $net
    }
    lassign [$inst getLocation] x y
    $new setLocation $x $y
    $new setOrient [$inst getOrient]
    $new setPlacementStatus [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    $new rename $name
    return $new
}

set swapped 0
set other {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df[rsx]tp)_(\d+)$} $master -> kind drive]} {
        if {[regexp {__(df|dl|sdf|edf|sedf)} $master] && ![string match *sdlclkp* $master]} {
            lappend other "[$inst getName] $master"
        }
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s${kind}_$drive]
    if {$twin eq "NULL"} { error "no scan twin for $master" }
    set inst [replace_master $inst $twin]
    [$inst findITerm SCE] connect $enable_net
    incr swapped
}
if {[llength $other]} { error "registers that have no scan twin: [lrange $other 0 20]" }
puts "scan flops: $swapped"

save_stage 2_2_scan_swap

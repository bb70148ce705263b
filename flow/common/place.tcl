proc row_at {y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} { return $row }
    }
    error "no row at [ord::dbu_to_microns $y] um"
}

# flip-flops loaded by a port
proc port_flops {port} {
    set found {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential]} {
                lappend found $inst
                continue
            }
            set inputs [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
            set outputs [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
            if {[llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
                lappend nets [[lindex $outputs 0] getNet]
            }
        }
    }
    return $found
}

proc center_microns {box} {
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# first free place in a row
proc fix_in_row {inst x y} {
    set row [row_at [ord::microns_to_dbu $y]]
    set row_box [$row getBBox]
    set width [[$inst getMaster] getWidth]
    set site [[$row getSite] getWidth]
    set left [expr {[$row_box xMin] + (([ord::microns_to_dbu $x] - [$row_box xMin]) / $site) * $site}]
    set taken {}
    foreach other [[ord::get_db_block] getInsts] {
        if {![$other isFixed] && [$other getPlacementStatus] ne "FIRM"} continue
        set box [$other getBBox]
        if {[$box yMin] != [$row_box yMin]} continue
        lappend taken [list [$box xMin] [$box xMax]]
    }
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span x0 x1
        if {$x1 <= $left || $x0 >= $left + $width} continue
        set left [expr {$x1 + (($x1 - [$row_box xMin]) % $site ? $site - ($x1 - [$row_box xMin]) % $site : 0)}]
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$row_box yMin]
    $inst setPlacementStatus FIRM
}

# A diode on each input's net lets the level above run long wires into the
# pin, since the abstract states the diode's area.
proc place_port_diodes {cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "no cell $cell" }
    set core [$block getCoreArea]
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
        set inst [odb::dbInst_create $block $master port_diode_[incr added]]
        [$inst findITerm DIODE] connect $net
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    puts "port diodes: $added"
}

# procedures shared by the ECO's stages

# A netlist name as the database spells it; escaped brackets are tried too.
proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

proc net_driver {net} {
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Manhattan distance from a net's driver (or input port) to a point
proc driver_distance {net x y} {
    set inst [net_driver $net]
    if {$inst ne "NULL"} {
        lassign [$inst getLocation] dx dy
    } else {
        set bterm [lindex [$net getBTerms] 0]
        if {$bterm eq ""} { return 1e12 }
        set box [$bterm getBBox]
        set dx [$box xMin]
        set dy [$box yMin]
    }
    return [expr {abs($dx - $x) + abs($dy - $y)}]
}

# loads of a net that need its value: antenna diodes do not count
proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} continue
        incr loads
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}

# Cells that only fed the rewired pins are removed, back through their
# fan-in, with the diodes and wires of their nets. Registers, macros and
# the clock network stay.
proc sweep_dead {seeds} {
    set removed {}
    set queue $seeds
    while {[llength $queue]} {
        set inst [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[catch {$inst getName} name]} continue
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} continue
        if {[regexp {__(s?dlclkp|clkbuf|clkinv|conb|tapvpwrvgnd|fill|decap|diode)} [$master getName]]} continue
        set live 0
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[net_loads $net]} { set live 1 }
            lappend outputs $net
        }
        if {$live} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
            set driver [net_driver [$iterm getNet]]
            if {$driver ne "NULL"} { lappend queue $driver }
        }
        lappend removed $name
        odb::dbInst_destroy $inst
        foreach net $outputs {
            foreach iterm [$net getITerms] {
                set diode [$iterm getInst]
                lappend removed [$diode getName]
                odb::dbInst_destroy $diode
            }
            odb::dbNet_destroy $net
        }
    }
    # input nets left without any connection
    return $removed
}

proc unit_centre {block prefix} {
    set sx 0
    set sy 0
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $prefix* [$inst getName]] && [[$inst getMaster] isSequential]} {
            lassign [$inst getLocation] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            incr count
        }
    }
    if {$count == 0} { error "no registers under $prefix" }
    return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# scan input pin of a chain element: a scan flop's SCD, a lockup latch's D
proc scan_input {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {__sdf} $master]} { return [$inst findITerm SCD] }
    if {[regexp {__dlxtn} $master]} { return [$inst findITerm D] }
    return NULL
}

# The chain element or chain start that drives a net, back through buffers
# delay cells and the inverter pairs of repair: a register, a latch, a
# block's pin or an input port. A long chain joint carries many repair
# buffers (20 in one joint of the top), so the walk stops only at 200, and
# a joint can pass a functional inverter of the kind clkinvlp (run R5).
proc scan_source {net} {
    for {set depth 0} {$depth < 200} {incr depth} {
        if {$net eq "NULL"} { return NULL }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver NULL
        set pin ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
            }
        }
        if {$driver eq "NULL"} { return NULL }
        set master [$driver getMaster]
        if {[$master isBlock]} { return [list block "[$driver getName]/$pin"] }
        if {[$master isSequential]} { return [list inst $driver] }
        if {![regexp {__((buf|clkbuf|inv|clkinv|clkinvlp|bufbuf|bufinv)_|dlygate|dlymetal|clkdlybuf)} [$master getName]]} { return NULL }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}

# The top's chain segments: {index {elements in order}} for each chain,
# the index from the chain's block pin or port (scan_out[k] or scan_in[k]).
# ::chain_next maps each element's name to the next one's.
proc scan_chains {block} {
    set previous [dict create]
    set heads {}
    foreach inst [$block getInsts] {
        set input [scan_input $inst]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
        set source [scan_source [$input getNet]]
        if {$source eq "NULL"} { error "scan input of [$inst getName] has no chain source" }
        if {[lindex $source 0] eq "inst"} {
            dict set previous [$inst getName] [[lindex $source 1] getName]
        } else {
            if {![regexp {\[(\d+)\]$} [lindex $source 1] -> index]} { error "chain start [lindex $source 1] has no index" }
            lappend heads [list $index $inst]
        }
    }
    set ::chain_next [dict create]
    dict for {name before} $previous {
        if {[dict exists $::chain_next $before]} { error "two elements follow $before" }
        dict set ::chain_next $before $name
    }
    set chains {}
    foreach head [lsort -integer -index 0 $heads] {
        lassign $head index inst
        set members [list $inst]
        set name [$inst getName]
        while {[dict exists $::chain_next $name]} {
            set name [dict get $::chain_next $name]
            lappend members [$block findInst $name]
        }
        set flops [lsearch -all -inline -regexp [lmap m $members {[$m getMaster] getName}] {__sdf}]
        lappend chains [list $index [lrange $members 0 end] [llength $flops]]
    }
    return $chains
}

# The new register takes the scan input that the reference's successor had.
proc insert_in_chain {block reference inst} {
    set name [$reference getName]
    if {![dict exists $::chain_next $name]} { error "$name ends its chain segment" }
    set next [$block findInst [dict get $::chain_next $name]]
    set input [scan_input $next]
    set net [$input getNet]
    $input disconnect
    [$inst findITerm SCD] connect $net
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL"} {
        set q [odb::dbNet_create $block "[$inst getName]__scan_q"]
        [$inst findITerm Q] connect $q
    }
    $input connect $q
    dict set ::chain_next $name [$inst getName]
    dict set ::chain_next [$inst getName] [$next getName]
}

# Fill leaves the rows, start cells are locked, and only the new cells are
# legalised into the free sites. start: name -> {location status} of every
# cell that must stay.
proc legalize_new {block start} {
    remove_fillers
    foreach inst [$block getInsts] {
        if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name]} continue
        lassign [dict get $start $name] location status
        if {[$inst getLocation] ne $location} { error "start cell $name moved from $location to [$inst getLocation]" }
        $inst setPlacementStatus $status
    }
}

# every placed cell with its place and status
proc placed_cells {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {$status ne "NONE" && $status ne "UNPLACED"} {
            dict set cells [$inst getName] [list [$inst getLocation] $status]
        }
    }
    return $cells
}

# ECO margin in ns: setup and hold at every corner, as sign-off wants
set eco_margin 0.06

# misses under a margin at every corner, and electrical violations
proc eco_margin_misses {margin} {
    set misses 0
    foreach corner $::corners {
        if {[worst_slack -max -corner $corner] < $margin} { incr misses }
        if {[worst_slack -min -corner $corner] < $margin} { incr misses }
    }
    tee -variable electrical {report_check_types -max_slew -max_capacitance -violators}
    incr misses [regexp -all {VIOLATED} $electrical]
    return $misses
}

# A name as a key: the database escapes the brackets of the 1.1 registers'
# names, and lists and logs may or may not.
proc name_key {name} { string map {\\ {}} $name }

# names of the cells that the ECO's stages added, from their lists, as keys
proc eco_added_cells {folder} {
    set cells [dict create]
    foreach file [glob -nocomplain $folder/*.cells] {
        set stream [open $file]
        foreach line [split [read $stream] \n] {
            set fields [regexp -all -inline {\S+} $line]
            if {[lindex $fields 0] eq "added"} { dict set cells [name_key [lindex $fields 1]] 1 }
        }
        close $stream
    }
    return $cells
}

proc write_cell_list {file cells} {
    set stream [open $file w]
    foreach inst $cells { puts $stream "added [$inst getName] [[$inst getMaster] getName]" }
    close $stream
}

# Held wiring stays where it is, so a new cell under a held li1 or met1
# wire can have no pin access. Such free sites near the new cells (box, in
# DEF units), and the boxes of places where the router found none, are
# held by locked fill cells while new cells are legalised; the caller
# destroys the holders. New cells must be unplaced when this runs.
proc hold_covered_sites {block work box bad_boxes mode} {
    file mkdir $work
    write_def $work/unplaced.def
    set stream [open $work/bad_boxes.txt w]
    foreach bad $bad_boxes { puts $stream $bad }
    close $stream
    exec python3 flow/eco/changed_nets.py $::env(ECO_START_DEF) $work/unplaced.def $work/nets.txt
    exec python3 flow/eco/covered_sites.py $work/unplaced.def $work/nets.txt $::env(SC_LEF) {*}$box $work/bad_boxes.txt $mode > $work/holders_$mode.tcl
}

proc place_holders {block file} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__fill_1]
    set holders {}
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {[lindex $line 0] ne "eco_hold"} continue
        set holder [odb::dbInst_create $block $master "eco_site_holder_[llength $holders]"]
        $holder setLocation [lindex $line 1] [lindex $line 2]
        $holder setPlacementStatus LOCKED
        lappend holders $holder
    }
    close $stream
    puts "[llength $holders] free sites held from new cells ([file tail $file])"
    return $holders
}

# Cells with met1 of their own besides the supply rails (full adders,
# flip-flops) short with a held met1 wire above them.
proc has_own_met1 {master} {
    foreach obstruction [$master getObstructions] {
        if {[[$obstruction getTechLayer] getName] eq "met1"} { return 1 }
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met1"} { return 1 }
            }
        }
    }
    return 0
}

# Legalisation of new cells in two passes: cells with met1 of their own
# first, away from every held li1 and met1 shape, then the others, away
# from held shapes over their pins. new: cells to place, at their start
# places; start: the cells that stay.
proc legalize_two_passes {block work new start bad_boxes} {
    set xs {}
    set ys {}
    foreach inst $new {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        dict set places [$inst getName] [list $x $y]
        $inst setPlacementStatus NONE
    }
    set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    foreach mode {metal pins} { hold_covered_sites $block $work $box $bad_boxes $mode }
    set metal {}
    set others {}
    foreach inst $new {
        if {[has_own_met1 [$inst getMaster]]} { lappend metal $inst } else { lappend others $inst }
    }

    # pass 1: the other new cells wait, locked at their start places
    set fixed [placed_cells $block]
    foreach inst $others {
        $inst setLocation {*}[dict get $places [$inst getName]]
        $inst setPlacementStatus LOCKED
    }
    foreach inst $metal {
        $inst setLocation {*}[dict get $places [$inst getName]]
        $inst setPlacementStatus PLACED
    }
    set holders [place_holders $block $work/holders_metal.tcl]
    if {[llength $metal]} { legalize_new $block $fixed }
    foreach holder $holders { odb::dbInst_destroy $holder }

    # pass 2
    foreach inst $others { $inst setPlacementStatus NONE }
    set fixed [placed_cells $block]
    foreach inst $others { $inst setPlacementStatus PLACED }
    set holders [place_holders $block $work/holders_pins.tcl]
    if {[llength $others]} { legalize_new $block $fixed }
    foreach holder $holders { odb::dbInst_destroy $holder }
    puts "legalised [llength $metal] new cells with met1 of their own and [llength $others] others"
}

# Places cells next to their targets (a dict of name -> {x y}) with
# release_place.py: a cell may stand where held 1.1 wiring covers the site,
# and the held nets that it meets are added to the file RELEASE, which the
# next route stage routes again.
proc place_releasing {block work cells targets release} {
    file mkdir $work
    foreach inst $cells { $inst setPlacementStatus NONE }
    write_def $work/unplaced.def
    exec python3 flow/eco/changed_nets.py $::env(ECO_START_DEF) $work/unplaced.def $work/nets.txt
    set stream [open $work/targets.txt w]
    foreach inst $cells {
        lassign [dict get $targets [$inst getName]] x y
        puts $stream "[$inst getName] [[$inst getMaster] getName] [expr {round($x)}] [expr {round($y)}]"
    }
    close $stream
    set lefs [concat [list $::env(SC_LEF)] $::env(MACRO_LEFS)]
    puts [exec python3 flow/eco/release_place.py $work/unplaced.def $work/nets.txt $work/targets.txt \
        $work/places.tcl $work/release.txt {*}$lefs]
    source $work/places.tcl
    # the nets released so far, by every placement of the stage
    set names [dict create]
    foreach file [list $release $work/release.txt] {
        if {![file exists $file]} continue
        set stream [open $file]
        foreach name [split [read $stream] \n] { if {$name ne ""} { dict set names $name 1 } }
        close $stream
    }
    set stream [open $release w]
    foreach name [lsort [dict keys $names]] { puts $stream $name }
    close $stream
}

proc eco_place {name x y orient} {
    set inst [find_inst $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# The places of every placed cell, to be put back after a repair command:
# repair_design moved a 1.1 cell by three sites in run E13 (rebuffer619),
# though every 1.1 cell was dont_touch.
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}

proc put_back_cells {block places} {
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $places $name]} continue
        # fill is placed again by the final stage
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        lassign [dict get $places $name] location orient status
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            $inst setOrient $orient
            $inst setLocation {*}$location
            $inst setPlacementStatus $status
            lappend moved $name
        }
    }
    if {[llength $moved]} { puts "put back [llength $moved] cells that a repair moved, such as [lindex $moved 0]" }
    return [llength $moved]
}

# Targets of new cells (a dict of name -> {x y}), the start cells fixed.
# On each net of at most 24 pins (clock, reset and scan enable nets say
# little about a place), a cell's best x lies between the least and the
# greatest x of the net's other pins; over all its nets, the half-perimeter
# is least at the median of those bounds. The medians are taken again until
# new cells joined to new cells settle. A median, not a mean: a mean puts a
# gate whose pins lie in two clusters between them, where an SRAM may
# stand, and a cell with one far pin away from the rest of its pins.
# A target inside a macro moves to the place just outside it (an edge's
# nearest point or a corner) that is nearest to the cell's neighbours by
# way round the macros (macro_distance): in the first try of run E27, the
# nearest edge put sector_off[3] on the far side of an SRAM from its clear
# and block registers.
proc macro_distance {px py qx qy macros} {
    set distance [expr {abs($px - $qx) + abs($py - $qy)}]
    foreach box $macros {
        lassign $box x0 y0 x1 y1
        set lx [expr {min($px, $qx)}]
        set hx [expr {max($px, $qx)}]
        set ly [expr {min($py, $qy)}]
        set hy [expr {max($py, $qy)}]
        # the macro separates the two points across x, or across y
        if {$lx <= $x0 && $hx >= $x1 && $ly > $y0 && $hy < $y1} {
            set distance [expr {$distance + 2 * min($y1 - $hy, $ly - $y0)}]
        } elseif {$ly <= $y0 && $hy >= $y1 && $lx > $x0 && $hx < $x1} {
            set distance [expr {$distance + 2 * min($x1 - $hx, $lx - $x0)}]
        }
    }
    return $distance
}
# INITIAL (name -> {x y}) gives the cells' first places; else they start at
# the unit's centre.
proc new_cell_targets {block new {initial {}}} {
    set movable [dict create]
    foreach inst $new { dict set movable [$inst getName] 1 }
    set places [dict create]
    set centre [unit_centre $block $::env(ECO_UNIT)]
    foreach inst $new {
        if {[dict exists $initial [$inst getName]]} {
            dict set places [$inst getName] [dict get $initial [$inst getName]]
        } else {
            dict set places [$inst getName] $centre
        }
    }
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    for {set round 0} {$round < 30} {incr round} {
        set moved 0
        foreach inst $new {
            set xs {}
            set ys {}
            set points {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm isClocked] || [llength [$net getITerms]] > 24} continue
                if {[$net getSigType] ne "SIGNAL"} continue
                set bx {}
                set by {}
                foreach other [$net getITerms] {
                    set o [$other getInst]
                    if {$o eq $inst} continue
                    if {[dict exists $movable [$o getName]]} {
                        lassign [dict get $places [$o getName]] x y
                    } else {
                        lassign [$o getLocation] x y
                    }
                    lappend bx $x
                    lappend by $y
                    lappend points [list $x $y]
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    lappend bx [$box xMin]
                    lappend by [$box yMin]
                    lappend points [list [$box xMin] [$box yMin]]
                }
                if {![llength $bx]} continue
                lappend xs [tcl::mathfunc::min {*}$bx] [tcl::mathfunc::max {*}$bx]
                lappend ys [tcl::mathfunc::min {*}$by] [tcl::mathfunc::max {*}$by]
            }
            if {![llength $xs]} continue
            set xs [lsort -integer $xs]
            set ys [lsort -integer $ys]
            set middle [expr {[llength $xs] / 2}]
            set x [lindex $xs $middle]
            set y [lindex $ys $middle]
            if {[llength $xs] % 2 == 0} {
                set x [expr {([lindex $xs $middle-1] + $x) / 2}]
                set y [expr {([lindex $ys $middle-1] + $y) / 2}]
            }
            foreach box $macros {
                lassign $box x0 y0 x1 y1
                if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
                set a [expr {$x0 - 5000}]
                set b [expr {$x1 + 5000}]
                set c [expr {$y0 - 5000}]
                set d [expr {$y1 + 5000}]
                set best ""
                foreach candidate [list [list $a $y] [list $b $y] [list $x $c] [list $x $d] \
                                       [list $a $c] [list $a $d] [list $b $c] [list $b $d]] {
                    lassign $candidate cx cy
                    set cost 0
                    foreach point $points {
                        set cost [expr {$cost + [macro_distance $cx $cy {*}$point $macros]}]
                    }
                    if {$best eq "" || $cost < $best_cost} {
                        set best $candidate
                        set best_cost $cost
                    }
                }
                lassign $best x y
                break
            }
            lassign [dict get $places [$inst getName]] px py
            if {abs($px - $x) + abs($py - $y) > 1000} { incr moved }
            dict set places [$inst getName] [list $x $y]
        }
        if {$moved == 0} break
    }
    puts "new_cell_targets: [dict size $places] new cells, settled after [expr {$round + 1}] rounds"
    return $places
}

# a cell of one signal input and one output: a buffer, an inverter or a
# delay cell
proc is_buffer {inst} {
    set inputs 0
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs } elseif {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

# The box {x0 y0 x1 y1} of the cells that a chain of new buffers joins:
# from INST through the new buffers (NEW_NAMES) on its nets, the places of
# the other cells met; "" if none.
proc chain_box {inst new_names} {
    set seen [dict create [$inst getName] 1]
    set queue [list $inst]
    set xs {}
    set ys {}
    while {[llength $queue]} {
        set cell [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
            foreach other [$net getITerms] {
                set o [$other getInst]
                if {[dict exists $seen [$o getName]]} continue
                dict set seen [$o getName] 1
                if {[dict exists $new_names [$o getName]] && [is_buffer $o]} {
                    lappend queue $o
                } else {
                    lassign [$o getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
    }
    if {![llength $xs]} { return "" }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set out $::env(ACCOUNT_OUT)
set step $::env(ACCOUNT_STEP)
file mkdir $out

set stages $::env(ACCOUNT_STAGES)
set classes {synthesized_logic scan_swap clock_gates clock_gate_copies clock_trunk clock_leaves
    clock_delays clock_builder port_buffers design_repair design_sizing placement_rebuffer
    setup_rebuffer setup_restructure setup_sizing recovery_sizing hold_buffers antenna_diodes antenna_repair tie_cells tap_cells
    unclassified}
set clock_classes {clock_gates clock_gate_copies clock_trunk clock_leaves clock_delays clock_builder}
# repair cells that a rebuffered net is followed through
set through_classes {placement_rebuffer setup_rebuffer design_repair hold_buffers antenna_repair}

# class of a new cell, by the name and master that the flow gives it
proc origin {name master stage} {
    set leaf [lindex [split $name /] end]
    if {[string match *__tapvpwrvgnd_* $master]} { return tap_cells }
    if {[string match *__diode_* $master]} { return antenna_diodes }
    if {[string match *__conb_* $master]} { return tie_cells }
    if {[string match *__sdlclkp_* $master]} {
        if {[regexp {^clock_gate_copy\d+|_split$} $leaf]} { return clock_gate_copies }
        return clock_gates
    }
    if {$stage eq "1_synth"} { return synthesized_logic }
    if {[regexp {^scan_lockup_\d+_\d+(_buffer)?$} $name]} { return scan_swap }
    if {[string match *__clkbuf_* $master]} {
        if {[regexp {^clkbuf_} $leaf]} { return clock_builder }
        if {[regexp {_delay\d*$|^clock_balance\d+$} $leaf]} { return clock_delays }
        if {[regexp {^clock_spine$|^clock_rib_[A-Z]\d+$|^quad_clock_(trunk|leaf)\d+$|_level\d+_\d+$|_middle\d+_\d+$} $leaf]} {
            return clock_trunk
        }
        if {[regexp {^clock_leaf\d+$|_leaf_?\d+$} $leaf]} { return clock_leaves }
    }
    if {[regexp {^(input|output)\d+$|^port_buffer_\d+$} $name]} { return port_buffers }
    if {[regexp {^(load_slew|max_cap|wire)\d+$} $leaf]} { return design_repair }
    # the placer's timing-driven mode keeps the buffers of its own repair
    if {[regexp {^rebuffer\d+$} $leaf]} {
        switch $stage {
            3_1_global_place - 3_3_place_repair { return placement_rebuffer }
            4_cts - 5_1_global_route - 5_3_eco - 5_4_recover - 5_5_clock_slew { return setup_rebuffer }
        }
    }
    if {[regexp {^remap\d+$} $leaf]} { return setup_restructure }
    if {[regexp {^hold\d+$} $leaf]} { return hold_buffers }
    if {[regexp {^(antbuf|antload)\d+$} $leaf]} { return antenna_repair }
    return unclassified
}

# class of a change of master: the scan twins at the swap, then the sizing
# of the stage's repair; clock cells keep theirs
proc sizing_class {class master stage} {
    if {$class in $::clock_classes} { return $class }
    switch $stage {
        2_2_scan_swap { if {[string match *__sdf* $master]} { return scan_swap } }
        3_1_global_place - 3_3_place_repair { return design_sizing }
        4_cts - 5_1_global_route - 5_3_eco - 5_5_clock_slew { return setup_sizing }
        5_4_recover { return recovery_sizing }
    }
    return unclassified
}

proc um2 {area} { format %.1f [expr {$area / 1e6}] }

proc read_table {file} {
    if {![file readable $file]} { error "area_account: cannot read $file" }
    set stream [open $file]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    return $lines
}

# cells of a stage: name, master, area (dbu2), x, y; fill left out
proc stage_cells {stage} {
    set file $::build/$stage.[expr {$stage eq "1_synth" ? "v" : "odb"}]
    if {![file readable $file]} { error "area_account: cannot read $file" }
    if {$stage eq "1_synth"} {
        read_lef $::env(TECH_LEF)
        read_lef $::env(SC_LEF)
        foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}] { read_lef $lef }
        read_verilog $file
        link_design $::env(TOP)
    } else {
        read_db $file
    }
    set cells {}
    set ::fill 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master getType] eq "CORE_SPACER"} {
            incr ::fill
            continue
        }
        lassign [$inst getLocation] x y
        lappend cells [$inst getName] [$master getName] [expr {[$master getWidth] * [$master getHeight]}] $x $y
    }
    return $cells
}

proc account_stage {stage} {
    global out classes
    set index [lsearch -exact $::stages $stage]
    if {$index < 0} { error "area_account: no stage $stage" }

    # ledger of the stage before: master, area, first class, changes by class
    array set before {}
    if {$index > 0} {
        set previous [lindex $::stages [expr {$index - 1}]]
        foreach line [lrange [read_table $out/$previous.cells.tsv] 1 end] {
            set fields [split $line \t]
            if {[llength $fields] != 7} { error "area_account: cannot read '$line' in $out/$previous.cells.tsv" }
            lassign $fields name master area class changes
            set before($name) [list $master $area $class $changes]
        }
    }

    foreach class $classes {
        foreach figure {cells area added_cells added_area removed_cells removed_area sizing_cells sizing_area current_area} {
            set sum($class,$figure) 0
        }
    }
    set total 0
    set ledger [list [join {instance master area_dbu2 class changes x y} \t]]
    set unclassified {}
    set present {}
    foreach {name master area x y} [stage_cells $stage] {
        incr total $area
        dict set present $name 1
        if {[info exists before($name)]} {
            lassign $before($name) old_master old_area class changes
            if {$master ne $old_master} {
                set change_class [sizing_class $class $master $stage]
                set change [expr {$area - $old_area}]
                dict incr changes $change_class $change
                incr sum($change_class,sizing_cells)
                incr sum($change_class,sizing_area) $change
                if {$change_class eq "unclassified"} {
                    lappend unclassified "$name $old_master to $master ([um2 $change] um2, first $class)"
                }
            }
        } else {
            set class [origin $name $master $stage]
            set changes {}
            incr sum($class,added_cells)
            incr sum($class,added_area) $area
            if {$class eq "unclassified"} { lappend unclassified "$name $master [um2 $area] um2" }
        }
        set first_area [expr {$area - [tcl::mathop::+ 0 {*}[dict values $changes]]}]
        incr sum($class,cells)
        incr sum($class,area) $first_area
        incr sum($class,current_area) $area
        dict for {change_class change} $changes { incr sum($change_class,area) $change }
        lappend ledger [join [list $name $master $area $class $changes $x $y] \t]
    }

    # removed cells give back their first area and each change
    foreach name [array names before] {
        if {[dict exists $present $name]} continue
        lassign $before($name) master area class changes
        incr sum($class,removed_cells)
        incr sum($class,removed_area) [expr {$area - [tcl::mathop::+ 0 {*}[dict values $changes]]}]
        dict for {change_class change} $changes { incr sum($change_class,removed_area) $change }
    }

    set stream [open $out/$stage.cells.tsv w]
    puts $stream [join $ledger \n]
    close $stream
    set stream [open $out/$stage.unclassified.txt w]
    puts -nonewline $stream [join [concat $unclassified {{}}] \n]
    close $stream

    # summary, and the sum of the classes against the cells' own area
    set accounted 0
    set lines [list [join {class cells area added_cells added removed_cells removed sized_cells sizing current} \t]]
    foreach class $classes {
        incr accounted $sum($class,area)
        lappend lines [join [list $class $sum($class,cells) $sum($class,area) $sum($class,added_cells) $sum($class,added_area) \
            $sum($class,removed_cells) $sum($class,removed_area) $sum($class,sizing_cells) $sum($class,sizing_area) \
            $sum($class,current_area)] \t]
    }
    lappend lines [join [list total [expr {[llength $ledger] - 1}] $total accounted $accounted] \t]
    set stream [open $out/$stage.summary.tsv w]
    puts $stream [join $lines \n]
    close $stream
    puts "area account $::level $stage: [expr {[llength $ledger] - 1}] cells, $::fill fill cells left out"
    puts "area account $::level $stage: classes [um2 $accounted] um2, cells [um2 $total] um2, difference [um2 [expr {$accounted - $total}]] um2"
    puts "area account $::level $stage: [llength $unclassified] unclassified, see $out/$stage.unclassified.txt"
    if {$accounted != $total} { error "area_account: the classes of $stage do not add up to its cell area" }
}

# unit of a cell: the first level of its name, a block by its own name, the
# top's own cells as top
proc unit {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^([^/.]+)[/.]} $name -> first]} { return $first }
    if {[[$inst getMaster] isBlock]} { return $name }
    return top
}

proc point {iterm} {
    set inst [$iterm getInst]
    set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_point {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc signal_iterm {inst output} {
    foreach iterm [$inst getITerms] {
        if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { return $iterm }
    }
    return NULL
}

# Groups of the last stage: from each rebuffer cell back through repair cells
# to its driver, then from the driver forward to the first cells that are not
# repair cells, its sinks.
proc through {inst} {
    expr {[info exists ::class_of($inst)] && $::class_of($inst) in $::through_classes}
}

proc end_unit {inst} {
    if {[info exists ::class_of($inst)] && $::class_of($inst) eq "port_buffers"} { return port }
    unit $inst
}

proc rebuffered_nets {} {
    global out class_of
    set last [lindex $::stages end]
    set file $::build/$last.odb
    if {![file readable $file]} { error "area_account: cannot read $file" }
    read_db $file
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach line [lrange [read_table $out/$last.cells.tsv] 1 end] {
        lassign [split $line \t] name master area class
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "area_account: $name of $out/$last.cells.tsv is not in $file" }
        set class_of($inst) $class
    }

    # drivers
    set drivers {}
    set rebuffer_cells 0
    foreach inst [array names class_of] {
        if {$class_of($inst) ni {placement_rebuffer setup_rebuffer}} continue
        incr rebuffer_cells
        set cell $inst
        while 1 {
            set net [[signal_iterm $cell 0] getNet]
            set driver {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq ""} {
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq "INPUT"} { set driver $bterm }
                }
                if {$driver eq ""} { error "area_account: net [$net getName] has no driver" }
                break
            }
            if {![through [$driver getInst]]} break
            set cell [$driver getInst]
        }
        dict set drivers $driver 1
    }

    # each driver's tree of repair cells and its sinks
    set rows [list [join {driver driver_unit sink_units nets rebuffer_cells rebuffer_dbu2 setup_repair_dbu2 other_repair_cells sinks max_distance_um rebuffer_x_um} \t]]
    set grouped 0
    foreach driver [dict keys $drivers] {
        if {[string match *dbBTerm* $driver]} {
            set name [$driver getName]
            set driver_unit port
            set origin_point [port_point $driver]
        } else {
            set name [$driver getName /]
            set driver_unit [end_unit [$driver getInst]]
            set origin_point [point $driver]
        }
        set nets [list [$driver getNet]]
        set net_count 0
        set rebuffers 0
        set rebuffer_area 0
        set setup_area 0
        set others 0
        set sink_units {}
        set sinks 0
        set farthest 0
        set xs {}
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            incr net_count
            set ends {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[through $inst]} {
                    if {$class_of($inst) in {placement_rebuffer setup_rebuffer}} {
                        set master [$inst getMaster]
                        set area [expr {[$master getWidth] * [$master getHeight]}]
                        incr rebuffers
                        incr rebuffer_area $area
                        if {$class_of($inst) eq "setup_rebuffer"} { incr setup_area $area }
                        lappend xs [format %.0f [expr {double([lindex [$inst getLocation] 0]) / $dbu}]]
                    } else {
                        incr others
                    }
                    # the antenna repair's gates with an open output end here
                    set output [signal_iterm $inst 1]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                    continue
                }
                if {[info exists class_of($inst)] && $class_of($inst) eq "antenna_diodes"} continue
                lappend ends [point $iterm] [end_unit $inst]
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { lappend ends [port_point $bterm] port }
            }
            foreach {end end_unit} $ends {
                incr sinks
                dict set sink_units $end_unit 1
                set distance [expr {abs([lindex $end 0] - [lindex $origin_point 0]) + abs([lindex $end 1] - [lindex $origin_point 1])}]
                set farthest [expr {max($farthest, $distance)}]
            }
        }
        incr grouped $rebuffers
        lappend rows [join [list $name $driver_unit [join [lsort [dict keys $sink_units]] ,] $net_count $rebuffers \
            $rebuffer_area $setup_area $others $sinks [format %.1f [expr {double($farthest) / $dbu}]] [join $xs ,]] \t]
    }
    set stream [open $out/rebuffered.nets.tsv w]
    puts $stream [join $rows \n]
    close $stream
    puts "rebuffered nets $::level: [dict size $drivers] drivers, $grouped of $rebuffer_cells rebuffer cells in their trees"
    if {$grouped != $rebuffer_cells} { error "area_account: $grouped of $rebuffer_cells rebuffer cells found from a driver" }
}

proc kind {unit} { regsub -all {\d+} $unit N }

proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# Each driver's setup slack at the placed stage, before any setup repair,
# with the constraints as that stage reads them. The pin's slack is the
# worst over the stage's scenes.
proc rebuffered_slack {} {
    global out
    load_stage 3_4_detail_place
    estimate_parasitics -placement
    set rows [read_table $out/rebuffered.nets.tsv]
    set header [split [lindex $rows 0] \t]
    set slack_rows [list [join [concat $header slack_3_4_ns] \t]]
    set bands {}
    foreach line [lrange $rows 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != [llength $header]} { error "area_account: cannot read '$line' in $out/rebuffered.nets.tsv" }
        lassign $fields driver driver_unit sink_units row_nets row_cells row_area row_setup_area row_others sinks distance xs

        # none: the driver is not in the placed stage; untimed: no path
        # through it is timed there
        if {$driver_unit eq "port" && ![string match */* $driver]} {
            set object [get_ports -quiet $driver]
        } else {
            set object [get_pins -quiet $driver]
        }
        set slack none
        if {[llength $object] == 1} {
            set value [get_property $object slack_max]
            set slack [expr {[string is double -strict $value] && abs($value) < 1e6 ? [format %.3f $value] : "untimed"}]
        }
        lappend slack_rows [join [concat $fields $slack] \t]
        foreach x [split $xs ,] { dict incr bands [expr {int($x / 400) * 400}] }

        set sink_kinds [lsort -unique [lmap unit [split $sink_units ,] { kind $unit }]]
        foreach {table key} [list kinds "[kind $driver_unit] -> [join $sink_kinds {, }]" units "$driver_unit -> [join [split $sink_units ,] {, }]"] {
            if {![info exists group($table,$key)]} { set group($table,$key) [dict create drivers 0 nets 0 cells 0 area 0 setup_area 0 others 0 farthest 0 slacks {} none 0 untimed 0] }
            dict with group($table,$key) {
                incr drivers
                incr nets $row_nets
                incr cells $row_cells
                incr area $row_area
                incr setup_area $row_setup_area
                incr others $row_others
                set farthest [expr {max($farthest, $distance)}]
                switch $slack {
                    none { incr none }
                    untimed { incr untimed }
                    default { lappend slacks $slack }
                }
            }
        }
    }
    set stream [open $out/rebuffered.slack.tsv w]
    puts $stream [join $slack_rows \n]
    close $stream

    foreach table {kinds units} file {rebuffered.txt rebuffered.units.txt} {
        set lines {}
        foreach key [array names group $table,*] {
            dict with group($key) {
                set worst [expr {[llength $slacks] ? [format %.3f [tcl::mathfunc::min {*}$slacks]] : "-"}]
                set middle [expr {[llength $slacks] ? [format %.3f [median $slacks]] : "-"}]
                set met [llength [lmap value $slacks { expr {$value >= 0 ? $value : [continue]} }]]
                set text [string range $key [string length $table,] end]
                lappend lines [list $area [format "%-40s %7d %6d %6d %9s %9s %6d %8.1f %7s %7s %6d %7d %5d" \
                    [expr {[string match "* -> " $text] ? "${text}(no sink)" : $text}] $drivers $nets $cells [um2 $area] [um2 $setup_area] \
                    $others $farthest $worst $middle $met $untimed $none]]
            }
        }
        set stream [open $out/$file w]
        puts $stream "Rebuffered nets of $::level at [lindex $::stages end], by the units that they join, largest first"
        puts $stream "Drivers: original nets. Nets: with those between repair cells. Cells, um2: rebuffer cells (of the"
        puts $stream "placer's timing-driven repair and of setup repair), at their present size; setup_um2: of setup repair"
        puts $stream "alone. Other: design, hold and antenna repair cells in the same trees. Distance: largest from driver to"
        puts $stream "sink, um. Worst, median: the drivers' setup slack at 3_4_detail_place, ns; met: drivers with slack"
        puts $stream "of 0 or more; untimed: no timed path through the driver; none: a driver made after that stage."
        puts $stream [format "%-40s %7s %6s %6s %9s %9s %6s %8s %7s %7s %6s %7s %5s" group drivers nets cells um2 setup_um2 other distance worst median met untimed none]
        foreach entry [lsort -real -decreasing -index 0 $lines] { puts $stream [lindex $entry 1] }
        if {$table eq "kinds"} {
            puts $stream "\nrebuffer cells by x band of 400 um"
            foreach band [lsort -integer [dict keys $bands]] {
                puts $stream [format "  x %4d to %4d um %6d" $band [expr {$band + 400}] [dict get $bands $band]]
            }
        }
        close $stream
    }
    puts "rebuffered slack $::level: [expr {[llength $slack_rows] - 1}] drivers, see $out/rebuffered.txt"
}

# stages side by side; the summaries hold areas in dbu2
proc account_table {} {
    global out classes stages
    foreach stage $stages {
        foreach line [lrange [read_table $out/$stage.summary.tsv] 1 end] {
            set fields [split $line \t]
            set row([lindex $fields 0],$stage) [lrange $fields 1 end]
        }
        foreach class [concat $classes total] {
            if {![info exists row($class,$stage)]} { error "area_account: no $class in $out/$stage.summary.tsv" }
        }
    }
    set numbers [lmap stage $stages { regexp -inline {^\d(?:_\d(?=_))?} $stage }]
    set columns [string repeat { %10s} [llength $stages]]
    proc line {label values} { format "%-24s[string repeat { %10s} [llength $values]]" $label {*}$values }
    proc areas {values} { lmap value $values { format %.0f [expr {$value / 1e6}] } }

    set lines {}
    lappend lines "Area account of $::level by origin, um2 of standard cells (fill and macros left out)"
    lappend lines "Stages: [join [lmap number $numbers stage $stages { expr {"$number $stage"} }] {, }]"
    lappend lines "Each cell counts under the class of the stage that added it, at the area it had then;"
    lappend lines "a later change of master counts under the sizing class of the stage that made it."
    lappend lines ""
    lappend lines [line class $numbers]
    foreach class $classes {
        lappend lines [line $class [areas [lmap stage $stages { lindex $row($class,$stage) 1 }]]]
    }
    lappend lines [line "sum of classes" [areas [lmap stage $stages { lindex $row(total,$stage) 3 }]]]
    lappend lines [line "cell area" [areas [lmap stage $stages { lindex $row(total,$stage) 1 }]]]
    lappend lines [line "cell area without taps" [areas [lmap stage $stages { expr {[lindex $row(total,$stage) 1] - [lindex $row(tap_cells,$stage) 1]} }]]]
    set failed 0
    set checks {}
    foreach stage $stages {
        set difference [expr {[lindex $row(total,$stage) 3] - [lindex $row(total,$stage) 1]}]
        if {$difference != 0} { incr failed }
        lappend checks [format %.3f [expr {$difference / 1e6}]]
    }
    lappend lines [line "check: sum less area" $checks]
    lappend lines [line cells [lmap stage $stages { lindex $row(total,$stage) 0 }]]
    lappend lines [line "unclassified cells" [lmap stage $stages { lindex $row(unclassified,$stage) 0 }]]

    lappend lines "" "Cells of each origin at their present size, um2"
    lappend lines [line class $numbers]
    foreach class $classes {
        set values [lmap stage $stages { lindex $row($class,$stage) 8 }]
        if {[tcl::mathfunc::max {*}$values] == 0} continue
        lappend lines [line "$class ([lindex $row($class,[lindex $stages end]) 0])" [areas $values]]
    }

    lappend lines "" "Change at each stage, um2: cells added and removed, change of master"
    lappend lines [line class $numbers]
    foreach class $classes {
        foreach label {added removed sized} column {3 5 7} sign {1 -1 1} {
            set values [lmap stage $stages { expr {$sign * [lindex $row($class,$stage) $column]} }]
            if {[tcl::mathfunc::max {*}[lmap value $values { expr {abs($value)} }]] < 5e5} continue
            lappend lines [line "$class $label" [lmap value [areas $values] { expr {$value eq "-0" ? 0 : $value} }]]
        }
    }
    set stream [open $out/account.txt w]
    puts $stream [join $lines \n]
    close $stream
    puts [join $lines \n]
    if {$failed} { error "area_account: the classes do not add up to the cell area" }
}

switch $step {
    rebuffered_nets { rebuffered_nets }
    rebuffered_slack {
        source flow/common/load.tcl
        rebuffered_slack
    }
    table { account_table }
    default { account_stage $step }
}

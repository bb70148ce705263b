source [file join [file dirname [info script]] layout.tcl]

set level [env_or CHECK_LEVEL top]
set design [expr {$level eq "top" ? "pickerel_xmux" : "xmux_quad"}]
read_layout [env_or LAYOUT build/$design/3_4_detail_place.odb]
set block [ord::get_db_block]
if {[$block getName] ne $design} { error "the layout holds [$block getName], not $design" }

namespace eval settings [list source [need [env_or FLOW_SETTINGS flow/$design/settings.tcl]]]
set chains_folder [env_or CHAINS_FOLDER build/checks/scan_chains]
file mkdir $chains_folder
set failures {}

proc judge {name ok text} {
    puts [format "%-12s %-5s %s" $name [expr {$ok ? "pass" : "FAIL"}] $text]
    if {!$ok} { lappend ::failures $name }
}

# utilization over all levels
lassign [layout_areas] cells srams
lassign [box_microns [$block getCoreArea]] x0 y0 x1 y1
set core [expr {($x1 - $x0) * ($y1 - $y0)}]
if {$level eq "top"} {
    set quad_cells [def_cell_area [env_or QUAD_DEF build/xmux_quad/6_final.def]]
    set used [expr {$cells + 3 * $quad_cells + $srams}]
    set utilization [expr {100.0 * $used / $core}]
    judge utilization [expr {$utilization <= 55.0}] [format "%.2f %% of the core, limit 55 %%" $utilization]
} else {
    puts [format "%-12s %-5s %.2f %% of the core (the limit is the top's)" utilization - [expr {100.0 * $cells / $core}]]
}

# pins by die edge
lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
proc pin_place {bterm} {
    global die_x0 die_y0 die_x1 die_y1
    set pins [$bterm getBPins]
    if {![llength $pins]} { return [list none 0 0 {}] }
    lassign [box_microns [$bterm getBBox]] x0 y0 x1 y1
    set layers [lsort -unique [lmap pin $pins { lmap box [$pin getBoxes] { [$box getTechLayer] getName } }]]
    # edge within 1 um
    set gaps [list [expr {$x0 - $die_x0}] west [expr {$die_x1 - $x1}] east [expr {$y0 - $die_y0}] south [expr {$die_y1 - $y1}] north]
    lassign [lsort -real -stride 2 -index 0 $gaps] gap edge
    if {$gap > 1.0} { set edge inside }
    list $edge [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [join $layers]
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set place([$bterm getName]) [pin_place $bterm]
}

proc ports_matching {pattern} { lsort -dictionary [lsearch -all -inline -regexp [array names ::place] $pattern] }

proc edge_rule {pattern edge} {
    set ports [ports_matching $pattern]
    if {![llength $ports]} { error "no port matches $pattern" }
    set wrong [lsearch -all -inline -not [lmap port $ports { list $port [lindex $::place($port) 0] }] "* $edge"]
    judge "pins" [expr {![llength $wrong]}] "[llength $ports] ports $pattern on the $edge edge[expr {[llength $wrong] ? ", not: [lrange $wrong 0 4]" : ""}]"
}

proc y_range {pattern} {
    set ys [lmap port [ports_matching $pattern] { lindex $::place($port) 2 }]
    list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]
}

if {$level eq "top"} {
    set lanes 12
    set clocks {fwd_clk0 fwd_clk1 fwd_clk2}
    edge_rule {^(lane\d+_(data\[\d+\]|frame)|fwd_clk\d)$} west
    edge_rule {^sec\d_(data\[\d+\]|valid)$} east
    edge_rule {^(ro_in_(data\[\d+\]|valid)|bx_clk)$} north
    edge_rule {^(ro_out_(data\[\d+\]|valid)|core_clk|rst_n|test_mode|scan_en|scan_(in|out)\[\d\])$} south
    set middle [expr {($die_y0 + $die_y1) / 2}]
    for {set sector 0} {$sector < 6} {incr sector} {
        lassign [y_range "^sec${sector}_"] low high
        set north [expr {$sector < 3}]
        set ok [expr {$north ? $low > $middle : $high < $middle}]
        judge pins $ok [format "sector %d at y %.1f to %.1f, in the %s half" $sector $low $high [expr {$north ? "north" : "south"}]]
    }
} else {
    set lanes 4
    set clocks {fwd_clk}
    edge_rule {^(lane\d_(data\[\d+\]|frame)|fwd_clk)$} west
    edge_rule {^stg\d_(valid|word\[\d+\]|mask\[\d+\]|cfg|pop)$} east
}

# lane and clock order
for {set lane 0} {$lane < $lanes - 1} {incr lane} {
    set next [expr {$lane + 1}]
    lassign [y_range "^lane${lane}_"] low high
    lassign [y_range "^lane${next}_"] next_low next_high
    judge "pins" [expr {$high < $next_low}] [format "lane %d (y to %.1f) south of lane %d (y from %.1f)" $lane $high $next $next_low]
}
foreach clock $clocks quad {0 1 2} {
    if {$clock eq ""} continue
    set below [expr {4 * $quad + 1}]
    lassign [y_range "^lane${below}_"] - high
    lassign [y_range "^lane[expr {$below + 1}]_"] low -
    set y [lindex $place($clock) 2]
    judge "pins" [expr {$y > $high && $y < $low}] [format "%s at y %.1f between lanes %d and %d" $clock $y $below [expr {$below + 1}]]
}

# routing layers
set top_layer [lindex [split $settings::signal_layers -] end]
judge layers [expr {$top_layer eq "met4"}] "signal layers $settings::signal_layers"
if {[info exists settings::clock_layers]} {
    judge layers [expr {[lindex [split $settings::clock_layers -] end] in {met1 met2 met3 met4}}] "clock layers $settings::clock_layers"
}
set high_pins {}
foreach port [array names place] {
    foreach layer [lindex $place($port) 3] {
        if {$layer ni {met1 met2 met3 met4}} { lappend high_pins "$port ($layer)" }
    }
}
judge layers [expr {![llength $high_pins]}] "[array size place] signal pins on met1 to met4[expr {[llength $high_pins] ? ", not: [lrange $high_pins 0 4]" : ""}]"

# SRAM rows, orientation and keep-outs
set srams [lsearch -all -inline -glob [lmap inst [$block getInsts] {
    expr {[is_sram [$inst getMaster]] ? "[microns [lindex [$inst getLocation] 1]] [$inst getOrient] [list [$inst getName]]" : ""}
}] ?*]
if {$level eq "top"} {
    set rows [lsort -real -unique [lmap sram $srams { lindex $sram 0 }]]
    judge macros [expr {[llength $srams] == 12 && [llength $rows] == 4}] "[llength $srams] SRAMs in [llength $rows] rows"
    foreach row $rows index {0 1 2 3} {
        set wanted [expr {$index % 2 ? "MX" : "R0"}]
        set members [lsearch -all -inline -index 0 -real $srams $row]
        set wrong [lsearch -all -inline -not -index 1 $members $wanted]
        judge macros [expr {[llength $members] == 3 && ![llength $wrong]}] \
            [format "row %d at y %.1f: %d SRAMs, %s wanted%s" $index $row [llength $members] $wanted \
                [expr {[llength $wrong] ? ", not: [lmap w $wrong { lindex $w 2 }]" : ""}]]
    }

    set halo $settings::macro_halo
    set boxes {}
    foreach inst [$block getInsts] {
        if {[is_sram [$inst getMaster]]} {
            lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
            lappend boxes [list [$inst getName] [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
        }
    }
    set inside {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
        foreach box $boxes {
            lassign $box name bx0 by0 bx1 by1
            if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { lappend inside "[$inst getName] by $name" }
        }
    }
    judge keep-outs [expr {![llength $inside]}] "no cell within $halo um of an SRAM[expr {[llength $inside] ? ", found [llength $inside]: [lrange $inside 0 2]" : ""}]"
} else {
    judge macros [expr {![llength $srams]}] "[llength $srams] SRAMs in the partition"
}

source [file join [file dirname [info script]] scan_trace.tcl]

if {[llength $failures]} {
    puts "floorplan and scan policy of $design: FAIL ([join [lsort -unique $failures] {, }])"
    exit 1
}
puts "floorplan and scan policy of $design: PASS"

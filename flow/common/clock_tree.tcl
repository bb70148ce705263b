# Clock trees built from the gates out, with the settings of clock_*, for
# the ports in clock_tree_ports (every clock port unless a level names
# them). The tree builder put a buffer behind every clock gate of the quad
# and reached its registers through five or six cells, and at the top level
# it zigzagged over the die in stages of about 0.5 ns.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# centre of an instance pin's cell, or of the pin itself on a macro, and
# the pin
proc point {iterm} {
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} { set box [$iterm getBBox] }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

proc half_perimeter {points} {
    set xs [lmap p $points { lindex $p 0 }]
    set ys [lmap p $points { lindex $p 1 }]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Cuts a group across its longer side into parts of nearly equal count, each
# of at most size points within span um, so that the drivers of the parts
# carry like loads.
proc clusters {points size span} {
    set count [llength $points]
    if {$count <= $size && [half_perimeter $points] <= $span * $::dbu} {
        return [list $points]
    }
    set parts [expr {max(2, ($count + $size - 1) / $size)}]
    set first [expr {round(double($count) * ($parts / 2) / $parts)}]
    set xs [lmap p $points { lindex $p 0 }]
    set ys [lmap p $points { lindex $p 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $points]
    concat [clusters [lrange $sorted 0 [expr {$first - 1}]] $size $span] [clusters [lrange $sorted $first end] $size $span]
}

proc centre {points} {
    set count [llength $points]
    list [expr {round([tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / double($count))}] \
         [expr {round([tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / double($count))}]
}

proc place_at {inst x y} {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
}

# The lockup latches are dont_touch, which odb also applies to their pins.
proc move_load {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
}

proc clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

# A buffer at (x, y) that takes over the loads; returns its input's point.
proc add_driver {master name loads x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set net [clock_net ${name}_clock]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
        if {[$iterm isInputSignal]} { set input $iterm }
    }
    foreach point $loads { move_load [lindex $point 2] $net }
    place_at $inst $x $y
    lappend ::tree_cells $inst
    return [point $input]
}

proc gate_master {count} {
    expr {$count <= 4 ? "sky130_fd_sc_hd__sdlclkp_2" : "sky130_fd_sc_hd__sdlclkp_4"}
}
proc leaf_master {count} {
    expr {$count <= 12 ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__clkbuf_16"}
}

# Below a clock gate: leaf buffers over its clusters of registers, and
# middle buffers over the leaves until the gate drives few enough. Returns
# the number of cells from the gate's input to the registers.
proc gate_branch {gate points} {
    set parts [clusters $points $::clock_gate_direct $::clock_leaf_span]
    if {[llength $parts] == 1} {
        $gate swapMaster [$::db findMaster [gate_master [llength $points]]]
        place_at $gate {*}[centre $points]
        return 1
    }
    set name [$gate getName]
    set loads {}
    foreach part [clusters $points $::clock_leaf_size $::clock_leaf_span] {
        lappend loads [add_driver [leaf_master [llength $part]] ${name}_leaf[llength $loads] $part {*}[centre $part]]
    }
    set depth 2
    while {[llength $loads] > $::clock_gate_fanout} {
        set middles {}
        foreach part [clusters $loads $::clock_gate_fanout 1e6] {
            lappend middles [add_driver sky130_fd_sc_hd__clkbuf_16 ${name}_middle${depth}_[llength $middles] $part {*}[centre $part]]
        }
        set loads $middles
        incr depth
    }
    set gated [[$gate findITerm GCLK] getNet]
    foreach point $loads { [lindex $point 2] connect $gated }
    $gate swapMaster [$::db findMaster sky130_fd_sc_hd__sdlclkp_4]
    place_at $gate {*}[centre $loads]
    return $depth
}

# the levels keep the clock's sense
set inverting 0
foreach level $clock_levels {
    if {[string match *inv* [lindex $level 0]]} { incr inverting }
}
if {$inverting % 2} { error "clock_levels invert the clock" }

# Taps: {input point, register pins below it, clock port, cells below}. A tap
# with more cells below it joins the levels that much higher, so that every
# register has about as many cells before it.
if {![info exists tree_cells]} { set tree_cells {} }
if {![info exists clock_tree_ports]} { set clock_tree_ports [env_list CLOCK_PORTS] }
set taps {}
foreach port $clock_tree_ports {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set free {}
    set first_tap [llength $taps]
    foreach iterm [$port_net getITerms] {
        set gate [$iterm getInst]
        if {![string match *sdlclkp* [[$gate getMaster] getName]]} {
            lappend free [point $iterm]
            continue
        }
        set gated [lmap load [[[$gate findITerm GCLK] getNet] getITerms] {
            expr {[$load isInputSignal] ? [point $load] : [continue]}
        }]
        set depth [gate_branch $gate $gated]
        lappend tree_cells $gate
        lappend taps [list [point [$gate findITerm CLK]] [lmap p $gated { lindex $p 2 }] $port $depth]
    }
    set leaves 0
    foreach part [clusters $free $clock_leaf_size $clock_leaf_span] {
        set leaf [add_driver [leaf_master [llength $part]] ${port}_leaf_[incr leaves] $part {*}[centre $part]]
        lappend taps [list $leaf [lmap p $part { lindex $p 2 }] $port 1]
    }

    # levels over the taps
    set port_taps [lrange $taps $first_tap end]
    set loads {}
    set counts {}
    foreach level $clock_levels {
        lassign $level master fanout span
        set number [expr {[llength $counts] + 1}]
        foreach tap $port_taps {
            if {[lindex $tap 3] == $number} { lappend loads [lindex $tap 0] }
        }
        set next {}
        foreach part [clusters $loads $fanout $span] {
            lappend next [add_driver $master ${port}_level${number}_[expr {[llength $next] + 1}] $part {*}[centre $part]]
        }
        lappend counts [llength $next]
        set loads $next
    }

    # The top drivers stand beside the pin, inside the core; taps deeper
    # than the levels hang from the port where they are.
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 10 * $dbu)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 3 * $dbu)}]
    foreach point $loads {
        [lindex $point 2] connect $port_net
        place_at [[lindex $point 2] getInst] $x $y
    }
    set deep 0
    foreach tap $port_taps {
        if {[lindex $tap 3] > [llength $clock_levels]} {
            [lindex $tap 0 2] connect $port_net
            incr deep
        }
    }
    set depths {}
    foreach tap $port_taps { dict incr depths [lindex $tap 3] }
    puts "$port: [llength $port_taps] taps by cells below {$depths}, [llength $free] free registers under $leaves leaves, drivers by level $counts, $deep taps on the port"
}
detailed_placement

# Balance at the cells that drive registers: gates and leaf buffers. One
# whose registers the clock reaches clock_balance_step or more before the
# latest of its clock gets a buffer in front, which delays it by about that
# much; one half as early is made a size smaller, where its registers allow
# the weaker cell. The latest arrivals are taken once, so that the changes
# never chase one another.
set smaller {
    sky130_fd_sc_hd__clkbuf_16 {sky130_fd_sc_hd__clkbuf_8 12}
    sky130_fd_sc_hd__clkbuf_8 {sky130_fd_sc_hd__clkbuf_4 6}
    sky130_fd_sc_hd__sdlclkp_4 {sky130_fd_sc_hd__sdlclkp_2 3}
}

# the register pins under each cell that drives registers, and the clock of
# each register
set ends {}
foreach tap $taps {
    foreach iterm [lindex $tap 1] {
        set net [$iterm getNet]
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { dict lappend ends [$other getInst] $iterm }
        }
    }
    foreach iterm [lindex $tap 1] { set port_of([$iterm getInst]) [lindex $tap 2] }
}

proc latest_arrival {iterms scene} {
    set latest 0
    foreach iterm $iterms {
        with_output_to_variable text [list report_arrival -scene $scene -digits 4 [get_pins [$iterm getName /]]]
        if {[regexp {\(\S+ \^\)\s+r\s+-?[\d.]+:(-?[\d.]+)} $text -> late]} {
            set latest [expr {max($latest, $late)}]
        }
    }
    return $latest
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { return $iterm }
    }
}

proc end_arrivals {} {
    estimate_parasitics -placement
    set arrivals {}
    dict for {driver iterms} $::ends {
        dict set arrivals $driver [latest_arrival $iterms $::slow_scene]
    }
    return $arrivals
}

set tree_built 1
read_constraints
set slow_scene [lindex [get_scenes -modes func] 0]

# the latest ends first take the larger cell, where there is one
set larger {}
dict for {bigger entry} $smaller { dict set larger [lindex $entry 0] $bigger }
set arrivals [end_arrivals]
set top [tcl::mathfunc::max {*}[dict values $arrivals]]
set enlarged 0
dict for {driver arrival} $arrivals {
    set master [[$driver getMaster] getName]
    if {$top - $arrival < $clock_balance_step / 2 && [dict exists $larger $master]} {
        $driver swapMaster [$db findMaster [dict get $larger $master]]
        incr enlarged
    }
}
puts "clock balance: $enlarged of the latest ends made larger"

for {set round 1} {$round <= 3} {incr round} {
    set arrivals [end_arrivals]
    if {$round == 1} {
        set latest {}
        dict for {driver arrival} $arrivals {
            set port $port_of([[lindex [dict get $ends $driver] 0] getInst])
            if {![dict exists $latest $port] || $arrival > [dict get $latest $port]} { dict set latest $port $arrival }
        }
    }
    set delayed 0
    set resized 0
    dict for {driver arrival} $arrivals {
        set iterms [dict get $ends $driver]
        set early [expr {[dict get $latest $port_of([[lindex $iterms 0] getInst])] - $arrival}]
        set master [[$driver getMaster] getName]
        if {$early >= $clock_balance_step} {
            set input [clock_input $driver]
            set name "[$driver getName]_delay$round"
            set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_1] $name]
            set delayed_net [clock_net ${name}_clock]
            [$buffer findITerm A] connect [$input getNet]
            move_load $input $delayed_net
            [$buffer findITerm X] connect $delayed_net
            lassign [$driver getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend tree_cells $buffer
            incr delayed
        } elseif {$early >= $clock_balance_step / 2 && [dict exists $smaller $master]} {
            lassign [dict get $smaller $master] weaker most
            if {[llength $iterms] <= $most} {
                $driver swapMaster [$db findMaster $weaker]
                incr resized
            }
        }
    }
    puts "clock balance, round $round: latest $latest ns, $delayed cells delayed, $resized made smaller"
    if {!$delayed && !$resized} break
    detailed_placement
}

# repair leaves the tree as built
foreach inst $tree_cells { set_dont_touch [get_cells [$inst getName]] }

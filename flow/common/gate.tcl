source flow/common/load.tcl
set tree_built 1

# final layout or GATE_LAYOUT: the final stage routes too (dead branches,
# and at the top the wiring of one net, flow/pickerel_xmux/finish.tcl)
set layout $build/6_final.odb
if {[info exists ::env(GATE_LAYOUT)] && $::env(GATE_LAYOUT) ne ""} { set layout $::env(GATE_LAYOUT) }
if {![file readable $layout]} { error "gate: cannot read $layout" }
if {[file extension $layout] eq ".def"} {
    read_kit_lefs
    read_def $layout
} else {
    read_db $layout
}
set_wire_values
read_constraints
set block [ord::get_db_block]

# pending rows of this level
# Rows read 'flow/LEVEL:ITEM reason', ITEM a pattern over the findings below.
# The sign-off command skips them, since no configuration has that name.
set pending {}
if {[file exists signoff/pending]} {
    set stream [open signoff/pending]
    foreach line [split [read $stream] \n] {
        if {[regexp "^flow/${level}:(\\S+)\\s+(.+)$" [string trim $line] -> pattern reason]} {
            lappend pending $pattern $reason
        }
    }
    close $stream
}

set failed 0
set listed 0
proc finding {item detail} {
    foreach {pattern reason} $::pending {
        if {[string match $pattern $item]} {
            puts "pending $item: $detail ($reason)"
            incr ::listed
            return
        }
    }
    puts "FAIL $item: $detail"
    incr ::failed
}

# A pin fails only when no mode times it, as in sign-off. Scan inputs are
# timed in shift alone, the lane capture flops in func alone.
set unconstrained_in_modes {}
foreach mode [lmap mode [get_modes] { get_name $mode }] {
    set_mode $mode
    tee -quiet -variable text {check_setup -verbose -unconstrained_endpoints}
    set count 0
    regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> count
    set pins [regexp -all -inline -line {^\s+(\S+)$} $text]
    if {[llength $pins] / 2 != $count} { error "gate: check_setup names [expr {[llength $pins] / 2}] of $count unconstrained endpoints in mode $mode" }
    foreach {line pin} $pins { dict lappend unconstrained_in_modes $pin $mode }
    puts "gate: $count endpoints without a check in mode $mode"
}
set mode_count [llength [get_modes]]
dict for {pin modes} $unconstrained_in_modes {
    if {[llength $modes] == $mode_count} {
        finding unconstrained/$pin "no timing check in any mode"
    }
}
set_mode func

# macro placement
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        finding macro/$name "not placed"
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        finding macro/$name "reaches outside the core"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} { finding macro/$name "off the manufacturing grid" }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
            finding macro/[$first getName] "overlaps [$second getName]"
        }
    }
}
puts "gate: [llength $macros] macros"

# supply connections
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            finding supply/[$inst getName]/[[$iterm getMTerm] getName] "on no supply net"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName]} message]} {
        finding supply/[$net getName] "the grid is not one piece: $message"
    }
}
puts "gate: $supply_pins supply pins"

# routing and router DRC
set routed [tee -quiet -variable text {design_is_routed -verbose}]
set named 0
foreach {line net} [regexp -all -inline -line {Net (\S+) is not routed} $text] {
    finding unrouted/$net "has no wires"
    incr named
}
foreach {line net detail} [regexp -all -inline -line {Net (\S+) is open: (.*)$} $text] {
    finding open/$net $detail
    incr named
}
if {!$routed && !$named} { error "gate: the layout is not routed, and no net is named" }
file delete $reports/gate.drc.rpt
drt::check_drc -output_file $reports/gate.drc.rpt
if {![file exists $reports/gate.drc.rpt]} { error "gate: the router's check wrote no report" }
set violations [drc_count $reports/gate.drc.rpt]
if {$violations} { finding drc "$violations router DRC violations, see $reports/gate.drc.rpt" }
puts "gate: [expr {$routed ? "every net routed" : "nets unrouted or open"}], $violations router DRC violations"

# slack on extracted wires
if {[catch {extract_corners gate} message]} {
    finding slack "no slack without parasitics: $message"
} else {
    foreach scene [get_scenes] {
        set name [get_name $scene]
        set mode [expr {[string match shift_* $name] ? "shift" : "func"}]
        set corner [regsub {^shift_} $name {}]
        foreach check {setup hold} kind {-max -min} {
            set slack [worst_slack $kind -scene $scene]
            if {$slack < 0} { finding $check/$mode/$corner [format "worst slack %.3f ns" $slack] }
            puts [format "gate: %s slack in mode %s at %s: %.3f ns" $check $mode $corner $slack]
        }
    }
}

if {$failed} {
    puts "gate $level: FAIL, $failed findings ($listed pending)"
    exit 1
}
puts "gate $level: PASS ($listed pending)"

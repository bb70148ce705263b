set chain_count $settings::scan_chains
set chain_file $chains_folder/$design.txt
file delete -force $chain_file

set buffer_cells {__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$}
set inverter_cells {__(inv|clkinv|clkinvlp|bufinv)_\d+$}
set lockup_cell sky130_fd_sc_hd__dlxtn_1

# chain elements that a net reaches
proc chain_loads {net inverted} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {__s(e)?df\w+_\d+$} $master] && $pin eq "SCD"} {
            lappend found [list flop $inst $inverted]
        } elseif {[regexp {__dlxtn_\d+$} $master] && $pin eq "D"} {
            lappend found [list latch $inst $inverted]
        } elseif {$master eq "xmux_quad" && [regexp {^scan_in\[\d+\]$} $pin]} {
            lappend found [list quad $iterm $inverted]
        } elseif {[regexp $::buffer_cells $master]} {
            set next [output_net $inst]
            if {$next ne "NULL"} { lappend found {*}[chain_loads $next $inverted] }
        } elseif {[regexp $::inverter_cells $master]} {
            set next [output_net $inst]
            if {$next ne "NULL"} { lappend found {*}[chain_loads $next [expr {!$inverted}]] }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm $inverted]
        }
    }
    return $found
}

# Antenna buffers that only load a net drive nothing.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# An inverted clock, marked ~, is a domain of its own.
proc clock_root {net} {
    if {$net eq "NULL"} { return none }
    if {[info exists ::root_of($net)]} { return $::root_of($net) }
    set root none
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__s?dlclkp_\d+$} $master]} {
            set root [clock_root [[$inst findITerm CLK] getNet]]
        } elseif {[regexp $::buffer_cells $master]} {
            set root [clock_root [[$inst findITerm A] getNet]]
        } elseif {[regexp $::inverter_cells $master]} {
            set root "[clock_root [[$inst findITerm A] getNet]]~"
        } else {
            set root none
        }
    }
    set ::root_of($net) $root
    return $root
}

# clock domain at a quad pin
proc pin_root {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return none }
    clock_root [$iterm getNet]
}

proc is_clock {root} { expr {![string match none* $root]} }

# The synchronizer wrappers name their first stage sync_stage1.
proc is_first_stage {inst} { regexp {\msync_stage1\M} [$inst getName] }

# first three faults
proc examples {items} { expr {[llength $items] ? ": [join [lrange $items 0 2] {; }]" : ""} }

# quad copy holding an instance
proc part_of {inst} {
    if {[regexp {^(u_quad\d+)/} [$inst getName] -> part]} { return $part }
    return $::design
}

# quad chains from the quad's trace
set quad_chains {}
if {[[ord::get_db] findMaster xmux_quad] ne "NULL"} {
    set quad_file $chains_folder/xmux_quad.txt
    set stream [open [need $quad_file]]
    while {[gets $stream line] >= 0} {
        if {![regexp {^chain (\d+) flops (\d+) latches (\d+) inverted ([01]) first (\S+) last (\S+) held ([01])$} $line \
                -> k flops latches inverted first last held]} {
            error "$quad_file: cannot read '$line'"
        }
        dict set quad_chains $k [list $flops $latches $inverted $first $last $held]
    }
    close $stream
}

# walk each chain
set lengths {}
set records {}
set broken {}
set traced 0
set traced_latches 0
set changes 0
set unlocked {}
set wrong_latches {}
set unclocked {}
set first_stage_ends {}
for {set k 0} {$k < $chain_count} {incr k} {
    set start [$block findBTerm "scan_in\[$k\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
        lappend broken "chain $k: scan_in\[$k\] is missing or open"
        continue
    }
    set net [$start getNet]
    set flops 0
    set latches 0
    set inverted 0
    set parts {}
    set domain ""
    set held 0
    set first ""
    set last_flop ""
    set fault ""
    while 1 {
        set loads [chain_loads $net $inverted]
        if {[llength $loads] != 1} {
            set fault "[llength $loads] scan loads on net [$net getName] after $flops flops"
            break
        }
        lassign [lindex $loads 0] kind object inverted
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$k\]"} { set fault "ends at [$object getName] after $flops flops" }
            break
        }
        if {$kind eq "quad"} {
            set inst [$object getInst]
            regexp {\[(\d+)\]} [[$object getMTerm] getName] -> j
            if {![dict exists $quad_chains $j]} { set fault "the quad has no chain $j"; break }
            lassign [dict get $quad_chains $j] quad_flops quad_latches quad_inverted quad_first quad_last quad_held
            set entry [pin_root $inst $quad_first]
            set name "[$inst getName] chain $j"
            if {![is_clock $entry]} { lappend unclocked "chain $k: $name, clock $quad_first" }
            if {$domain ne "" && $entry ne $domain} {
                incr changes
                if {!$held} { lappend unlocked "chain $k: $domain to $entry at $name" }
            }
            if {$first eq ""} { set first $entry }
            set domain [pin_root $inst $quad_last]
            set held $quad_held
            set last_flop ""
            incr flops $quad_flops
            incr latches $quad_latches
            dict incr parts [$inst getName] $quad_flops
            set inverted [expr {$inverted ^ $quad_inverted}]
            set net [[$inst findITerm "scan_out\[$j\]"] getNet]
            if {$net eq "NULL"} { set fault "[$inst getName] scan_out\[$j\] is open"; break }
            continue
        }
        if {[info exists seen($object)]} { set fault "loops at [$object getName]"; break }
        set seen($object) $k
        if {$kind eq "flop"} {
            set clock [clock_root [[$object findITerm CLK] getNet]]
            if {![is_clock $clock]} { lappend unclocked "chain $k: [$object getName]" }
            if {$domain ne "" && $clock ne $domain} {
                incr changes
                if {!$held} { lappend unlocked "chain $k: $domain to $clock at [$object getName]" }
            }
            if {$first eq ""} { set first $clock }
            set domain $clock
            set held 0
            set last_flop $object
            incr flops
            incr traced
            dict incr parts [part_of $object]
        } else {
            set clock [clock_root [[$object findITerm GATE_N] getNet]]
            set master [[$object getMaster] getName]
            if {$master ne $lockup_cell || ($domain ne "" && $clock ne $domain)} {
                lappend wrong_latches "chain $k: [$object getName] ($master on $clock after a flop on $domain)"
            }
            set held 1
            incr latches
            incr traced_latches
        }
        set net [output_net $object]
        if {$net eq "NULL"} { set fault "ends at [$object getName], which drives no net"; break }
    }
    if {$fault ne ""} {
        lappend broken "chain $k: $fault"
        continue
    }
    if {$last_flop ne "" && [is_first_stage $last_flop]} {
        lappend first_stage_ends "chain $k: [$last_flop getName]"
    }
    lappend lengths $flops
    set token [lmap clock [list $first $domain] { expr {[is_clock $clock] ? $clock : "none"} }]
    lappend records "chain $k flops $flops latches $latches inverted $inverted first [lindex $token 0] last [lindex $token 1] held $held"
    set shares {}
    dict for {part count} $parts { lappend shares "$count in $part" }
    puts [format "%-12s %-5s chain %d: %d flops (%s), %d lockup latches%s" scan - $k $flops [join $shares {, }] $latches \
        [expr {$inverted ? ", inverted" : ""}]]
}

# Lengths are written only for a whole set of chains, since the shift
# simulation and the level above read them.
judge scan [expr {![llength $broken]}] \
    "[expr {$chain_count - [llength $broken]}] of $chain_count chains run from scan_in to scan_out[examples $broken]"
if {![llength $broken]} {
    set report [open $chain_file.new w]
    puts $report [join $records \n]
    close $report
    file rename -force $chain_file.new $chain_file
}

# all flops and latches chained
set scan_flops 0
set all_latches 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__s(e)?df\w+_\d+$} $master]} {
        incr scan_flops
    } elseif {[regexp {__e?df\w+_\d+$} $master]} {
        lappend plain_flops [$inst getName]
    } elseif {[regexp {__dl[xr]\w+_\d+$} $master]} {
        incr all_latches
    }
}
judge scan [expr {![llength $plain_flops]}] "[llength $plain_flops] flops without scan[examples $plain_flops]"
judge scan [expr {$traced == $scan_flops}] "$traced of $scan_flops scan flops on the $chain_count chains"
judge scan [expr {$traced_latches == $all_latches}] "$traced_latches of $all_latches latches on the chains"

# eight chains, balanced within 1%
judge scan [expr {$chain_count == 8}] "$chain_count chains, 8 required"
if {[llength $lengths] == $chain_count} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    judge scan [expr {$longest - $shortest <= 0.01 * $longest}] \
        [format "chains of %d to %d flops, %.2f %% apart, limit 1 %%" $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
} else {
    judge scan 0 "chain balance not judged: [llength $lengths] of $chain_count chains traced"
}

# lockup latches, clocks and chain ends
judge scan [expr {![llength $unlocked]}] \
    "[expr {$changes - [llength $unlocked]}] of $changes changes of clock behind a lockup latch[examples $unlocked]"
judge scan [expr {![llength $wrong_latches]}] \
    "[llength $wrong_latches] lockup latches not $lockup_cell on the clock of the flop before[examples $wrong_latches]"
judge scan [expr {![llength $unclocked]}] "[llength $unclocked] chain elements whose clock reaches no clock port[examples $unclocked]"
judge scan [expr {![llength $first_stage_ends]}] \
    "[llength $first_stage_ends] chains end on a synchronizer's first stage[examples $first_stage_ends]"

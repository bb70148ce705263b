source flow/common/load.tcl
load_stage 3_1_global_place

# lockup latch and its buffer
set block [ord::get_db_block]
set db [ord::get_db]
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]

# scan flops
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__sdf[rsx]tp_\d+$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# clock domain of a net
proc clock_root {net} {
    if {$net eq "NULL"} { return none }
    if {[info exists ::root_of($net)]} { return $::root_of($net) }
    set root other
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__s?dlclkp_} $master]} {
            set root [clock_root [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {__(clk)?buf_} $master]} {
            set root [clock_root [[$inst findITerm A] getNet]]
        } elseif {[regexp {__(clk)?inv_} $master]} {
            set root "[clock_root [[$inst findITerm A] getNet]] inverted"
        } else {
            set root "other [$inst getName]"
        }
    }
    set ::root_of($net) $root
    return $root
}

proc flop_domain {inst} { clock_root [[$inst findITerm CLK] getNet] }

proc q_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] "[$inst getName]__scan_q"]
        $q connect $net
    }
    return $net
}

# A synchronizer's two stages stay together, so that no chain ends on the
# first and its output feeds only the second.
set units {}
array set paired {}
foreach inst $flops {
    if {[info exists paired($inst)]} continue
    set unit [list $inst]
    if {[string match *stage1* [$inst getName]]} {
        foreach iterm [[q_net $inst] getITerms] {
            set next [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D" && [string match *stage2* [$next getName]]} {
                lappend unit $next
                set paired($next) 1
                break
            }
        }
    }
    set paired($inst) 1
    lappend units $unit
}

# units by domain, in four-row strips
set strip [expr {4 * $row_height}]
foreach unit $units {
    set inst [lindex $unit 0]
    lassign [$inst getLocation] x y
    set domain [flop_domain $inst]
    foreach member $unit {
        if {[flop_domain $member] ne $domain} { error "[$member getName] is clocked apart from [$inst getName]" }
    }
    set band [expr {$y / $strip}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend by_domain($domain) [list $band $key $unit]
    lappend domain_x($domain) $x
}
foreach domain [array names by_domain] {
    if {[string match other* $domain] || [string match *inverted $domain] || $domain eq "none"} {
        error "flops of clock [list $domain] cannot be stitched"
    }
}
set domains [lsort -command {apply {{a b} {
    expr {[tcl::mathop::+ {*}$::domain_x($a)] / [llength $::domain_x($a)] -
          [tcl::mathop::+ {*}$::domain_x($b)] / [llength $::domain_x($b)]}
}}} [array names by_domain]]
# Each domain starts from its end nearer the last, to keep the lockup short.
proc unit_distance {a b} {
    lassign [[lindex $a end] getLocation] ax ay
    lassign [[lindex $b 0] getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}
set ordered {}
foreach domain $domains {
    set path {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $by_domain($domain)]] {
        lappend path [lindex $entry 2]
    }
    if {[llength $ordered]} {
        set last [lindex $ordered end]
        if {[unit_distance $last [lindex $path end]] < [unit_distance $last [lindex $path 0]]} {
            set path [lreverse $path]
        }
    }
    lappend ordered {*}$path
}

# chains cut between units
set total [llength $flops]
set chains {}
set chain {}
set done 0
foreach unit $ordered {
    set goal [expr {double($total) * ([llength $chains] + 1) / $scan_chains}]
    if {[llength $chains] < $scan_chains - 1 && $done + [llength $unit] / 2.0 > $goal} {
        lappend chains $chain
        set chain {}
    }
    lappend chain {*}$unit
    incr done [llength $unit]
}
lappend chains $chain

# A buffer drives on from the latch, which stays the plan's cell because the
# constraints find it by name.
proc add_lockup {chain_index count from_net clock_net near} {
    set block [$near getBlock]
    set name "scan_lockup_${chain_index}_$count"
    set latch [odb::dbInst_create $block $::lockup_master $name]
    set buffer [odb::dbInst_create $block $::buffer_master ${name}_buffer]
    set latched [odb::dbNet_create $block ${name}_q]
    set out [odb::dbNet_create $block ${name}_out]
    [$latch findITerm D] connect $from_net
    [$latch findITerm GATE_N] connect $clock_net
    [$latch findITerm Q] connect $latched
    [$buffer findITerm A] connect $latched
    [$buffer findITerm X] connect $out
    lassign [$near getLocation] x y
    foreach inst [list $latch $buffer] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    $latch setDoNotTouch 1
    return $out
}

# net driven by a block, back through the placer's buffers and inverters;
# in run R3 the placer drove scan_out[5] through a bufbuf_16, which this
# walk did not pass, so chain 5's segment here started at scan_in[5] beside
# the quads' instead of after them
proc block_behind {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getInst] getMaster]
        if {[$master isBlock]} { return 1 }
        if {![regexp {__(buf|bufbuf|clkbuf|inv|clkinv|bufinv)_\d+$} [$master getName]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# stitch
set report [open $reports/scan_chains.txt w]
set lengths {}
set latches 0
for {set k 0} {$k < $scan_chains} {incr k} {
    set chain [lindex $chains $k]
    set in_bterm [$block findBTerm "$scan_in_port\[$k\]"]
    set out_bterm [$block findBTerm "$scan_out_port\[$k\]"]
    # This level's segment follows the last block, so that each block's scan
    # input stays as in the RTL for the equivalence check.
    set out_net [$out_bterm getNet]
    set after_block [expr {$out_net ne "NULL" && [block_behind $out_net]}]
    if {$after_block} {
        # port name leaves with the port
        $out_bterm disconnect
        $out_net rename "scan_link\[$k\]"
        set start $out_net
    } else {
        set start [$in_bterm getNet]
        if {$start eq "NULL"} {
            set start [odb::dbNet_create $block "$scan_in_port\[$k\]"]
            $in_bterm connect $start
        }
    }

    set previous {}
    set count 0
    set net $start
    foreach inst $chain {
        if {$previous ne "" && [flop_domain $inst] ne [flop_domain $previous]} {
            set net [add_lockup $k [incr count] $net [[$previous findITerm CLK] getNet] $previous]
            incr latches
        }
        [$inst findITerm SCD] connect $net
        set net [q_net $inst]
        set previous $inst
    }
    set net [add_lockup $k [incr count] $net [[$previous findITerm CLK] getNet] $previous]
    incr latches

    set tied [$out_bterm getNet]
    $out_bterm disconnect
    $out_bterm connect $net
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set drivers [$tied getITerms]
        if {[llength $drivers] == 1 && [[[lindex $drivers 0] getInst] getMaster] eq [$db findMaster sky130_fd_sc_hd__conb_1]} {
            odb::dbInst_destroy [[lindex $drivers 0] getInst]
            odb::dbNet_destroy $tied
        }
    }

    if {[string match *stage1* [$previous getName]]} { error "chain $k ends on [$previous getName]" }
    lappend lengths [llength $chain]
    puts $report "chain $k: [llength $chain] flops, [expr {$count}] lockup latches"
    foreach inst $chain { puts $report "  [$inst getName] [flop_domain $inst]" }
}
close $report

# chains complete and within 1%
foreach inst $flops {
    if {[[$inst findITerm SCD] getNet] eq "NULL"} { error "[$inst getName] is on no chain" }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan chains: $lengths flops, $latches lockup latches"
if {$longest - $shortest > 0.01 * $longest} { error "chains differ by more than 1%: $lengths" }

save_stage 3_2_scan_stitch

# The quads' registers see core_clk about 2 ns after their own pin, so the
# quads take it from a branch of their own. The top's registers take it
# from the trunk of clock_trunk.tcl and the tree builder's tree in each
# region. Delays at the root of the earlier side even out the two.
source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# centre of an instance pin's cell, and the pin
proc point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

proc pin_point {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc wide {points} {
  set xs [lmap p $points { lindex $p 0 }]
  set ys [lmap p $points { lindex $p 1 }]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# halves of nearly equal count across the longer side
proc halves {points} {
  set sorted [lsort -integer -index [expr {[wide $points] ? 0 : 1}] $points]
  set half [expr {[llength $points] / 2}]
  list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

# parts of at most size points within span um
proc clusters {points size span} {
  set xs [lmap p $points { lindex $p 0 }]
  set ys [lmap p $points { lindex $p 1 }]
  set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $size && $extent <= $span * $::dbu} {
    return [list $points]
  }
  lassign [halves $points] low high
  concat [clusters $low $size $span] [clusters $high $size $span]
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

# A buffer at (x, y) that takes over the loads; returns its input's point.
proc add_driver {master name loads x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set net [clock_net ${name}_clock]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  foreach point $loads {
    move_load [lindex $point 2] $net
  }
  place_at $inst $x $y
  lappend ::tree_cells $inst
  return [point $input]
}

# the quads' clock pins leave the port's net for their own branch
set tree_cells {}
set quad_pins [dict create]
dict for {number inst} [numbered_instances $quad_master u_quad] {
  set iterm [$inst findITerm core_clk]
  $iterm disconnect
  dict set quad_pins $number $iterm
}

# gates sized up
set gates {}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend gates $inst
    $inst swapMaster [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
  }
}

# A gate of more registers than size, or spread over more than span um, is
# copied, one copy for each group of nearby registers, on the same clock,
# enable and scan enable, so that no gate drives a slow edge.
proc copy_gates {size span} {
  set copies 0
  foreach gate $::gates {
    set gated [lmap load [[[$gate findITerm GCLK] getNet] getITerms] {
      expr {[$load isInputSignal] ? [point $load] : [continue]}
    }]
    set groups [clusters $gated $size $span]
    place_at $gate {*}[centre [lindex $groups 0]]
    foreach group [lrange $groups 1 end] {
      set copy [odb::dbInst_create $::block [$gate getMaster] clock_gate_copy[incr copies]]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [clock_net [$copy getName]_gated]
      [$copy findITerm GCLK] connect $net
      foreach load $group {
        move_load [lindex $load 2] $net
      }
      place_at $copy {*}[centre $group]
    }
  }
  puts "clock gates: [llength $::gates], and $copies copies"
}

if {$clock_trunk} {
  copy_gates $clock_gate_direct $clock_gate_span
  source [file join [file dirname [info script]] clock_trunk.tcl]
}

# The tree builder's trees change from one placement and netlist to the
# next. Each set of options in cts_trials is tried from the same placement,
# and the trees whose latest register is clocked earliest are built again.
proc build_trees {options} {
  if {$::clock_trunk} {
    lappend options -clk_nets $::tree_nets
  }
  clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -max_skew $::cts_max_skew {*}$options
}

proc latest_register {} {
  set ::tree_built 1
  read_constraints
  estimate_parasitics -placement
  set pins [get_pins -of_objects [get_cells -hierarchical -filter "is_sequential == 1 && ref_name != $::quad_master"] -filter "is_clock == 1"]
  set latest 0
  foreach pin $pins {
    if {[regexp {^(u_ro_stage|scan_lockup)} [get_full_name $pin]]} continue
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

save_snapshot clock_trials_base
set best {}
set best_latest 1e9
foreach options $cts_trials {
  restore_snapshot clock_trials_base
  build_trees $options
  set latest [latest_register]
  puts [format "clock tree trial {%s}: latest register %.3f ns" $options $latest]
  if {$latest < $best_latest} {
    set best_latest $latest
    set best $options
  }
}
restore_snapshot clock_trials_base
build_trees $best
if {$clock_trunk} {
  split_slow_gates
  balance_regions
  balance_macros
}
puts "clock trees built with {$best}: latest register [format %.3f [latest_register]] ns"

if {!$clock_trunk} {
  copy_gates $clock_gate_loads 1e9
}

# The quads' branch runs west along the south edge of the core and north up
# the west side of the logic column to quad 1's pin, where it splits to the
# three quads through a leaf buffer each (quad_leaf_buffers), beside each
# quad's pin or together at the branch point (quad_leaf_position). Its trunk
# buffers stand at equal steps along the way.
set port_net [[$block findBTerm core_clk] getNet]
set head(top) [[lindex [$port_net getITerms] 0] getInst]
lassign [pin_point [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]] pin_x pin_y
lassign [pin_point [[dict get $quad_pins 1] getBBox]] spine_x spine_y
set pin_x [to_microns $pin_x]
set spine_x [expr {[to_microns $spine_x] + $quad_spine_offset}]
set spine_y [to_microns $spine_y]
set start_y [expr {$core_bottom + $row_height}]
set run_x [expr {$pin_x - $spine_x}]
set length [expr {$run_x + $spine_y - $start_y}]
set net $port_net
for {set step 0} {$step <= $quad_trunk_steps} {incr step} {
  set along [expr {$quad_trunk_steps ? $length * $step / double($quad_trunk_steps) : 0.0}]
  if {$along <= $run_x} {
    set x [expr {$pin_x - $along}]
    set y $start_y
  } else {
    set x $spine_x
    set y [expr {$start_y + $along - $run_x}]
  }
  set trunk [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_16] quad_clock_trunk$step]
  [$trunk findITerm A] connect $net
  set net [clock_net quad_clock_trunk${step}_clock]
  [$trunk findITerm X] connect $net
  place_at $trunk [to_dbu $x] [to_dbu $y]
  lappend tree_cells $trunk
}
set head(quads) [$block findInst quad_clock_trunk0]
dict for {number iterm} $quad_pins {
  if {!$quad_leaf_buffers} {
    $iterm connect $net
    continue
  }
  lassign [pin_point [$iterm getBBox]] x y
  set leaf [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_16] quad_clock_leaf$number]
  [$leaf findITerm A] connect $net
  set branch [clock_net quad_clock_leaf${number}_clock]
  [$leaf findITerm X] connect $branch
  $iterm connect $branch
  if {$quad_leaf_position eq "branch"} {
    place_at $leaf [to_dbu $spine_x] [to_dbu $spine_y]
  } else {
    place_at $leaf [expr {$x + [to_dbu $quad_spine_offset]}] $y
  }
  lappend tree_cells $leaf
}

# The quads' pins meet: the leaf of a quad whose pin the clock reaches a
# delay cell's step before the latest quad's gets that cell in front. The
# middle quad's leaf drives a short wire and the outer ones 800 um.
if {$quad_leaf_buffers} {
  set ::tree_built 1
  read_constraints
  estimate_parasitics -placement
  set pin_arrivals [dict create]
  dict for {number iterm} $quad_pins {
    dict set pin_arrivals $number [get_property [get_pins [$iterm getName /]] arrival_max_rise]
  }
  set latest_pin [tcl::mathfunc::max {*}[dict values $pin_arrivals]]
  dict for {number pin_arrival} $pin_arrivals {
    if {$latest_pin - $pin_arrival < $clock_balance_step} continue
    set leaf [$block findInst quad_clock_leaf$number]
    lassign [$leaf getLocation] x y
    set input [add_driver $clock_balance_cell quad_clock_leaf${number}_delay [list [point [$leaf findITerm A]]] $x $y]
    [lindex $input 2] connect $net
    puts [format "quad %s pin %.3f ns before the latest quad's: a delay cell in front of its leaf" $number [expr {$latest_pin - $pin_arrival}]]
  }
}

# The trees stand as built: later repair sizes no cell of them.
foreach inst $tree_cells {
  $inst setDoNotTouch 1
}
detailed_placement

# The two sides of core_clk meet when the quads' latest registers, behind
# their own insertion, are clocked with the top level's latest register, so
# that neither side is delayed further than the other needs. The earlier
# side gets buffers at its root, one at a time.
set ::tree_built 1
read_constraints
proc latest_arrival {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]
}
set top_pins [get_pins -of_objects [get_cells -hierarchical -filter "is_sequential == 1 && ref_name != $quad_master"] -filter "is_clock == 1"]
set top_pins [lmap pin $top_pins { expr {[regexp {^(u_ro_stage|scan_lockup)} [get_full_name $pin]] ? [continue] : $pin} }]
set quad_clock_pins [get_pins u_quad*/core_clk]
set delays 0
for {set round 0} {$round < 12} {incr round} {
  # the constraints again, so that the timer traces the clock network anew
  read_constraints
  estimate_parasitics -placement
  set arrival(top) [expr {[latest_arrival $top_pins] + $clock_top_allowance}]
  set arrival(quads) [expr {[latest_arrival $quad_clock_pins] + $quad_clock_insertion}]
  set gap [expr {abs($arrival(top) - $arrival(quads))}]
  puts [format "clock balance: top registers %.3f ns, quad registers %.3f ns" $arrival(top) $arrival(quads)]
  if {$gap <= $clock_balance_step / 2} {
    break
  }
  set side [expr {$arrival(top) < $arrival(quads) ? "top" : "quads"}]
  # Once a delay has carried one side past the other, the nearer of the last
  # two states stands: a cell that leaves a wider gap than it closed comes
  # out again. On run U7 one cell of 0.19 ns in front of the quads turned a
  # gap of 0.07 ns into 0.15 ns the other way, and the quads' latest
  # registers then set core_clk's skew at ss.
  if {[info exists last_side] && $side ne $last_side} {
    if {$gap > $last_gap} {
      set delay $head($last_side)
      set load [lindex [lmap iterm [[[$delay findITerm X] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
      set delay_net [[$delay findITerm X] getNet]
      set head($last_side) [$load getInst]
      move_load $load $port_net
      $delay setDoNotTouch 0
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_net
      set tree_cells [lmap inst $tree_cells { expr {$inst eq $delay ? [continue] : $inst} }]
      puts [format "clock balance: the last delay cell leaves a gap of %.3f ns against %.3f ns without it, and comes out" $gap $last_gap]
    }
    break
  }
  set last_side $side
  set last_gap $gap
  lassign [$head($side) getLocation] x y
  set input [add_driver $clock_balance_cell clock_balance[incr delays] [list [point [$head($side) findITerm A]]] $x $y]
  [lindex $input 2] connect $port_net
  set head($side) [[lindex $input 2] getInst]
  $head($side) setDoNotTouch 1
  detailed_placement
}

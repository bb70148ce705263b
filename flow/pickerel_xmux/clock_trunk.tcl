# core_clk's trunk for the top level's own registers. A buffer beside the
# pin drives a spine up the readout gap. Beside the spine, at the read and
# write channels, one rib driver for each region drives the wire to that
# region, where the tree builder puts the region's root. Below the builder's
# leaves every register stands one cell down, behind its clock gate or a
# leaf buffer of our own, so gated and free registers are clocked alike.
# Left to itself, the builder reached the latest register through ten
# stages that zigzagged over the die.

# regions: the logic column at channels A, M and B; the readout gap, the gap
# between columns 1 and 2 and the east strip at channels A and B, since
# channel M holds few registers there
set region_columns [list \
  [expr {($logic_left + $column_x(0)) / 2.0}] \
  $readout_x \
  [expr {($column_x(1) + $sram_width + $column_x(2)) / 2.0}] \
  [expr {($east_strip_left + $core_right) / 2.0}]]
foreach name {A M B} {
  lassign $channel($name) bottom top
  set channel_y($name) [expr {($bottom + $top) / 2.0}]
}
set regions {}
foreach name {A M B} {
  foreach x $region_columns column {0 1 2 3} {
    if {$name eq "M" && $column > 0} continue
    lappend regions [list $name$column $x $channel_y($name)]
  }
}

proc trunk_buffer {name x y input_net} {
  set inst [odb::dbInst_create $::block [$::db findMaster $::clock_trunk_cell] $name]
  [$inst findITerm A] connect $input_net
  set net [clock_net ${name}_clock]
  [$inst findITerm X] connect $net
  place_at $inst [to_dbu $x] [to_dbu $y]
  lappend ::tree_cells $inst
  return $net
}

# the top level's sinks, which leave the port's net below
set port_net [[$block findBTerm core_clk] getNet]
set gate_sinks {}
set macro_sinks {}
set free_sinks {}
foreach iterm [$port_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend macro_sinks [list {*}[pin_point [$iterm getBBox]] $iterm]
  } elseif {[string match *sdlclkp* [$master getName]]} {
    lappend gate_sinks [point $iterm]
  } else {
    lappend free_sinks [point $iterm]
  }
}

# the register pins that each sink clocks, for the balance below
proc clocked_pins {point} {
  set iterm [lindex $point 2]
  set inst [$iterm getInst]
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
    return [list $iterm]
  }
  lmap load [[[$inst findITerm GCLK] getNet] getITerms] {
    expr {[$load isInputSignal] ? $load : [continue]}
  }
}

# leaves: free registers in clusters under a buffer each, and each SRAM
# clock pin behind a buffer of its own
set leaf_sinks {}
set leaves 0
foreach part [clusters $free_sinks $clock_leaf_size $clock_leaf_span] {
  set count [llength $part]
  set master [expr {$count <= 6 ? "sky130_fd_sc_hd__clkbuf_4" : $count <= 12 ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__clkbuf_16"}]
  set input [add_driver $master clock_leaf[incr leaves] $part {*}[centre $part]]
  lappend leaf_sinks [list {*}$input [lmap p $part { lindex $p 2 }]]
}
set macro_leaves {}
foreach pin $macro_sinks {
  lassign $pin x y
  set input [add_driver sky130_fd_sc_hd__clkbuf_8 clock_leaf[incr leaves] [list $pin] $x $y]
  lappend leaf_sinks [list {*}$input [list [lindex $pin 2]]]
  lappend macro_leaves [list [[lindex $input 2] getInst] [lindex $pin 2]]
}
set tap_sinks $leaf_sinks
foreach gate $gate_sinks {
  lappend tap_sinks [list {*}$gate [clocked_pins $gate]]
}

# spine: from beside the pin up the readout gap
lassign [pin_point [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]] pin_x pin_y
set spine_net [trunk_buffer clock_spine [to_microns $pin_x] [expr {$core_bottom + $row_height}] $port_net]

# a rib driver for each region, beside the spine
set taps [dict create]
foreach region $regions {
  lassign $region name x y
  set net [trunk_buffer clock_rib_$name $readout_x $y $spine_net]
  dict set taps $name [dict create net $net x [to_dbu $x] y [to_dbu $y] pins {} sinks 0]
}

# each sink to its region's tap, the nearest
foreach sink $tap_sinks {
  lassign $sink x y iterm pins
  set nearest {}
  set distance 1e18
  dict for {name tap} $taps {
    set d [expr {abs([dict get $tap x] - $x) + abs([dict get $tap y] - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $name
    }
  }
  set tap [dict get $taps $nearest]
  move_load $iterm [dict get $tap net]
  dict lappend tap pins {*}$pins
  dict incr tap sinks
  dict set taps $nearest $tap
}
dict for {name tap} $taps {
  puts "clock trunk: region $name, [dict get $tap sinks] sinks, [llength [dict get $tap pins]] registers"
}
puts "clock trunk: $leaves leaf buffers, [llength $gate_sinks] gates"
detailed_placement

# the nets that the tree builder builds: the regions' and the other clocks'
set tree_nets [lmap {name tap} $taps { [dict get $tap net] getName }]
foreach port {fwd_clk0 fwd_clk1 fwd_clk2 bx_clk} {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}

# Once the trees are built, a region whose latest register is clocked a
# delay cell's step or more before the latest of all gets that cell in front
# of its rib driver, as often as it fits, so that the regions meet.
proc balance_regions {} {
  set ::tree_built 1
  read_constraints
  estimate_parasitics -placement
  set latest {}
  dict for {name tap} $::taps {
    set pins [dict get $tap pins]
    if {![llength $pins]} continue
    dict set latest $name [tcl::mathfunc::max {*}[lmap iterm $pins {
      get_property [get_pins [$iterm getName /]] arrival_max_rise
    }]]
  }
  set top [tcl::mathfunc::max {*}[dict values $latest]]
  set added 0
  dict for {name arrival} $latest {
    set steps [expr {int(($top - $arrival) / $::clock_region_step + 0.5)}]
    set driver [$::block findInst clock_rib_$name]
    lassign [$driver getLocation] x y
    for {set step 1} {$step <= $steps} {incr step} {
      set input [$driver findITerm A]
      set delay [odb::dbInst_create $::block [$::db findMaster $::clock_region_cell] clock_rib_${name}_delay$step]
      set net [clock_net clock_rib_${name}_delay${step}_clock]
      [$delay findITerm A] connect [$input getNet]
      move_load $input $net
      [$delay findITerm X] connect $net
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      lappend ::tree_cells $delay
      set driver $delay
      incr added
    }
    puts [format "clock trunk: region %s latest %.3f ns, %d delay cells" $name $arrival $steps]
  }
  detailed_placement
  return $added
}

# A bank's clock pin is the only load of its leaf, which is therefore faster
# than a leaf of registers, and the tree builder reached some banks a level
# early. A bank clocked more than clock_macro_margin before the latest
# register gets delay cells in front of its leaf.
proc balance_macros {} {
  set ::tree_built 1
  read_constraints
  estimate_parasitics -placement
  set latest 0
  dict for {name tap} $::taps {
    foreach iterm [dict get $tap pins] {
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      set latest [expr {max($latest, [get_property [get_pins [$iterm getName /]] arrival_max_rise])}]
    }
  }
  set added 0
  foreach entry $::macro_leaves {
    lassign $entry leaf iterm
    set arrival [get_property [get_pins [$iterm getName /]] arrival_max_rise]
    set steps [expr {int(($latest - $::clock_macro_margin - $arrival) / $::clock_region_step + 0.5)}]
    lassign [$leaf getLocation] x y
    set driver $leaf
    for {set step 1} {$step <= $steps} {incr step} {
      set input [$driver findITerm A]
      set delay [odb::dbInst_create $::block [$::db findMaster $::clock_region_cell] [$leaf getName]_delay$step]
      set net [clock_net [$leaf getName]_delay${step}_clock]
      [$delay findITerm A] connect [$input getNet]
      move_load $input $net
      [$delay findITerm X] connect $net
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      lappend ::tree_cells $delay
      set driver $delay
      incr added
    }
  }
  puts [format "clock trunk: latest register %.3f ns, %d delay cells in front of bank leaves" $latest $added]
  detailed_placement
}

# A gate whose registers the placement estimate gives more than
# clock_gate_slew of clock slew at ss gets a copy for half of them. Sign-off
# allows 150 ps at tt, which came to about 0.26 ns at ss after routing and
# 0.24 ns in the estimate, on valid-row groups 150 um long.
proc split_slow_gates {} {
  set ::tree_built 1
  read_constraints
  estimate_parasitics -placement
  set split 0
  foreach gate [$::block getInsts] {
    if {![string match *sdlclkp* [[$gate getMaster] getName]]} continue
    set gated [lmap load [[[$gate findITerm GCLK] getNet] getITerms] {
      expr {[$load isInputSignal] ? [point $load] : [continue]}
    }]
    if {[llength $gated] < 2} continue
    set worst [tcl::mathfunc::max {*}[lmap load $gated {
      get_property [get_pins [[lindex $load 2] getName /]] slew_max_rise
    }]]
    if {$worst <= $::clock_gate_slew} continue
    lassign [halves $gated] first second
    set copy [odb::dbInst_create $::block [$gate getMaster] [$gate getName]_split]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [clock_net [$copy getName]_gated]
    [$copy findITerm GCLK] connect $net
    foreach load $second {
      move_load [lindex $load 2] $net
    }
    place_at $gate {*}[centre $first]
    place_at $copy {*}[centre $second]
    incr split
  }
  puts "clock trunk: $split gates split for their slew"
  detailed_placement
}

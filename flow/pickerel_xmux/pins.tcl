source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]

# pin shapes on tracks
proc pin_east_west {name x y} {
  global pin_layer_east_west die_width
  set x [expr {$x < $die_width / 2 ? $x + 0.5 : $x - 0.5}]
  place_pin -pin_name $name -layer $pin_layer_east_west -force_to_die_boundary \
    -location [list $x [track_near $pin_layer_east_west $y]] -pin_size {1.0 0.3}
}

proc pin_north_south {name x y} {
  global pin_layer_north_south die_height
  set y [expr {$y < $die_height / 2 ? $y + 0.5 : $y - 0.5}]
  place_pin -pin_name $name -layer $pin_layer_north_south -force_to_die_boundary \
    -location [list [track_near $pin_layer_north_south $x] $y] -pin_size {0.28 1.0}
}

# quad pin facing a port
proc quad_pin_y {port_name quad} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return ""
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm getInst] eq $quad} {
      set box [$iterm getBBox]
      return [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return ""
}

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# west: lanes and forwarded clocks
set quads [numbered_instances $quad_master u_quad]
for {set quad 0} {$quad < 3} {incr quad} {
  set names {}
  for {set lane [expr {4 * $quad}]} {$lane < 4 * $quad + 4} {incr lane} {
    lappend names {*}[bus_bits lane${lane}_data 16] lane${lane}_frame
    if {$lane == 4 * $quad + 1} {
      lappend names fwd_clk$quad
    }
  }
  set spread_bottom [expr {$quad_y($quad) + ($quad_height - ([llength $names] - 1) * $lane_pin_pitch) / 2.0}]
  set index 0
  foreach name $names {
    # face the quad's pin
    set y [quad_pin_y $name [dict get $quads $quad]]
    if {$y eq ""} {
      set y [expr {$spread_bottom + $index * $lane_pin_pitch}]
    }
    pin_east_west $name 0 $y
    incr index
  }
}

# east: sector outputs
set sector_height [expr {64 * $sector_pin_pitch}]
foreach {channel_name first_sector} {B 0 A 3} {
  lassign $channel($channel_name) bottom top
  set group_height [expr {3 * $sector_height + 2 * ($sector_pin_pitch + $sector_pin_gap)}]
  set y [expr {($bottom + $top + $group_height) / 2.0}]
  for {set sector $first_sector} {$sector < $first_sector + 3} {incr sector} {
    foreach name [concat sec${sector}_valid [lreverse [bus_bits sec${sector}_data 64]]] {
      pin_east_west $name $die_width $y
      set y [expr {$y - $sector_pin_pitch}]
    }
    set y [expr {$y - $sector_pin_gap}]
  }
}

# north and south: readout bus
set readout_in [concat [lrange [bus_bits ro_in_data 72] 0 35] bx_clk [lrange [bus_bits ro_in_data 72] 36 71] ro_in_valid]
set readout_out [concat [lrange [bus_bits ro_out_data 72] 0 35] {{}} [lrange [bus_bits ro_out_data 72] 36 71] ro_out_valid]
set x [expr {$readout_x - ([llength $readout_in] - 1) * $readout_pin_pitch / 2.0}]
foreach in_name $readout_in out_name $readout_out {
  pin_north_south $in_name $x $die_height
  if {$out_name ne ""} {
    pin_north_south $out_name $x 0
  } else {
    # core clock mid-south
    pin_north_south core_clk $x 0
  }
  set x [expr {$x + $readout_pin_pitch}]
}

# south: reset, test and scan
set x $control_pins_left
foreach name [concat rst_n test_mode scan_en [bus_bits scan_in 8] [bus_bits scan_out 8]] {
  pin_north_south $name $x 0
  set x [expr {$x + $control_pin_pitch}]
}

# every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a place: $unplaced"
}

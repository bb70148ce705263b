source [file join [file dirname [info script]] settings.tcl]

proc to_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_nearest {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# numbered instances of a master
proc numbered_instances {master_name prefix} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {[regexp "(^|\[/.\])${prefix}(\[0-9\]+)(\[\\\\\]?\[/.\]|$)" [$inst getName] -> _ number]} {
      dict set found $number $inst
    }
  }
  return $found
}

# cells under an instance
proc instances_under {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}\[\\\\\]?\[/.\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "master $master_name is not loaded"
  }
  return [list [to_microns [$master getWidth]] [to_microns [$master getHeight]]]
}

# core
set core_area [[ord::get_db_block] getCoreArea]
set core_left [to_microns [$core_area xMin]]
set core_bottom [to_microns [$core_area yMin]]
set core_right [to_microns [$core_area xMax]]
set core_top [to_microns [$core_area yMax]]

# quads on the west edge
lassign [master_size $quad_master] quad_width quad_height
set quad_x [snap_nearest [expr {$core_left + $port_strip_width}] $macro_x_grid]
set quad_y(0) [snap_nearest [expr {$core_bottom + $quad_edge_gap}] $row_height]
set quad_y(2) [snap_down [expr {$core_top - $quad_edge_gap - $quad_height}] $row_height]
set quad_y(1) [snap_nearest [expr {($quad_y(0) + $quad_y(2)) / 2.0}] $row_height]
set logic_left [expr {$quad_x + $quad_width}]

# sram columns and rows
lassign [master_size $sram_master] sram_width sram_height
set column_pitch [expr {ceil(($sram_width + $column_gap) / $macro_x_grid - 1e-6) * $macro_x_grid}]
for {set column 0} {$column < 3} {incr column} {
  set column_x($column) [expr {[snap_nearest $array_left $macro_x_grid] + $column * $column_pitch}]
}
set east_strip_left [expr {$column_x(2) + $sram_width}]

proc sram_bottom_for {wanted_top} {
  global sram_top_grid sram_top_offset sram_height
  set top [expr {[snap_nearest [expr {$wanted_top - $sram_top_offset}] $sram_top_grid] + $sram_top_offset}]
  return [expr {$top - $sram_height}]
}

set row_y(0) [sram_bottom_for [expr {$core_bottom + $south_strip_height + $sram_height}]]
set row_y(1) [sram_bottom_for [expr {$row_y(0) + 2 * $sram_height + $read_channel_height}]]
set row_y(2) [sram_bottom_for [expr {$row_y(1) + 2 * $sram_height + $write_channel_height}]]
set row_y(3) [sram_bottom_for [expr {$row_y(2) + 2 * $sram_height + $read_channel_height}]]
set row_orient(0) R0
set row_orient(1) MX
set row_orient(2) R0
set row_orient(3) MX

# channels as {bottom top}
set channel(south) [list $core_bottom $row_y(0)]
set channel(A) [list [expr {$row_y(0) + $sram_height}] $row_y(1)]
set channel(M) [list [expr {$row_y(1) + $sram_height}] $row_y(2)]
set channel(B) [list [expr {$row_y(2) + $sram_height}] $row_y(3)]
set channel(north) [list [expr {$row_y(3) + $sram_height}] $core_top]

# banks of each sector
proc sector_place {sector} {
  if {$sector < 3} {
    return [list $sector B 2 3]
  }
  return [list [expr {$sector - 3}] A 0 1]
}

proc bank_place {bank} {
  lassign [sector_place [expr {$bank / 2}]] column channel_name lower_row upper_row
  return [list $column [expr {$bank % 2 ? $upper_row : $lower_row}]]
}

# pass-through gap
set readout_gap_left [expr {$column_x(0) + $sram_width}]
set readout_gap_right $column_x(1)
set readout_x [expr {($readout_gap_left + $readout_gap_right) / 2.0}]

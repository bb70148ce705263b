source [file join [file dirname [info script]] geometry.tcl]

proc make_region {name box insts} {
  global region_type
  set block [ord::get_db_block]
  if {[llength $insts] == 0} {
    error "region $name has no cells"
  }
  set region [odb::dbRegion_create $block $name]
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
  $region setRegionType $region_type
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "region %s: %d cells in x %.1f to %.1f, y %.1f to %.1f" $name [llength $insts] $x1 $x2 $y1 $y2]
}

# port drivers
proc port_drivers {insts} {
  set drivers {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
        lappend drivers $inst
        break
      }
    }
  }
  return $drivers
}

proc port_span {pattern} {
  set low {}
  set high {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set y [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$low eq "" || $y < $low} {
      set low $y
    }
    if {$high eq "" || $y > $high} {
      set high $y
    }
  }
  return [list $low $high]
}

# pass-through stages
set gap_box_left [expr {$readout_gap_left + $macro_halo}]
set gap_box_right [expr {$readout_gap_right - $macro_halo}]
lassign $channel(north) bottom top
make_region readout_stage1 [list $gap_box_left [expr {$bottom + $macro_halo}] $gap_box_right $top] \
  [instances_under u_ro_stage1]
lassign $channel(M) bottom top
make_region readout_stage2 [list $gap_box_left [expr {$bottom + $macro_halo}] $gap_box_right [expr {$top - $macro_halo}]] \
  [instances_under u_ro_stage2]
lassign $channel(south) bottom top
make_region readout_stage3 [list $gap_box_left $bottom $gap_box_right [expr {$top - $macro_halo}]] \
  [instances_under u_ro_stage3]

# output register input cones
proc input_cone {registers} {
  set members [dict create]
  foreach inst $registers {
    dict set members $inst 1
  }
  set pending $registers
  while {[llength $pending] > 0} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCE SCD}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {[dict exists $members $source] || [[$source getMaster] isSequential]} {
          continue
        }
        set private 1
        foreach output [$source getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
              set private 0
            }
          }
        }
        if {$private} {
          dict set members $source 1
          lappend pending $source
        }
      }
    }
  }
  return [dict keys $members]
}

# Soft blockages keep placed cells out of the channel mouths, which the write
# buses and sequencer inputs pass. Repair and clock buffers may still go there.
proc soft_blockage {name box} {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create [ord::get_db_block] [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]]
  $blockage setSoft
  puts [format "soft blockage %s: x %.1f to %.1f, y %.1f to %.1f" $name $x1 $x2 $y1 $y2]
}
foreach {name length} [list A $sequencer_offset M $write_mouth_length B $sequencer_offset] {
  lassign $channel($name) bottom top
  soft_blockage mouth_$name [list [expr {$column_x(0) - $macro_halo}] $bottom [expr {$column_x(0) + $length}] $top]
}

# Allocation units sit beside the channels' mouths, so that only registered
# write buses run along the channels.
set allocator_right [expr {$column_x(0) - $macro_halo}]
set allocator_left [expr {$allocator_right - $allocator_width}]
lassign $channel(M) m_bottom m_top
lassign $channel(A) a_bottom a_top
lassign $channel(B) b_bottom b_top
set allocator_span(0) [list $m_top [expr {($m_top + $b_bottom) / 2.0}]]
set allocator_span(1) [list [expr {($m_top + $b_bottom) / 2.0}] [expr {$b_bottom - $macro_halo}]]
set allocator_span(2) [list [expr {$b_top + $macro_halo}] [expr {$b_top + $macro_halo + $allocator_height}]]
set allocator_span(3) [list [expr {($a_top + $m_bottom) / 2.0}] $m_bottom]
set allocator_span(4) [list [expr {$a_top + $macro_halo}] [expr {($a_top + $m_bottom) / 2.0}]]
set allocator_span(5) [list [expr {$a_bottom - $macro_halo - $allocator_height}] [expr {$a_bottom - $macro_halo}]]
for {set sector 0} {$sector < 6} {incr sector} {
  lassign $allocator_span($sector) low high
  make_region allocator$sector [list $allocator_left $low $allocator_right $high] [instances_under u_alloc$sector]
}

# sequencers, valid rows and outputs
for {set sector 0} {$sector < 6} {incr sector} {
  set cells [instances_under u_seq$sector]
  set outputs [input_cone [port_drivers $cells]]
  set rows [instances_under u_seq$sector/u_valid]
  set inner {}
  foreach inst $cells {
    if {$inst ni $outputs && $inst ni $rows} {
      lappend inner $inst
    }
  }
  lassign [sector_place $sector] column channel_name
  lassign $channel($channel_name) bottom top
  make_region sequencer$sector [list \
    [expr {$column_x($column) + $sequencer_offset}] [expr {$bottom + $macro_halo}] \
    [expr {$column_x($column) + $sram_width}] [expr {$top - $macro_halo}]] $inner

  set middle [expr {($bottom + $top) / 2.0}]
  set rows_left [expr {$column_x($column) + $sram_width + $macro_halo}]
  if {$column < 2} {
    set rows_right [expr {$column_x([expr {$column + 1}]) - $macro_halo}]
    set rows_height $valid_rows_height
  } else {
    set rows_right [expr {$rows_left + $east_rows_width}]
    set rows_height $east_rows_height
  }
  make_region valid_rows$sector [list \
    $rows_left [expr {$middle - $rows_height / 2.0}] \
    $rows_right [expr {$middle + $rows_height / 2.0}]] $rows

  lassign [port_span "sec${sector}_*"] low high
  make_region sector_output$sector [list \
    [expr {$east_strip_left + $macro_halo + $east_rows_width}] [expr {$low - $output_register_margin}] \
    $core_right [expr {$high + $output_register_margin}]] $outputs
}

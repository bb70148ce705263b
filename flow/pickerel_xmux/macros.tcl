source [file join [file dirname [info script]] geometry.tcl]

proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# quads
set quads [numbered_instances $quad_master u_quad]
if {[dict size $quads] != 3} {
  error "expected 3 instances of $quad_master named u_quad0..2, found [dict keys $quads]"
}
dict for {number inst} $quads {
  place_fixed $inst $quad_x $quad_y($number) R0
}

# banks
set banks [numbered_instances $sram_master u_bank]
if {[dict size $banks] != 12} {
  error "expected 12 instances of $sram_master under u_bank0..11, found [dict keys $banks]"
}
dict for {number inst} $banks {
  lassign [bank_place $number] column row
  place_fixed $inst $column_x($column) $row_y($row) $row_orient($row)
}

# macro report
puts [format "quads at x %.2f, y %.2f %.2f %.2f" $quad_x $quad_y(0) $quad_y(1) $quad_y(2)]
puts [format "sram columns at x %.2f %.2f %.2f, east strip from %.2f" \
  $column_x(0) $column_x(1) $column_x(2) $east_strip_left]
for {set row 0} {$row < 4} {incr row} {
  puts [format "sram row %d at y %.2f to %.2f, %s" $row $row_y($row) \
    [expr {$row_y($row) + $sram_height}] $row_orient($row)]
}
foreach name {south A M B north} {
  lassign $channel($name) bottom top
  puts [format "channel %s from y %.2f to %.2f, %.2f um" $name $bottom $top [expr {$top - $bottom}]]
}

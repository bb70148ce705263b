source [file join [file dirname [info script]] settings.tcl]

# outline and rows
set core_columns [expr {int(($die_width - 2 * $core_left) / $site_width)}]
set core_rows [expr {int(($die_height - 2 * $core_bottom) / $row_height)}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom \
    [expr {$core_left + $core_columns * $site_width}] \
    [expr {$core_bottom + $core_rows * $row_height}]]

# macros
source [file join [file dirname [info script]] macros.tcl]

# keep-outs round the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# rows long enough for taps
set short_rows 0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set width [to_microns [expr {[$box xMax] - [$box xMin]}]]
  if {$width < $row_min_width} {
    incr short_rows
    puts [format "short row %s: %.2f um at x %.2f y %.2f" [$row getName] $width \
      [to_microns [$box xMin]] [to_microns [$box yMin]]]
  }
}
if {$short_rows > 0} {
  error "$short_rows rows are shorter than $row_min_width um"
}

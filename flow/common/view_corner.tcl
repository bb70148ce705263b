# One corner a session, because with several loaded every view would get
# the slow corner's clock-to-output.
source flow/common/load.tcl
set tree_built 1
read_db $build/6_final.odb
set_wire_values

# The view's arcs count from the pins, so the driving cells are left out.
set views $build/views
set source [open $::env(SDC_FUNC)]
set text [read $source]
close $source
set filtered [open $views/$::env(TOP).view.sdc w]
foreach line [split $text \n] {
    if {![string match *set_driving_cell* $line]} { puts $filtered $line }
}
close $filtered
set ::clock_tree_built 1
read_sdc $views/$::env(TOP).view.sdc
set_propagated_clock [all_clocks]

extract_corners view
write_timing_model -corner $slow_corner -library_name $::env(TOP)_$slow_corner \
    -cell_name $::env(TOP) $views/$::env(TOP).$slow_corner.lib

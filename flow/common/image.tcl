set build $::env(BUILD_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $build/6_final.def

# Without a window the viewer has no bounds, so the die is named.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
set width [expr {min(1200, int([lindex $area 2] - [lindex $area 0]))}]

gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -width $width [file normalize $build/reports/$::env(TOP).routed.png]

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/met4" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
save_image -area $area -width $width [file normalize $build/reports/$::env(TOP).png]
exit

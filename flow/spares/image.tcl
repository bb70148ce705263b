# A spared level's layout: the whole die routed, and the die with the
# spare cells highlighted over the placement alone.
set build $::env(BUILD_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $build/6_final.def

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
set width [expr {min(1200, int([lindex $area 2] - [lindex $area 0]))}]
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -width $width [file normalize $build/reports/spares.routed.png]

foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { select -type Inst -name [$inst getName] -highlight 0 }
}
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
save_image -area $area -width $width [file normalize $build/reports/spares.cells.png]
exit

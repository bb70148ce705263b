# The ECO's layout: the whole die, and the configuration unit's area with
# the ECO's cells highlighted.
set build $::env(BUILD_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $build/6_final.def

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -width 1200 [file normalize $build/reports/sector_enables.routed.png]

# new cells of the patch, the repairs and the antenna stage
set stream [open $::env(ECO_CELLS)]
foreach line [split [read $stream] \n] {
    if {[lindex $line 0] eq "added"} { select -type Inst -name [lindex $line 1] -highlight 0 }
}
close $stream
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
save_image -area {600 1050 1550 2000} -width 1000 [file normalize $build/reports/sector_enables.unit.png]
exit

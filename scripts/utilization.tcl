source [file join [file dirname [info script]] layout.tcl]

set limit_pct 55.0
set aspect_goal 1.6
# The die edges lie on the site grid, so the ratio may miss 1.6 slightly.
set aspect_tolerance 0.01
set quad_instances 3

read_layout [env_or TOP_LAYOUT build/signoff/pickerel_xmux/layout/final.def]
lassign [layout_areas] top_cells srams
set quad_cells [def_cell_area [env_or QUAD_DEF build/signoff/xmux_quad/layout/final.def]]

set block [ord::get_db_block]
lassign [box_microns [$block getCoreArea]] x0 y0 x1 y1
set core [expr {($x1 - $x0) * ($y1 - $y0)}]
lassign [box_microns [$block getDieArea]] x0 y0 x1 y1
set width [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]
set aspect [expr {$width / $height}]

set quads 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "xmux_quad"} { incr quads }
}
if {$quads != $quad_instances} { error "the top holds $quads quads, not $quad_instances" }

set used [expr {$top_cells + $quads * $quad_cells + $srams}]
set utilization [expr {100.0 * $used / $core}]

puts [format "top-level cells  %12.0f um2" $top_cells]
puts [format "quad cells       %12.0f um2 x %d" $quad_cells $quads]
puts [format "SRAMs            %12.0f um2" $srams]
puts [format "top core         %12.0f um2" $core]
puts [format "die              %.2f um x %.2f um" $width $height]

set failed 0
set verdict [expr {$utilization <= $limit_pct ? "pass" : "FAIL"}]
if {$verdict ne "pass"} { incr failed }
puts [format "utilization      %6.2f %%   limit %.1f %%      %s" $utilization $limit_pct $verdict]
set verdict [expr {abs($aspect / $aspect_goal - 1) <= $aspect_tolerance ? "pass" : "FAIL"}]
if {$verdict ne "pass"} { incr failed }
puts [format "aspect ratio     %6.3f     goal %.1f +- %.0f %%  %s" $aspect $aspect_goal [expr {100 * $aspect_tolerance}] $verdict]

if {$failed} {
    puts "utilization: FAIL"
    exit 1
}
puts "utilization: PASS"

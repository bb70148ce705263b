source flow/common/load.tcl
set tree_built 1
load_stage 6_final

# views for the level above
set views $build/views
file mkdir $views
write_abstract_lef $views/$::env(TOP).lef
# The abstract draws a pin's own wire inside the block as an obstruction
# over the pin, and a router above then counts its wire onto the pin as a
# spacing violation. That metal is the pin's own net, so it leaves the
# obstruction.
exec tclsh flow/common/abstract_pins.tcl $views/$::env(TOP).lef
write_verilog $views/$::env(TOP).v
file copy -force $build/6_final.gds $views/$::env(TOP).gds
foreach corner $corners {
    file copy -force $build/6_final.$corner.spef $views/$::env(TOP).$corner.spef
}
foreach sdc [list $::env(SDC_FUNC) $::env(SDC_SHIFT)] {
    if {$sdc ne ""} { file copy -force $sdc $views/[file tail $sdc] }
}

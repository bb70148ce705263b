source flow/common/place.tcl

# Capture flops are fixed in their pins' rows, 6 um inside the core, so that
# capture skew rests on the clock tree alone.
set core_x0 [lindex $core_area 0]
set fixed 0
foreach port [get_ports {lane*_data* lane*_frame}] {
    set name [get_name $port]
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set flops [port_flops $name]
    if {[llength $flops] != 1} { error "$name loads [llength $flops] flip-flops, not one" }
    fix_in_row [lindex $flops 0] [expr {$core_x0 + 6}] $y
    incr fixed
}
puts "capture flops fixed: $fixed"

source flow/common/place.tcl
source flow/common/pins.tcl

# edge strips unblocked
unblock_pin_edges

# capture flops within 50 um
set farthest 0
set far {}
foreach port [get_ports {lane*_data* lane*_frame}] {
    set name [get_name $port]
    set bterm [[ord::get_db_block] findBTerm $name]
    lassign [center_microns [[lindex [$bterm getBPins] 0] getBBox]] pin_x pin_y
    foreach flop [port_flops $name] {
        lassign [center_microns [$flop getBBox]] flop_x flop_y
        set distance [expr {hypot($flop_x - $pin_x, $flop_y - $pin_y)}]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > 50} { lappend far "$name [format %.1f $distance] um" }
    }
}
puts [format "capture flops: farthest %.1f um from its pin" $farthest]
if {[llength $far]} { error "capture flops over 50 um from their pins: $far" }

# Fill changes no wire, so the clock sinks are timed on the clock slew
# stage's parasitics.
source flow/common/clock_sinks.tcl
foreach corner $corners { read_spef -corner $corner $build/5_5_clock_slew.$corner.spef }
report_clock_sinks 6_final

source flow/common/load.tcl
load_stage 3_2_scan_stitch

# level changes
if {[file exists flow/$level/place_repair.tcl]} { source flow/$level/place_repair.tcl }

# Sign-off asks for a buffer at every switching port. buffer_ports leaves out
# the ports that a mode holds constant, so those get theirs one by one.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $output_buffer_cell
set clock_ports [env_list CLOCK_PORTS]
set added 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
    if {[$bterm getName] in $clock_ports} continue
    set loads [$net getITerms]
    set first [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [regexp {__buf_\d+$} [[$first getMaster] getName]]} continue
    insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_4 \
        -buffer_name port_buffer_[incr added] -net_name port_net_$added
}
puts "ports buffered one by one: $added"

# The held ports' buffers stay (flow/common/held_ports.tcl).
source flow/common/held_ports.tcl
puts "held ports' buffers kept: [keep_held_port_buffers]"

# partition input diodes
if {[info exists port_diode_cell]} {
    source flow/common/place.tcl
    place_port_diodes $port_diode_cell
}

# placement with the chains
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -incremental -density $place_density
estimate_parasitics -placement
repair_electrical
report_figures 3_3_place_repair

save_stage 3_3_place_repair

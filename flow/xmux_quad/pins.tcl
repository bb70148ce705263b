lassign [die_box] die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

# west: lanes with fwd_clk in the middle
set west {}
foreach lane {0 1 2 3} {
    if {$lane == 2} { lappend west [get_ports fwd_clk] }
    lappend west {*}[bus_ports lane${lane}_data*] [get_ports lane${lane}_frame]
}
set lane_pin_pitch 8.16
set west_start [expr {$die_height / 2 - ([llength $west] - 1) * $lane_pin_pitch / 2}]
place_edge_pins $west west met3 $west_start $lane_pin_pitch

# east: lane ports, shared ports in the middle
proc lane_east_ports {lane} {
    set ports {}
    lappend ports [get_ports stg${lane}_valid] {*}[bus_ports stg${lane}_word*] \
        {*}[bus_ports stg${lane}_mask*] [get_ports stg${lane}_cfg] [get_ports stg${lane}_pop]
    set low [expr {2 * $lane}]
    lappend ports [get_ports grid_mode\[$low\]] [get_ports grid_mode\[[expr {$low + 1}]\]]
    foreach name {grid_alive grid_held grid_seen cfg_lane_en} {
        lappend ports [get_ports $name\[$lane\]]
    }
    for {set bit [expr {12 * $lane}]} {$bit < 12 * $lane + 12} {incr bit} {
        lappend ports [get_ports grid_seen_bx\[$bit\]]
    }
    return $ports
}
set shared {}
lappend shared [get_ports grid_rd0] [get_ports grid_rd1] {*}[bus_ports grid_target*]
lappend shared [get_ports cfg_map_wr] {*}[bus_ports cfg_map_addr*] {*}[bus_ports cfg_map_data*]
lappend shared [get_ports cfg_rd_sel] {*}[bus_ports cfg_rd_addr*] {*}[bus_ports cfg_rdata*]
lappend shared [get_ports cfg_cnt_clr] {*}[bus_ports cfg_cnt_addr*]
lappend shared [get_ports core_clk] [get_ports core_rst_n] [get_ports rst_n] [get_ports test_mode]
lappend shared [get_ports scan_en] {*}[bus_ports scan_in*] {*}[bus_ports scan_out*]
set east [concat [lane_east_ports 0] [lane_east_ports 1] $shared [lane_east_ports 2] [lane_east_ports 3]]
spread_edge_pins $east east met3 [expr {$die_y0 + 10}] [expr {$die_y1 - 10}]

# south and north: neighbour candidates
# Each nbr_hi pin lies straight under its nbr_lo pin in the quad above.
set neighbour_pitch 1.84
set neighbour_start [expr {$die_x0 + $die_width / 2 - 50 * $neighbour_pitch / 2}]
set south {}
set north {}
foreach in [bus_ports nbr_lo_in*] out [bus_ports nbr_lo_out*] {
    lappend south $in $out
}
foreach out [bus_ports nbr_hi_out*] in [bus_ports nbr_hi_in*] {
    lappend north $out $in
}
place_edge_pins $south south met2 $neighbour_start $neighbour_pitch
place_edge_pins $north north met2 $neighbour_start $neighbour_pitch

# every port has a place
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without a place: $unplaced" }

# pin edge strips
block_pin_edges 2.0 0.5

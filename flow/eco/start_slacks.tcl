# Setup slack at ss of each net of the start layout, on its sign-off
# parasitics: release_place.py keeps the nets of narrow 1.1 paths held.
# In run E27 a placement and a repair released three nets of a 1.1 path
# with 0.66 ns of slack (word_header[0] to read2_value[11]); the second
# repair put inverter pairs on them, and the path ended at -0.02 ns.
# usage: ECO_START, ECO_START_SPEF, ECO_SLACKS (output) in the environment;
# CORNERS=ss_100C_1v60.
source flow/common/load.tcl
set tree_built 1
read_db $::env(ECO_START)
set_wire_values
read_constraints
read_spef -corner $slow_corner $::env(ECO_START_SPEF)
set stream [open $::env(ECO_SLACKS).new w]
set count 0
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack > 2.0} continue
    # the open outputs of antenna load cells have no net
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    puts $stream "[get_full_name $net] $slack"
    incr count
}
close $stream
file rename -force $::env(ECO_SLACKS).new $::env(ECO_SLACKS)
puts "start_slacks: $count nets with setup slack under 2 ns at $slow_corner"

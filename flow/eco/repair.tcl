source flow/common/load.tcl
source flow/eco/eco_lib.tcl
set tree_built 1

read_db $::env(ECO_OUT)/$::env(ECO_FROM).odb
set_dont_use_cells
set_wire_values
read_constraints
set block [ord::get_db_block]
set stage $::env(ECO_TO)
# outputs of an earlier run of this stage go, since the later stages read
# every list of new cells that the folder holds
file delete $::env(ECO_OUT)/$stage.unchanged $::env(ECO_OUT)/$stage.cells $::env(ECO_OUT)/$stage.release

# timing of the routed ECO on its extraction
extract_corners ${stage}_before
report_figures ${stage}_before
set misses [eco_margin_misses $::eco_margin]
puts "repair: $misses misses under $::eco_margin ns before repair"
if {$misses == 0} {
    write_db $::env(ECO_OUT)/$stage.odb
    close [open $::env(ECO_OUT)/$stage.unchanged w]
    exit
}

# Only the ECO's cells are sized; buffers go on the new nets, and only new
# cells are legalised.
set eco_cells [eco_added_cells $::env(ECO_OUT)]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if {![dict exists $eco_cells [name_key [$inst getName]]]} { $inst setDoNotTouch 1 }
}
# Only the ECO's nets (those that the route before listed) may change: a
# repair that rebuffered held 1.1 nets took the wiring off 351 of them in
# run E22, and their route did not converge.
set routed [dict create]
foreach file [list $::env(ECO_OUT)/$::env(ECO_FROM).nets] {
    set stream [open $file]
    foreach name [split [read $stream] \n] { if {$name ne ""} { dict set routed $name 1 } }
    close $stream
}
set held {}
foreach net [$block getNets] {
    if {![dict exists $routed [$net getName]] && [$net getSigType] eq "SIGNAL"} { lappend held [$net getName] }
}
set_dont_touch [get_nets $held]
puts "repair: [dict size $routed] nets of the ECO may change, [llength $held] held nets stay"
set before_repair [cell_places $block]
set wired {}
foreach net [$block getNets] { if {[$net getWire] ne "NULL"} { lappend wired [$net getName] } }
repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
# The second round sizes and takes out buffers only: its new buffers cost
# more in the routes after it than they gained (run E28: +0.009 ns before
# the round, -0.003 ns after it; E31: +0.002 and +0.007 ns; E34, sizing
# only: +0.051 ns).
if {$stage eq "6_1_repair"} {
    repair_timing -setup -setup_margin $::setup_margin -skip_pin_swap -skip_gate_cloning -sequence unbuffer,size
} else {
    repair_timing -setup -setup_margin $::setup_margin -skip_pin_swap -skip_gate_cloning
}
repair_timing -hold -hold_margin $::hold_margin
put_back_cells $block $before_repair
unset_dont_touch [get_nets $held]
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
set new {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend new $inst
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    }
}
puts "repair: [llength $new] cells added, [llength $resized] of the ECO's cells resized"
# The repair takes the wiring off nets that it touches, even where their
# connections end as in 1.1 (run E20: 20 held 1.1 nets came out open):
# they are routed again by the next stage.
file delete $::env(ECO_OUT)/$stage.release
set stream [open $::env(ECO_OUT)/$stage.release w]
set unwired 0
foreach name $wired {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL"} { puts $stream $name; incr unwired }
}
close $stream
puts "repair: the repair took the wiring off $unwired nets, routed again next"
# new cells and sized ones, which may no longer fit their places
# A new buffer or inverter stands within the box of the cells that its
# chain of new buffers joins (chain_box): in run E28 the second repair put
# a chain on a 1.1 net between two cells of the upper SRAM channel into the
# middle channel (load_slew98), and its route ran 1,471 um, with a slew of
# 1.33 ns at ss. (Run E29 took the median places of all new cells instead:
# setup after the first round fell from +0.009 to -0.682 ns.)
set moving [concat $new $resized]
if {[llength $moving]} {
    set targets [dict create]
    foreach inst $moving { dict set targets [$inst getName] [$inst getLocation] }
    set new_names [dict create]
    foreach inst $new { dict set new_names [$inst getName] 1 }
    set clamped 0
    foreach inst $new {
        if {![is_buffer $inst]} continue
        set box [chain_box $inst $new_names]
        if {$box eq ""} continue
        lassign $box x0 y0 x1 y1
        lassign [$inst getLocation] x y
        set cx [expr {min(max($x, $x0), $x1)}]
        set cy [expr {min(max($y, $y0), $y1)}]
        if {$cx != $x || $cy != $y} {
            dict set targets [$inst getName] [list $cx $cy]
            incr clamped
        }
    }
    puts "repair: $clamped new buffers moved into the box of the cells their chain joins"
    # (with buffers limited to releasing nets up to 100 um, runs E22 and
    # E23 put them up to 430 um away, and setup fell to -15.9 ns)
    place_releasing $block $::env(ECO_OUT)/repair_$stage $moving $targets $::env(ECO_OUT)/$stage.release
}
write_cell_list $::env(ECO_OUT)/$stage.cells $new
write_db $::env(ECO_OUT)/$stage.odb

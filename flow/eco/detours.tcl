# Routed nets of an ECO stage that run much longer than their pins' box:
# a net among held wiring can go round an SRAM column (run E13: 2.8 mm
# for 0.5 mm). Lists each net routed more than 200 um and twice its
# half-perimeter longer; the route stage prints the count.
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set stream [open $::env(ECO_NETS)]
set names [lsearch -all -inline -not [split [read $stream] \n] {}]
close $stream
set out [open $::env(ECO_DETOURS) w]
set count 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set length [expr {[[$net getWire] getLength] / 1000.0}]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} { lappend xs $x; lappend ys $y }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} continue
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    if {$length > 2 * $hpwl && $length > $hpwl + 200} {
        puts $out [format "%s %.1f um routed, %.1f um half-perimeter" $name $length $hpwl]
        incr count
    }
}
close $out
puts "detours: $count of [llength $names] routed nets run over twice their half-perimeter and 200 um longer"

source [file join [file dirname [info script]] layout.tcl]

read_layout [env_or LAYOUT build/pickerel_xmux/6_final.odb]
set block [ord::get_db_block]
lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
# strap ends, 2 um inside the die
set inset 2.0

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "no net $net_name" }
    set ys {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            lassign [box_microns $box] x0 y0 x1 y1
            if {$x0 > $die_x0 + $inset || $x1 < $die_x1 - $inset} continue
            lappend ys [format %.2f [expr {($y0 + $y1) / 2.0}]]
        }
    }
    set ys [lsort -real -unique $ys]
    if {![llength $ys]} { error "no met5 strap of $net_name spans the die" }
    puts "sources.$net_name = \["
    foreach y $ys {
        puts [format {  ["met5", %.1f, %s], ["met5", %.1f, %s],} [expr {$die_x0 + $inset}] $y [expr {$die_x1 - $inset}] $y]
    }
    puts "\]"
}

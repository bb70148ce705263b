# usage: tclsh abstract_pins.tcl LEF, rewritten in place
lassign $argv lef

set file [open $lef r]
set text [read $file]
close $file

# pin shapes by layer
set pin_rects [dict create]
foreach {match body} [regexp -all -inline {\n  PIN \S+\n(.*?)\n  END \S+} $text] {
    set layer ""
    foreach line [split $body \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
        if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            dict lappend pin_rects $layer [list $x0 $y0 $x1 $y1]
        }
    }
}

# a rectangle less another, as up to four rectangles
proc subtract {rect cut} {
    lassign $rect x0 y0 x1 y1
    lassign $cut cx0 cy0 cx1 cy1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} { return [list $rect] }
    set pieces {}
    if {$cx0 > $x0} { lappend pieces [list $x0 $y0 $cx0 $y1] }
    if {$cx1 < $x1} { lappend pieces [list $cx1 $y0 $x1 $y1] }
    set mx0 [expr {max($x0, $cx0)}]
    set mx1 [expr {min($x1, $cx1)}]
    if {$cy0 > $y0} { lappend pieces [list $mx0 $y0 $mx1 $cy0] }
    if {$cy1 < $y1} { lappend pieces [list $mx0 $cy1 $mx1 $y1] }
    return $pieces
}

# The abstract draws a pin's own wire inside the quad as an obstruction over
# the pin, and the router then counts its wire onto the pin as a spacing
# violation against it. Where an obstruction covers a pin, that metal is the
# pin's own net, so the copy leaves it out of the obstruction.
set start [string first "\n  OBS\n" $text]
if {$start < 0} {
    puts stderr "abstract_pins: no obstruction in $lef"
    exit 1
}
set end [string first "\n  END" $text [expr {$start + 1}]]
set layer ""
set trimmed 0
set lines {}
foreach line [split [string range $text $start $end] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] || ![dict exists $pin_rects $layer]
            || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        lappend lines $line
        continue
    }
    set pieces [list [list $x0 $y0 $x1 $y1]]
    foreach cut [dict get $pin_rects $layer] {
        set next {}
        foreach piece $pieces { lappend next {*}[subtract $piece $cut] }
        set pieces $next
    }
    if {$pieces eq [list [list $x0 $y0 $x1 $y1]]} {
        lappend lines $line
        continue
    }
    incr trimmed
    foreach piece $pieces {
        lappend lines "${indent}RECT [join [lmap value $piece { format %.3f $value }]] ;"
    }
}
set text "[string range $text 0 [expr {$start - 1}]][join $lines \n][string range $text [expr {$end + 1}] end]"
puts "abstract_pins: $trimmed obstruction shapes trimmed off the pins of $lef"

set file [open $lef w]
puts -nonewline $file $text
close $file

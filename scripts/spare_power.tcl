# Power of a level's spare cells at tt, on its own: their inputs are tied,
# so they draw leakage, and the spare flops their clock pins' power too.
# usage: CORNERS=tt_025C_1v80 SPARE_DB=build/LEVEL_spares/6_final.odb
# SPARE_OUT=FILE, with the level's flow settings
source flow/common/load.tcl
set tree_built 1
read_db $::env(SPARE_DB)
set_wire_values
read_constraints

set cells [get_cells spare_*]
if {[llength $cells] == 0} { error "spare_power: no spare cell in $::env(SPARE_DB)" }
set scene [lindex [sta::scenes] 0]
report_power -scene $scene -instances $cells > $::env(SPARE_OUT).instances

# columns: internal, switching, leakage, total (W), instance
set sums [dict create]
set rows 0
set stream [open $::env(SPARE_OUT).instances]
foreach line [split [read $stream] \n] {
    if {![regexp {^\s*([-+.e\d]+)\s+([-+.e\d]+)\s+([-+.e\d]+)\s+([-+.e\d]+)\s+spare_c\d+_(\S+)$} $line -> internal switching leakage total kind]} continue
    regsub {_0$} $kind {} kind
    incr rows
    foreach {key value} [list leakage $leakage clock [expr {$internal + $switching}]] {
        dict set sums $key $kind [expr {([dict exists $sums $key $kind] ? [dict get $sums $key $kind] : 0.0) + $value}]
    }
}
close $stream
if {$rows != [llength $cells]} { error "spare_power: $rows report lines for [llength $cells] spare cells" }

set leakage [tcl::mathop::+ {*}[dict values [dict get $sums leakage]]]
set clock [tcl::mathop::+ {*}[dict values [dict get $sums clock]]]
set out [open $::env(SPARE_OUT) w]
puts $out [format "%d spare cells at %s: leakage %.3f nW, internal and switching %.3f uW" [llength $cells] $slow_corner [expr {$leakage * 1e9}] [expr {$clock * 1e6}]]
dict for {kind value} [dict get $sums leakage] {
    puts $out [format "  %-6s leakage %8.3f nW, internal and switching %8.3f uW" $kind [expr {$value * 1e9}] [expr {[dict get $sums clock $kind] * 1e6}]]
}
close $out
puts [format "spare_power: %d spare cells, leakage %.3f nW, internal and switching %.3f uW at %s" [llength $cells] [expr {$leakage * 1e9}] [expr {$clock * 1e6}] $slow_corner]

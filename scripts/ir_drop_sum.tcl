# usage: tclsh scripts/ir_drop_sum.tcl [TOP_IR_FOLDER QUAD_IR_FOLDER]

set top_folder [lindex [concat $argv build/signoff/pickerel_xmux/ir] 0]
set quad_folder [lindex [concat [lrange $argv 1 end] build/signoff/xmux_quad/ir] 0]
set supply [expr {[info exists env(IR_SUPPLY_V)] ? $env(IR_SUPPLY_V) : 1.80}]
set quads {u_quad0 u_quad1 u_quad2}
set limit_pct 3.0
set top_share_pct 2.4
set quad_share_pct 0.6

# worst drop of a voltage file
proc read_voltages {file supply} {
    set stream [open $file]
    set header [split [gets $stream] ,]
    set instance_column [lsearch -exact $header Instance]
    set voltage_column [lsearch -exact $header Voltage]
    if {$instance_column < 0 || $voltage_column < 0} {
        error "$file: no Instance and Voltage columns in '[join $header ,]'"
    }
    set voltages {}
    set line_number 1
    while {[gets $stream line] >= 0} {
        incr line_number
        if {[string trim $line] eq ""} continue
        set fields [split $line ,]
        set instance [string map {\\ {}} [lindex $fields $instance_column]]
        set voltage [lindex $fields $voltage_column]
        if {[llength $fields] != [llength $header] || ![string is double -strict $voltage]} {
            error "$file:$line_number: cannot read '$line'"
        }
        lappend voltages $instance $voltage
    }
    close $stream
    if {![llength $voltages]} { error "$file holds no voltage" }

    set highest [tcl::mathfunc::max {*}[dict values $voltages]]
    set ground [expr {$highest < $supply / 2}]
    set worst {}
    foreach {instance voltage} $voltages {
        set drop [expr {$ground ? $voltage : $supply - $voltage}]
        if {![dict exists $worst $instance] || $drop > [dict get $worst $instance]} {
            dict set worst $instance $drop
        }
    }
    list $ground $worst
}

# rails of a level by kind
proc read_level {folder supply} {
    set files [glob -nocomplain -directory $folder *.voltage.csv]
    if {![llength $files]} { error "no voltage files in $folder" }
    set rails {}
    foreach file [lsort $files] {
        set net [file rootname [file rootname [file tail $file]]]
        lassign [read_voltages $file $supply] ground worst
        set kind [expr {$ground ? "ground" : "power"}]
        if {[dict exists $rails $kind]} {
            error "$folder holds two $kind rails, [lindex [dict get $rails $kind] 0] and $net"
        }
        dict set rails $kind [list $net $worst]
    }
    foreach kind {power ground} {
        if {![dict exists $rails $kind]} { error "$folder holds no $kind rail" }
    }
    return $rails
}

set top [read_level $top_folder $supply]
set quad [read_level $quad_folder $supply]

puts [format "%-6s %-14s %-8s %9s %9s %9s %6s  %s" rail nets quad top_pct quad_pct sum_pct limit verdict]
set failed 0
foreach kind {power ground} {
    lassign [dict get $top $kind] top_net top_drops
    lassign [dict get $quad $kind] quad_net quad_drops
    set quad_pct [expr {100.0 * [tcl::mathfunc::max {*}[dict values $quad_drops]] / $supply}]
    foreach instance $quads {
        if {![dict exists $top_drops $instance]} { error "the top's $top_net file has no pins of $instance" }
        set top_pct [expr {100.0 * [dict get $top_drops $instance] / $supply}]
        set sum [expr {$top_pct + $quad_pct}]
        set verdict [expr {$sum <= $limit_pct ? "pass" : "FAIL"}]
        if {$sum > $limit_pct} { incr failed }
        puts [format "%-6s %-14s %-8s %9.3f %9.3f %9.3f %6.1f  %s" $kind $top_net/$quad_net $instance \
            $top_pct $quad_pct $sum $limit_pct $verdict]
    }
}
puts "shares: top level $top_share_pct%, quad $quad_share_pct% (supply $supply V)"

if {$failed} {
    puts "IR drop sum: $failed quad rails over $limit_pct%"
    exit 1
}
puts "IR drop sum: every quad rail within $limit_pct%"

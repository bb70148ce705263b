package require json

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc read_text {file} {
    if {![file readable $file]} { error "cannot read $file" }
    set stream [open $file]
    set text [read $stream]
    close $stream
    return $text
}

set package [env_or HANDOFF build/handoff]
set work [env_or HANDOFF_WORK build/handoff_work]
set top_signoff [env_or TOP_SIGNOFF build/signoff/pickerel_xmux]
set quad_signoff [env_or QUAD_SIGNOFF build/signoff/xmux_quad]
set top_views [env_or TOP_VIEWS build/pickerel_xmux/views]
set quad_views [env_or QUAD_VIEWS build/xmux_quad/views]
set config [env_or HANDOFF_CONFIG signoff/pickerel_xmux.toml]
set toml [read_text $config]
set corners {ss_100C_1v60 ff_n40C_1v95}
set fields {}

# plain text table
proc table {header rows} {
    set widths [lmap cell $header { string length $cell }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set lines {}
    foreach row [linsert $rows 0 $header] {
        lappend lines [string trimright [join [lmap width $widths cell $row { format "%-*s" $width $cell }] "  "]]
    }
    set rule [join [lmap width $widths { string repeat - $width }] "  "]
    join [linsert $lines 1 $rule] \n
}

# paragraph of 76-character lines
proc wrap {text} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 76} {
            lappend lines $line
            set line ""
        }
        set line [string trimleft "$line $word"]
    }
    lappend lines $line
    join $lines \n
}

proc figure {report name} {
    if {![dict exists $report figures $name]} { error "the sign-off report has no figure $name" }
    dict get $report figures $name
}

proc spef_date {file} {
    if {![regexp {\*DATE "([^"]+)"} [string range [read_text $file] 0 400] -> date]} { error "$file has no *DATE" }
    return $date
}

# layout and runs
set top_report [json::json2dict [read_text $top_signoff/report.json]]
set quad_report [json::json2dict [read_text $quad_signoff/report.json]]
set head [exec git log -1 --format=%h]
set changed [exec git status --porcelain -- constraints scripts doc/handoff_note.txt]
dict set fields MADE "at commit $head on [clock format [clock seconds] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
set gds [lindex [exec sha256sum $package/pickerel_xmux.gds] 0]
if {![regexp {\n\[files\]\n[^\[]*?\ngds\s*=\s*"([^"]+)"} $toml -> gds_input]} { error "$config gives no files.gds" }
if {![dict exists $top_report inputs $gds_input]} { error "the sign-off run in $top_signoff did not read $gds_input" }
set signed_gds [dict get $top_report inputs $gds_input]
if {$gds ne $signed_gds} { error "the package's GDS is not the one that the sign-off run in $top_signoff read" }
set lines {}
set release_note [env_or HANDOFF_LAYOUT_NOTE ""]
if {$release_note ne ""} { lappend lines $release_note }
if {$changed ne ""} { lappend lines "The checkout had uncommitted changes to its scripts or constraints." }
lappend lines "The views are those of $top_views and $quad_views,\
    made from the layout whose GDS has the sha256 [string range $gds 0 15]."
foreach {level report run} [list pickerel_xmux $top_report $top_signoff xmux_quad $quad_report $quad_signoff] {
    lappend lines "Sign-off of $level gave [dict get $report verdict] in $run, with parasitics extracted\
        [spef_date $run/parasitics/ss_100C_1v60.spef], which are those of the views."
}
foreach mode {func shift} {
    set file constraints/pickerel_xmux.$mode.sdc
    set now [lindex [exec sha256sum $file] 0]
    if {[dict exists $top_report inputs $file] && [dict get $top_report inputs $file] ne $now} {
        lappend lines "$file has changed since the sign-off run; the figures below use the present one."
    }
}
dict set fields LAYOUT [wrap [join $lines]]

# die
set lef [read_text $package/pickerel_xmux.lef]
if {![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $lef -> width height]} { error "no SIZE in the LEF" }
dict set fields DIE "$width x $height um"

# files
set what {
    gds "layout, the quads' and SRAMs' layouts merged in"
    lef "abstract"
    ss_100C_1v60.lib "timing view at ss_100C_1v60"
    tt_025C_1v80.lib "timing view at tt_025C_1v80"
    ff_n40C_1v95.lib "timing view at ff_n40C_1v95"
    v "routed netlist with scan"
    ss_100C_1v60.spef "parasitics, max RC (ss_100C_1v60)"
    ff_n40C_1v95.spef "parasitics, min RC (ff_n40C_1v95)"
    func.sdc "constraints, functional mode"
    shift.sdc "constraints, scan shift"
    capture_skew.txt "lane capture-skew report"
    sdc_check.txt "OpenSTA reading of the SDCs"
}
set rows {}
foreach file [lsort [glob -tails -directory $package *]] {
    if {$file eq "README.txt"} continue
    regexp {^[^.]+\.(.*)$} $file -> suffix
    set note [expr {[dict exists $what $suffix] ? [dict get $what $suffix] : ""}]
    set bytes [file size $package/$file]
    set size [expr {$bytes >= 1e6 ? [format "%.1f MB" [expr {$bytes / 1e6}]] : [format "%.1f kB" [expr {$bytes / 1e3}]]}]
    lappend rows [list $file $size $note]
}
dict set fields FILES [table {File Size Content} $rows]

# reference registers
set rows {}
foreach mode {func shift} {
    foreach line [split [string trim [read_text $work/references.$mode.txt]] \n] {
        lassign $line clock pin figures
        set cells [list $mode $clock]
        foreach {corner mean arrival} $figures { lappend cells "$mean / $arrival" }
        lappend rows [concat $cells [list $pin]]
    }
}
dict set fields REFERENCES "Mean arrival at the top's registers / the reference register's own (ns):\n\n[table \
    {Mode Clock ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95 {Reference register}} $rows]"

# worst endpoint of a check
proc worst_endpoint {text check} {
    if {![regexp "worst $check path:\n(.*?)\nmode " $text -> section]} { error "no worst $check paths in a check log" }
    set worst {}
    foreach line [split $section \n] {
        regexp {group (\S+)$} $line -> group
        if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+) \(} $line -> endpoint slack]} continue
        if {![llength $worst] || $slack < [lindex $worst 0]} { set worst [list $slack $endpoint $group] }
    }
    lassign $worst slack endpoint group
    return "$endpoint ($group, $slack ns)"
}

# package against sign-off runs
set offset 0
foreach mode {func shift} {
    foreach line [split [string trim [read_text $work/references.$mode.txt]] \n] {
        foreach {corner mean arrival} [lindex $line 2] {
            set offset [expr {max($offset, round(abs($mean - $arrival) * 1000))}]
        }
    }
}
set rows {}
set notes {}
foreach mode {func shift} {
    foreach corner $corners {
        set text [read_text $work/logs/check_${mode}_$corner.log]
        if {![regexp -line "^$mode\\s+$corner\\s+(\\S+)\\s+(\\S+)\\s+(\\d+)\\s+(\\d+)$" $text -> setup hold unconstrained unannotated]} {
            error "no result in $work/logs/check_${mode}_$corner.log"
        }
        set row [list $mode $corner]
        foreach check {setup hold} value [list $setup $hold] {
            set top [figure $top_report ${check}_slack_${mode}_${corner}_ns]
            set quad [figure $quad_report ${check}_slack_${mode}_${corner}_ns]
            set gap [expr {round(($value - $top) * 1000)}]
            lappend row $value [format %.3f $top] [format %.3f $quad] $gap
            if {abs($gap) <= $offset} continue
            set endpoint [worst_endpoint $text $check]
            if {![string match u_quad* $endpoint]} {
                set reason "at the top level, where no reason is known"
            } elseif {abs($value - $quad) <= 0.005} {
                set reason "inside a quad: the quad's own sign-off finds [format %.3f $quad] ns, and the\
                    top's sees the quad only through its Liberty view"
            } else {
                set reason "inside a quad, on a path that both sign-off runs time against the quad's port\
                    budgets, and the flat timing through both levels' cells"
            }
            lappend notes [wrap "$mode at $corner, $check: $endpoint, $reason."]
        }
        lappend rows $row
    }
}
dict set fields CHECK "[wrap "Worst slack (ns) with the hand-off SDC, flat, against the sign-off runs of the\
    top (in which the quads are timed through their Liberty views) and of the quad, and the\
    difference from the top's in ps:"]\n\n[table \
    {Mode Corner Setup Top Quad Diff Hold Top Quad Diff} $rows]"
set intro "Sign-off takes the register nearest the mean at each corner, and the hand-off SDC one\
    register for all corners, which lies at most $offset ps from the mean at any corner (table above).\
    Port paths can differ by that much."
if {[llength $notes]} {
    dict set fields CHECK_NOTES "[wrap "$intro The larger differences come from these worst endpoints:"]\n\n[join $notes \n\n]"
} else {
    dict set fields CHECK_NOTES [wrap "$intro No figure differs by more."]
}

# clocks
set rows {}
foreach corner $corners {
    set text [read_text $work/checks/clock_tree/top_${corner}_func.log]
    set found 0
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(early|late)\s+(pass|FAIL)$} $line -> clock - sinks insertion insertion_limit skew skew_limit view verdict]} {
            lappend rows [list $clock $corner $sinks $insertion $insertion_limit $skew $skew_limit $verdict]
            incr found
        }
    }
    if {!$found} { error "no clock row in $work/checks/clock_tree/top_${corner}_func.log" }
}
set over {}
foreach row $rows {
    lassign $row clock corner - insertion insertion_limit skew skew_limit verdict
    if {$insertion > $insertion_limit} { lappend over "$clock's insertion is $insertion ns at $corner, over the specification's $insertion_limit ns" }
    if {$skew > $skew_limit} { lappend over "$clock's skew is $skew ns at $corner, over the specification's $skew_limit ns" }
}
dict set fields CLOCKS [table {Clock Corner Sinks {Insertion (ns)} Limit {Skew (ns)} Limit Verdict} $rows]
if {[llength $over]} {
    dict append fields CLOCKS "\n\n[wrap "[join $over {, and }]. The project lists this as open (signoff/pending)."]"
}

# capture skew
set rows {}
foreach level {top quad} {
    foreach corner $corners {
        set worst {}
        set lanes 0
        foreach line [split [read_text $work/checks/capture_skew/${level}_${corner}_func.log] \n] {
            if {![regexp {^(\d+)\s+\S+\s+(early|late)\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+(pass|FAIL)$} $line -> lane view spread limit verdict]} continue
            incr lanes
            if {![llength $worst] || $spread > [lindex $worst 1]} { set worst [list $lane $spread $view] }
        }
        if {!$lanes} { error "no lane row in the $level capture-skew log at $corner" }
        lassign $worst lane spread view
        lappend rows [list $level $corner $lanes $spread $lane $view 0.800]
    }
}
dict set fields CAPTURE [table {Level Corner Lanes {Worst spread (ns)} Lane View Limit} $rows]

# pins by side, from the abstract
set pins {}
set name ""
foreach line [split $lef \n] {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
        set edges {}
        set signal 1
        continue
    }
    if {$name eq ""} continue
    if {[regexp {USE (POWER|GROUND)} $line]} { set signal 0 }
    regexp {LAYER (\S+) ;} $line -> layer
    # side and layers from the pin shapes
    if {[regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        if {$x0 <= 0} { lappend edges [list west $y0 $layer]
        } elseif {$x1 >= $width} { lappend edges [list east $y0 $layer]
        } elseif {$y0 <= 0} { lappend edges [list south $x0 $layer]
        } elseif {$y1 >= $height} { lappend edges [list north $x0 $layer] }
    }
    if {$line ne "  END $name"} continue
    if {$signal} {
        if {![llength $edges]} { error "pin $name lies on no edge" }
        lassign [lindex $edges 0] side at
        regsub {\[\d+\]$} $name {} group
        regsub -all {\d+} $group {<n>} group
        dict lappend pins [list $side $group] [list $at [lsort -unique [lmap edge $edges { lindex $edge 2 }]]]
    }
    set name ""
}
if {![dict size $pins]} { error "no signal pin in the LEF" }
set rows {}
foreach side {west east north south} {
    foreach key [lsort -index 1 [lmap key [dict keys $pins] { expr {[lindex $key 0] eq $side ? $key : [continue]} }]] {
        set shapes [dict get $pins $key]
        set positions [lsort -real [lmap shape $shapes { lindex $shape 0 }]]
        set layers [lsort -unique [concat {*}[lmap shape $shapes { lindex $shape 1 }]]]
        set axis [expr {$side in {west east} ? "y" : "x"}]
        lappend rows [list $side [lindex $key 1] [llength $shapes] [join $layers ", "] \
            "$axis [format %.1f [lindex $positions 0]] to [format %.1f [lindex $positions end]]"]
    }
}
dict set fields PINS "Signal pins of pickerel_xmux.lef by edge (<n> stands for an index):\n\n[table \
    {Edge Pins Count Layers {Span (um)}} $rows]"

# straps and feed points
set lines {}
foreach net {VDD VSS} {
    if {![regexp "\n  PIN $net\n(.*?)\n  END $net" $lef -> block]} { error "no $net pin in the LEF" }
    set straps {}
    foreach {- layer} [regexp -all -inline {LAYER (\S+) ;} $block] { dict set layers_of $net $layer 1 }
    foreach {- x0 y0 x1 y1} [regexp -all -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $block] {
        if {$x0 <= 0 && $x1 >= $width} { lappend straps [format %.2f [expr {($y0 + $y1) / 2.0}]] }
    }
    set straps [lsort -real -unique $straps]
    if {[llength $straps] < 2} { error "no $net strap spans the die" }
    lappend lines "$net: [llength $straps] straps on [join [dict keys [dict get $layers_of $net]] {, }] across the\
        whole width, centred at y = [lindex $straps 0] to [lindex $straps end] um,\
        [format %.1f [expr {([lindex $straps end] - [lindex $straps 0]) / ([llength $straps] - 1)}]] um apart."
}
foreach net {VDD VSS} {
    if {![regexp "sources\\.$net = \\\[(.*?)\n\\\]" $toml -> sources]} { error "$config gives no sources.$net" }
    set points [regexp -all -inline {\[\s*"\w+",\s*[\d.]+,\s*[\d.]+\s*\]} $sources]
    set xs [lsort -real -unique [lmap point $points { regexp {,\s*([\d.]+),} $point -> x; set x }]]
    lappend lines "The IR drop analysis fed $net at [llength $points] points, both ends of each strap,\
        at x = [join $xs { and }] um ($config, \[power\])."
}
dict set fields POWER [join [lmap line $lines { wrap $line }] \n\n]

# estimates
dict set fields POWER_FIGURE "[format %.1f [figure $top_report power_mw]] mW in the sign-off workload at\
    tt_025C_1v80, of which [format %.1f [figure $top_report macro_power_mw]] mW in the macros (SRAMs and quads)"
dict set fields IR_FIGURE "[format %.3f [figure $top_report ir_drop_pct]]% of the supply at the top level in sign-off"

set text [read_text doc/handoff_note.txt]
dict for {name value} $fields { set text [string map [list @$name@ $value] $text] }
if {[regexp {@[A-Z_]+@} $text field]} { error "the note's field $field is not filled in" }
puts -nonewline $text

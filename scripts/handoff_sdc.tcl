# Runs in openroad, so that the SRAMs and quads are macros and not sinks of
# the mean arrival, as in sign-off.

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc need {file} {
    if {![file readable $file]} { error "cannot read $file" }
    return $file
}

proc read_text {file} {
    set stream [open [need $file]]
    set text [read $stream]
    close $stream
    return $text
}

set mode [env_or HANDOFF_MODE func]
set package [env_or HANDOFF build/handoff]
set work [env_or HANDOFF_WORK build/handoff_work]
set top_signoff [env_or TOP_SIGNOFF build/signoff/pickerel_xmux]
set quad_views [env_or QUAD_VIEWS build/xmux_quad/views]
set top_sdc [env_or HANDOFF_TOP_SDC constraints/pickerel_xmux.$mode.sdc]
set quad_sdc [env_or HANDOFF_QUAD_SDC constraints/xmux_quad.$mode.sdc]
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set kit [env_or PDK_ROOT /opt/pdk]/sky130A/libs.ref
set platform [env_or PLATFORM_DIR [env_or FLOW_HOME /opt/orfs/flow]/platforms/sky130hd]

# top layout
read_lef [need [env_or TECH_LEF $platform/lef/sky130_fd_sc_hd.tlef]]
read_lef [need [env_or SC_LEF $platform/lef/sky130_fd_sc_hd_merged.lef]]
read_lef [need $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef]
read_lef [need $quad_views/xmux_quad.lef]
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner [need $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
    # typical SRAM view for every corner
    read_liberty -corner $corner [need $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
    read_liberty -corner $corner [need $quad_views/xmux_quad.$corner.lib]
}
read_verilog [need $package/pickerel_xmux.v]
link_design pickerel_xmux
foreach corner $corners {
    read_spef -corner $corner [need $top_signoff/parasitics/$corner.spef]
}

# project constraints with built trees
set ::clock_tree_built 1
set top_text [read_text $top_sdc]
source $top_sdc

# mean rising arrival at a pin
proc rising_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp "\\($clock \\^\\)\\s+r\\s+(\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin] at $corner: $text"
    }
    expr {($early + $late) / 2.0}
}

# reference register of each clock
set references {}
foreach clock [lsort -unique [regexp -all -inline -- {at_mean_arrival\s+\w+} $top_text]] {
    set clock [lindex $clock 1]
    set words [at_mean_arrival $clock]
    if {[lsearch $words -reference_pin] < 0} { error "at_mean_arrival $clock gives no reference pin: $words" }
    set pin [lindex $words end]
    set figures {}
    foreach corner $corners {
        lappend figures $corner [format %.3f [mean_clock_arrival $clock $corner]] [format %.3f [rising_arrival $pin $clock $corner]]
    }
    dict set references $clock [list [get_full_name $pin] $figures]
}
if {![dict size $references]} { error "$top_sdc uses no at_mean_arrival" }

# source note
proc source_note {file} {
    set commit [exec git log -1 --format=%h -- $file]
    if {[exec git status --porcelain -- $file] ne ""} { return "$file (changed since commit $commit)" }
    return "$file (commit $commit)"
}

proc spef_date {file} {
    set stream [open $file]
    set head [read $stream 400]
    close $stream
    if {![regexp {\*DATE "([^"]+)"} $head -> date]} { error "$file has no *DATE" }
    return $date
}

# 76-character comment lines
proc comment {text} {
    set lines {}
    set line "#"
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "#" && [string length "$line $word"] > 76} {
            lappend lines $line
            set line "#"
        }
        append line " " $word
    }
    lappend lines $line
    join $lines \n
}

set out {}
lappend out [comment "Made by scripts/handoff_sdc.tcl from [source_note $top_sdc] and [source_note $quad_sdc],\
    on the netlist $package/pickerel_xmux.v with the parasitics of the sign-off run in $top_signoff\
    (extracted [spef_date $top_signoff/parasitics/ss_100C_1v60.spef]). OpenSTA reads it on the top's netlist with\
    the quad's netlist linked in u_quad0 to u_quad2."]
lappend out ""

# top SDC with mean arrivals resolved
set text $top_text
if {![regsub {(?n)^source \S*signoff/sdc\.tcl\n+} $text {} text]} { error "$top_sdc does not source the sign-off sdc.tcl" }
regsub {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\s*\n\s*(set_propagated_clock [^\n]+)\n\}} $text {\1} text
set lines {}
foreach line [split [string trimright $text] \n] {
    if {[regexp {\[at_mean_arrival\s+(\w+)\]} $line -> clock]} {
        lassign [dict get $references $clock] pin figures
        set means {}
        set arrivals {}
        foreach {corner mean arrival} $figures {
            lappend means "$mean ns at $corner"
            lappend arrivals $arrival
        }
        lappend lines [comment "The budgets count from the $clock register nearest the mean arrival at\
            the top's registers. The mean is [join [lrange $means 0 end-1] {, }] and [lindex $means end],\
            and this register sees [join [lrange $arrivals 0 end-1] {, }] and [lindex $arrivals end] ns."]
        regsub {\[at_mean_arrival\s+\w+\]} $line "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]" line
    }
    lappend lines $line
}
set text [join $lines \n]
foreach word {clock_tree_built at_mean_arrival signoff/sdc.tcl} {
    if {[string first $word $text] >= 0} { error "$top_sdc: '$word' is left after the rewrite" }
}
lappend out $text

# check_setup counts a port bounded only by a crossing exception as untimed,
# so it gets a 0 ns delay on core_clk. The exception still decides its paths.
with_output_to_variable text { check_setup -verbose -no_input_delay -no_output_delay }
set unbudgeted {}
set direction ""
foreach line [split $text \n] {
    if {[regexp {(input|output) ports? missing} $line -> direction]} continue
    if {$direction ne "" && [regexp {^\s+(\S+)$} $line -> name]} { dict lappend unbudgeted $direction $name }
}

# a whole bus as name[*]
proc port_patterns {names} {
    set patterns {}
    foreach name $names {
        if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
            set bits [lmap port [get_ports -quiet "$bus\[*\]"] { get_full_name $port }]
            set missing [lmap bit $bits { expr {$bit in $names ? [continue] : $bit} }]
            if {![llength $missing]} { set name "$bus\[*\]" }
        }
        if {$name ni $patterns} { lappend patterns $name }
    }
    return $patterns
}

if {[dict size $unbudgeted]} {
    set all [concat {*}[dict values $unbudgeted]]
    lappend out ""
    lappend out [comment "[join [port_patterns $all] {, }] carry no budget in this mode, only the bound\
        of a crossing exception above. A delay of 0 ns on core_clk lets check_setup count them as timed,\
        and the exception still decides their paths."]
    dict for {direction names} $unbudgeted {
        lappend out "set_${direction}_delay 0.0 -clock core_clk \[get_ports {[join [port_patterns $names]]}\]"
    }
}

# quad SDC commands with their comments
proc commands {text} {
    set found {}
    set comment {}
    set command {}
    foreach line [split $text \n] {
        if {$command eq "" && [regexp {^\s*#} $line]} {
            lappend comment $line
            continue
        }
        if {$command eq "" && [string trim $line] eq ""} {
            set comment {}
            continue
        }
        append command $line \n
        if {[info complete $command]} {
            lappend found [list [join $comment \n] [string trimright $command]]
            set comment {}
            set command {}
        }
    }
    if {$command ne ""} { error "unfinished command: $command" }
    return $found
}

# Exceptions at quad ports are left out, since the top's SDC bounds the same
# paths at its own pins. So are the quad's clocks, budgets, loads, derates
# and case analysis.
set exceptions {set_max_delay set_min_delay set_false_path set_multicycle_path}
set quad_commands [commands [read_text $quad_sdc]]
set ports {get_ports|at_mean_arrival}
foreach item $quad_commands {
    lassign $item comment command
    if {[regexp {^set\s+(\w+)\s} $command -> variable] && [regexp $ports $command]} {
        append ports "|\\\$$variable\\M"
    }
}
set kept {}
set used {}
foreach item [lreverse $quad_commands] {
    lassign $item comment command
    regexp {^(\S+)\s*(\S*)} $command -> name variable
    if {[regexp $ports $command]} continue
    if {$name in $exceptions} {
        lappend used {*}[regexp -all -inline -- {\$\w+} $command]
    } elseif {$name ne "set" || "\$$variable" ni $used} {
        continue
    }
    set kept [linsert $kept 0 [list $comment $command]]
}
if {![llength $kept]} { error "$quad_sdc has no exception inside the quad" }

lappend out ""
lappend out "# the lane quads' own exceptions, from $quad_sdc, in each copy"
lappend out "foreach {quad forwarded_clock} {u_quad0 fwd_clk0 u_quad1 fwd_clk1 u_quad2 fwd_clk2} \{"
lappend out "    current_instance \$quad"
foreach item $kept {
    lassign $item comment command
    regsub -all {\[get_clocks fwd_clk\]} $command {[get_clocks $forwarded_clock]} command
    if {[regexp {\mfwd_clk\M} $command]} { error "$quad_sdc names fwd_clk in a form that is not rewritten: $command" }
    if {$comment ne ""} { lappend out [string map [list \n "\n    "] "    [string trim $comment]"] }
    lappend out [string map [list \n "\n    "] "    $command"]
}
lappend out "\}"
lappend out "current_instance"

set stream [open $package/pickerel_xmux.$mode.sdc w]
puts $stream [join $out \n]
close $stream

# figures for the note
set stream [open $work/references.$mode.txt w]
dict for {clock value} $references { puts $stream [list $clock {*}$value] }
close $stream
puts "wrote $package/pickerel_xmux.$mode.sdc"

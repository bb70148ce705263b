proc need {file} {
    if {![file readable $file]} { error "cannot read $file" }
    return $file
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set level [env_or CHECK_LEVEL top]
set corner [env_or CHECK_CORNER ss_100C_1v60]
set mode [env_or CHECK_MODE func]
set top_out [env_or TOP_SIGNOFF build/signoff/pickerel_xmux]
set quad_out [env_or QUAD_SIGNOFF build/signoff/xmux_quad]
set quads {u_quad0 u_quad1 u_quad2}

# libraries
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty [need $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
# typical SRAM view for every corner
read_liberty [need $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]

# netlists
read_verilog [need [env_or QUAD_NETLIST $quad_out/layout/final.v]]
if {$level eq "top"} {
    read_verilog [need [env_or TOP_NETLIST $top_out/layout/final.v]]
    link_design pickerel_xmux
} else {
    link_design xmux_quad
}

# parasitics
# A reader warning means that the SPEF and netlist come from different
# layouts.
proc read_parasitics {file args} {
    set file [need $file]
    # with_output_to_variable would swallow an error of the reader
    sta::redirect_string_begin
    set status [catch { read_spef {*}$args $file } message options]
    set text [sta::redirect_string_end]
    set warnings [lsearch -all -inline -regexp [split $text \n] {^Warning}]
    if {[llength $warnings]} { puts [join [lrange $warnings 0 4] \n] }
    if {$status} { return -options $options $message }
    if {[llength $warnings]} { error "[llength $warnings] warnings reading $file" }
}

# The top's SPEF is divided by '|', since its names hold escaped '/'. The
# session keeps '/', or no name would match.
# The top goes first, because a later top SPEF would replace the quads' parts
# of the nets that cross their pins.
set top_spef [string map [list %CORNER% $corner] [env_or TOP_SPEF $top_out/parasitics/%CORNER%.spef]]
set quad_spef [string map [list %CORNER% $corner] [env_or QUAD_SPEF $quad_out/parasitics/%CORNER%.spef]]
if {$level eq "top"} {
    read_parasitics $top_spef
    foreach quad $quads { read_parasitics $quad_spef -path $quad }
} else {
    read_parasitics $quad_spef
}

# constraints of the mode
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE [expr {[string match ss* $corner] ? "slow" : "fast"}]] {
    set ::$name $value
    set ::env($name) $value
}
foreach pair [env_or CHECK_VARS ""] {
    regexp {^([^=]+)=(.*)$} $pair -> name value
    set ::$name $value
    set ::env($name) $value
}
set sdc_files [env_or CHECK_SDC ""]
if {![llength $sdc_files]} { error "no SDC given for $level in mode $mode" }
foreach file $sdc_files { source [need $file] }
if {$level eq "top"} {
    set quad_sdc_files [env_or QUAD_SDC ""]
    if {![llength $quad_sdc_files]} { error "no quad SDC given for mode $mode" }
    source [file join [file dirname [info script]] quad_exceptions.tcl]
    foreach quad $quads index {0 1 2} {
        apply_quad_exceptions $quad [list fwd_clk fwd_clk$index] [lmap file $quad_sdc_files { need $file }]
    }
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# every loaded net must carry parasitics
# A net that enters a quad has its loads below the top's net, so the loads
# of a driver are taken from the flat timing graph.
proc unannotated_drivers {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found \d+ unannotated drivers.*Found \d+ partially unannotated drivers} $text]} {
        error "report_parasitic_annotation printed no count"
    }
    set missing {}
    set section ""
    # drivers are indented by one space, the loads that they miss by two
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} continue
        if {![regexp {^ (\S+)$} $line -> name]} continue
        if {$section eq "partially"} {
            lappend missing $name
            continue
        }
        set driver [get_pins -quiet $name]
        if {$driver eq ""} { set driver [get_ports -quiet $name] }
        if {$driver eq ""} { error "report_parasitic_annotation names $name, which is no pin" }
        # the fanout holds the driver itself
        if {[llength [get_fanout -from $driver -pin_levels 1 -flat]] > 1} { lappend missing $name }
    }
    return $missing
}

set missing [unannotated_drivers]
if {[llength $missing]} {
    error "[llength $missing] loaded nets have no parasitics, for example [lrange $missing 0 4]"
}
puts "loaded $level at $corner in mode $mode: [llength [get_cells -hierarchical *]] instances"

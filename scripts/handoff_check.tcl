proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc need {file} {
    if {![file readable $file]} { error "cannot read $file" }
    return $file
}

set mode [env_or HANDOFF_MODE func]
set corner [env_or HANDOFF_CORNER ss_100C_1v60]
set package [env_or HANDOFF build/handoff]
set kit [env_or PDK_ROOT /opt/pdk]/sky130A/libs.ref

# The package maps each level's spare cells.
set missing_maps 0
foreach level {pickerel_xmux xmux_quad} {
    set map $package/$level.spares.tsv
    set spares 0
    if {[file readable $map]} {
        set stream [open $map]
        foreach line [split [read $stream] \n] {
            if {[string trim $line] ne "" && ![string match #* $line]} { incr spares }
        }
        close $stream
    }
    if {$spares} {
        puts "spare map $level.spares.tsv: $spares cells"
    } else {
        puts "spare map $level.spares.tsv: missing, or it lists no cell"
        incr missing_maps
    }
}

read_liberty [need $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
read_liberty [need $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
read_verilog [need $package/xmux_quad.v]
read_verilog [need $package/pickerel_xmux.v]
link_design pickerel_xmux

# the top's SPEF first, or it would replace the quads' parts of crossing nets
read_spef [need $package/pickerel_xmux.$corner.spef]
foreach quad {u_quad0 u_quad1 u_quad2} {
    read_spef -path $quad [need $package/xmux_quad.$corner.spef]
}

read_sdc [need $package/pickerel_xmux.$mode.sdc]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# parasitics on every loaded net
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set driver [get_pins -quiet $name]
    if {$driver eq ""} { set driver [get_ports $name] }
    if {[llength [get_fanout -from $driver -pin_levels 1 -flat]] > 1} {
        puts "no parasitics: $name"
        incr unannotated
    }
}

# check_setup prints each of its findings as a warning
check_setup -verbose
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> unconstrained
report_checks -unconstrained -path_delay max -format end -group_path_count 5 -endpoint_path_count 1 > /dev/null

proc worst {side} {
    with_output_to_variable text [list report_worst_slack -$side -digits 3]
    if {![regexp {worst slack (?:max |min )?(-?[\d.]+)} $text -> value]} { error "no path is timed ($side): $text" }
    return $value
}
set setup [worst max]
set hold [worst min]

puts "worst setup path:"
report_checks -path_delay max -format end -group_path_count 1
puts "worst hold path:"
report_checks -path_delay min -format end -group_path_count 1
puts [format "%-5s %-13s %8s %8s %13s %11s" mode corner setup hold unconstrained unannotated]
puts [format "%-5s %-13s %8.3f %8.3f %13d %11d" $mode $corner $setup $hold $unconstrained $unannotated]
if {$unconstrained || $unannotated || $setup < 0 || $hold < 0 || $missing_maps} { exit 1 }

source [file join [file dirname [info script]] layout.tcl]

set level [env_or CHECK_LEVEL top]
set design [expr {$level eq "top" ? "pickerel_xmux" : "xmux_quad"}]
set quad_netlist [env_or QUAD_NETLIST build/signoff/xmux_quad/layout/final.v]
set top_netlist [env_or TOP_NETLIST build/signoff/pickerel_xmux/layout/final.v]

# kit views
set platform [env_or PLATFORM_DIR [env_or FLOW_HOME /opt/orfs/flow]/platforms/sky130hd]
suppress_message ORD 2011
read_lef [need [env_or TECH_LEF $platform/lef/sky130_fd_sc_hd.tlef]]
read_lef [need [env_or SC_LEF $platform/lef/sky130_fd_sc_hd_merged.lef]]

# top linked flat with the quads
if {$level eq "top"} {
    set sram_lef [env_or PDK_ROOT /opt/pdk]/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
    read_lef [need [env_or SRAM_LEF $sram_lef]]
    read_verilog [need $top_netlist]
    set netlists "$top_netlist with $quad_netlist"
} else {
    set netlists $quad_netlist
}
read_verilog [need $quad_netlist]
link_design $design
set block [ord::get_db_block]

namespace eval settings [list source [need [env_or FLOW_SETTINGS flow/$design/settings.tcl]]]
set chains_folder [env_or CHAINS_FOLDER build/checks/scan_chains]
file mkdir $chains_folder
set failures {}

proc judge {name ok text} {
    puts [format "%-12s %-5s %s" $name [expr {$ok ? "pass" : "FAIL"}] $text]
    if {!$ok} { lappend ::failures $name }
}

source [file join [file dirname [info script]] scan_trace.tcl]

if {[llength $failures]} {
    puts "scan chains of $design in $netlists: FAIL"
    exit 1
}
puts "scan chains of $design in $netlists: PASS"

set top $::env(TOP)
set out $::env(BUILD_DIR)

set_thread_count $::env(THREADS)

# libraries
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SLOW_LIBS)
read_lef $::env(TECH_LEF) $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }

# sources
set rtl_options [list -top $top]
foreach module $::env(BLACKBOXES) { lappend rtl_options -blackbox $module }
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# Registers stay one to one with the RTL and store its polarity, so that
# scan, the crossing checks and the equivalence check find each of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimised across module borders and then grouped into its
# modules, so that the layout finds each unit's cells by name.
if {[info exists ::env(GROUP_MODULES)] && $::env(GROUP_MODULES)} {
    set_keep_hierarchy -all -across
}
if {$::env(KEEP_MODULES) ne ""} {
    set_keep_hierarchy -ports {*}$::env(KEEP_MODULES)
}

set_tie_cells -low {sky130_fd_sc_hd__conb_1 LO} -high {sky130_fd_sc_hd__conb_1 HI} -per_port

# functional constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/synth/stages

report_results
report_cell_usage > $out/synth/cells.rpt
report_estimate > $out/synth/estimate.rpt
report_checks -path_count 20 > $out/synth/paths.rpt
write_netlist $out/1_synth.v

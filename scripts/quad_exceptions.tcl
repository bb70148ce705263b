# Linked flat, the paths inside a quad need the quad's own exceptions, so
# its SDC is read in each copy under the top's clock names. Its clocks,
# budgets, loads, derates and case analysis are dropped, since the top's SDC
# sets them at the top's pins.

namespace eval quad_sdc {
    variable dropped {
        create_clock create_generated_clock set_clock_uncertainty set_clock_latency
        set_clock_transition set_propagated_clock set_clock_groups set_case_analysis
        set_timing_derate set_driving_cell set_load set_input_delay set_output_delay
        set_input_transition set_max_transition set_max_capacitance set_max_fanout
        group_path
    }
    variable wrapped {get_clocks get_ports at_mean_arrival source}
}

proc quad_sdc::get_clocks {args} {
    variable names
    ::quad_sdc::real_get_clocks {*}[lmap arg $args {
        lmap name $arg { expr {[dict exists $names $name] ? [dict get $names $name] : $name} }
    }]
}

# quad ports as hierarchical pins
proc quad_sdc::get_ports {args} {
    variable quad
    set patterns [lindex [lsearch -all -inline -not -glob $args -*] end]
    current_instance
    set pins {}
    foreach pattern $patterns { lappend pins {*}[get_pins -quiet $quad/$pattern] }
    current_instance $quad
    return $pins
}

proc quad_sdc::at_mean_arrival {clock} { list -clock [lindex [get_clocks $clock] 0] }

# budget procedures from the top's SDC
proc quad_sdc::source {args} {
    if {[string match */signoff/sdc.tcl [lindex $args end]]} return
    uplevel 1 [list ::quad_sdc::real_source {*}$args]
}

proc apply_quad_exceptions {quad clock_names files} {
    set quad_sdc::quad $quad
    set quad_sdc::names $clock_names
    set present {}
    foreach command [concat $quad_sdc::dropped $quad_sdc::wrapped] {
        if {[llength [info commands ::$command]]} {
            rename ::$command ::quad_sdc::real_$command
            lappend present $command
        }
    }
    foreach command $quad_sdc::dropped { proc ::$command {args} {} }
    foreach command $quad_sdc::wrapped { interp alias {} ::$command {} ::quad_sdc::$command }
    current_instance $quad
    set status [catch {
        foreach file $files { uplevel #0 [list ::quad_sdc::real_source $file] }
    } message options]
    current_instance
    foreach command [concat $quad_sdc::dropped $quad_sdc::wrapped] {
        rename ::$command {}
        if {$command in $present} { rename ::quad_sdc::real_$command ::$command }
    }
    if {$status} { return -options $options "quad SDC in $quad: $message" }
}

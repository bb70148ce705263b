proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc need {file} {
    if {![file readable $file]} { error "cannot read $file" }
    return $file
}

# A DEF needs the kit's LEFs and the macro views that the Makefile exports.
proc read_layout {file} {
    if {[string match *.odb [need $file]]} {
        read_db $file
        return
    }
    read_lef [need $::env(TECH_LEF)]
    read_lef [need $::env(SC_LEF)]
    foreach lef [env_or MACRO_LEFS ""] { read_lef [need $lef] }
    read_def $file
}

proc microns {dbu} { expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]} }

proc box_microns {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# Fill and decap take no part in utilization. Taps do.
proc counts_as_cell {master} {
    if {[$master getType] ni {CORE CORE_WELLTAP CORE_ANTENNACELL CORE_TIEHIGH CORE_TIELOW}} { return 0 }
    expr {![regexp {__(fill|decap|lpflow_decapkapwr)_} [$master getName]]}
}

proc is_sram {master} { string match sky130_sram_* [$master getName] }

# cell and SRAM areas (um2)
proc layout_areas {} {
    set cells 0.0
    set srams 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[is_sram $master]} {
            set srams [expr {$srams + $area}]
        } elseif {[counts_as_cell $master]} {
            set cells [expr {$cells + $area}]
        }
    }
    list $cells $srams
}

# cell area of another level's DEF
proc def_cell_area {file} {
    set stream [open [need $file]]
    set inside 0
    set area 0.0
    set found 0
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*COMPONENTS\s+(\d+)} $line -> expected]} { set inside 1; continue }
        if {!$inside} continue
        if {[regexp {^\s*END\s+COMPONENTS} $line]} break
        if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} continue
        incr found
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} { error "$file: master $master_name of $name is not loaded" }
        if {[counts_as_cell $master]} {
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    close $stream
    if {!$inside || $found != $expected} { error "$file: read $found of [expr {$inside ? $expected : 0}] components" }
    return $area
}

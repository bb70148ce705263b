# The held ports (the level's held_ports: test mode, scan enable, resets)
# are constants under case analysis in the function mode. The timer then
# gives their trees no slew and no slack, so a step that sizes by slack
# sees nothing there, and sign-off, which judges every net, does.

# Cells of the held ports' trees: from each held port through buffers and
# inverters, up to the first other cell.
proc held_port_cells {} {
    set block [ord::get_db_block]
    set nets {}
    foreach port $::held_ports {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
    }
    set found [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $found [$inst getName]]} continue
            if {![regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[$inst getMaster] getName]]} continue
            dict set found [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    set cells {}
    foreach name [dict keys $found] { lappend cells [sta::find_instance $name] }
    puts "held port tree cells: [llength $cells]"
    return $cells
}

# Case analysis off on the held ports in every mode, so that the timer gives
# their trees slew as sign-off does; read_constraints puts it back.
proc free_held_ports {} {
    foreach mode [lmap mode [get_modes] { get_name $mode }] {
        set_mode $mode
        foreach port $::held_ports { unset_case_analysis [get_ports $port] }
    }
    set_mode func
}

# The buffer at each held port stays from the port buffers' stage on: under
# case analysis its net has no timing, so the placer's repair sees no use
# in it. On the quad of run S1 it took out the buffer of rst_n, and
# sign-off, which asks for a buffer at every switching port, failed that
# port. Returns how many buffers it holds.
proc keep_held_port_buffers {} {
    set block [ord::get_db_block]
    set kept 0
    foreach port $::held_ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
                set_dont_touch [sta::find_instance [$inst getName]]
                incr kept
            }
        }
    }
    return $kept
}

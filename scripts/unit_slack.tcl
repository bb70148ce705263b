# Worst setup slack at ss of each named unit's cells, on a level's final
# parasitics: the margin that a metal fix through far spares would spend.
# usage: CORNERS=ss_100C_1v60 UNIT_DB=... UNIT_SPEF=... UNITS="u_seq0 ..."
# UNIT_OUT=FILE, with the level's flow settings
source flow/common/load.tcl
set tree_built 1
read_db $::env(UNIT_DB)
set_wire_values
read_constraints
read_spef -corner $slow_corner $::env(UNIT_SPEF)
set out [open $::env(UNIT_OUT) w]
set worst [dict create]
foreach unit $::env(UNITS) { dict set worst $unit INF }
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set unit [lindex [split $name /] 0]
    if {![dict exists $worst $unit]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set slack [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_max]
        set now [dict get $worst $unit]
        if {$slack ne "INF" && ($now eq "INF" || $slack < $now)} { dict set worst $unit $slack }
    }
}
dict for {unit slack} $worst {
    if {$slack eq "INF"} { error "unit_slack: no timed output in $unit" }
    puts $out [format "%s %.3f" $unit $slack]
    puts [format "unit_slack: %s %.3f ns" $unit $slack]
}
close $out

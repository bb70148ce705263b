source flow/eco/eco_lib.tcl

# New cells' pins moved to other start nets of the same function, where one
# is left.
read_db $::env(ECO_MOVE_IN)
set block [ord::get_db_block]
# the sweep may have removed some of the candidates
proc eco_move {inst pin candidates} {
    set iterm [[$::block findInst $inst] findITerm $pin]
    set net NULL
    foreach net_name $candidates {
        set net [find_net $net_name]
        if {$net ne "NULL"} break
    }
    if {$net eq "NULL"} {
        puts "move_cuts: no other net of $inst/$pin is left"
        return
    }
    $iterm disconnect
    $iterm connect $net
    puts "move_cuts: $inst/$pin to $net_name"
}
source $::env(ECO_MOVES)
write_db $::env(ECO_MOVE_OUT)

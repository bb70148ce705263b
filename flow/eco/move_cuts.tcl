source flow/eco/eco_lib.tcl

# new cells' pins moved to other start nets of the same function
read_db $::env(ECO_MOVE_IN)
set block [ord::get_db_block]
proc eco_move {inst pin net_name} {
    set iterm [[$::block findInst $inst] findITerm $pin]
    set net [find_net $net_name]
    if {$net eq "NULL"} { error "no net $net_name" }
    $iterm disconnect
    $iterm connect $net
    puts "move_cuts: $inst/$pin to $net_name"
}
source $::env(ECO_MOVES)
write_db $::env(ECO_MOVE_OUT)

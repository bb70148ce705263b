source flow/common/load.tcl
read_db $build/5_5_clock_slew.odb

# The scan outputs are removed, since the RTL ties them low and the chains
# now drive them.
set block [ord::get_db_block]
foreach port $::env(SCAN_OUTPUTS) {
    foreach bterm [$block getBTerms] {
        if {[regexp "^$port\(\\\[\\d+\\\]\)?\$" [$bterm getName]]} {
            $bterm disconnect
            odb::dbBTerm_destroy $bterm
        }
    }
}
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_*} $build/equiv/net/$::env(TOP).v

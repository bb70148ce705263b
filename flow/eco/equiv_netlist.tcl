# The ECO's netlist for the flow's equivalence run: as the 1.1 flow writes its
# own (flow/common/write_netlist.tcl), from the ECO's final database.
source flow/common/load.tcl
read_db $build/6_final.odb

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

# Repair on the extracted parasitics, because the last setup misses lie on
# long wires to the banks, sequencers and quad inputs, some of them slowed by
# antenna diodes.
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
repair_antennas -ratio_margin 30

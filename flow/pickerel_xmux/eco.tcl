# Repair on the routed layout, timed with the layout's own extracted
# parasitics: the last setup misses after routing lie on long wires to the
# banks, the sequencers and the quads' inputs, and the antenna repair's
# diodes and loads slow the edges on some of those wires. The router then
# routes again only the nets that the repair changed.
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
repair_antennas -ratio_margin 30

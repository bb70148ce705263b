source flow/common/load.tcl
load_stage 2_3_pdn

# cells fixed by hand
if {[file exists flow/$level/global_place.tcl]} { source flow/$level/global_place.tcl }

# first placement, for scan stitching
# Each conb_1 tie cell keeps a site free on each side, for the kit's npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density $place_density

save_stage 3_1_global_place

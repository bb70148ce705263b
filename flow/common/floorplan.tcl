source flow/common/load.tcl

read_kit_lefs
read_verilog $build/1_synth.v
link_design $::env(TOP)
set_dont_use_cells
set_wire_values
read_constraints

# outline, rows and macros
source flow/$level/floorplan.tcl

# tracks of the kit
source $::env(PLATFORM_DIR)/make_tracks.tcl
align_tracks

# taps 14 um apart, inside the kit's 15 um rule
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# pins
source flow/common/pins.tcl
source flow/$level/pins.tcl

save_stage 2_1_floorplan

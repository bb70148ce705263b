source flow/common/load.tcl
source flow/eco/eco_lib.tcl
source flow/common/held_ports.tcl
set tree_built 1

read_db $::env(ECO_OUT)/$::env(ECO_FROM).odb
set_dont_use_cells
set_wire_values
read_constraints

# fill; the database read from the routed DEF has no connection rules of
# its own, so the grid's are given again, as the flow's grid stage gives them
# The 1.1 fill goes first: new cells stand on fill sites (run E23: 614
# overlaps when no antenna legalisation had taken the fill out before).
remove_fillers
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^(vccd1|VDD)$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^(vssd1|VSS)$} -ground
global_connect
check_placement

# checks of the wiring
set open_faults [check_wiring]
set antennas [check_antennas -report_file $reports/6_final.antennas.rpt]
drt::check_drc -output_file $reports/6_final.drc.rpt
puts "wiring faults $open_faults, antenna violations $antennas"

extract_corners 6_final
report_figures 6_final [list drc [drc_count $reports/6_final.drc.rpt] wiring_faults $open_faults antennas $antennas]
report_clock_latency > $reports/6_final.latency.rpt
report_clock_skew > $reports/6_final.skew.rpt

# hand-off files, as the 1.1 flow writes them
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final.supplies.v
write_sdc $build/6_final.sdc
save_stage 6_final

# The electrical report judges the held ports' trees as sign-off does.
free_held_ports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final.electrical.rpt

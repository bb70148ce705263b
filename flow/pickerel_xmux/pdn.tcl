source [file join [file dirname [info script]] settings.tcl]

# bank and quad supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^(vccd1|VDD)$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^(vssd1|VSS)$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch \
  -offset [expr {$met4_pitch / 4.0}]
# straps out to the feed edges
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch \
  -offset [expr {$met5_pitch / 4.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# bank rings to met5
define_pdn_grid -name banks -macro -cells $sram_master -voltage_domains CORE \
  -halo [lrepeat 4 $macro_grid_halo] -grid_over_boundary
add_pdn_connect -grid banks -layers {met4 met5}

# quad pins to met5
define_pdn_grid -name quads -macro -cells $quad_master -voltage_domains CORE \
  -halo [lrepeat 4 $macro_grid_halo] -grid_over_boundary
add_pdn_connect -grid quads -layers {met4 met5}

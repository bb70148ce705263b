# The met4 straps are the supply pins, joined by the top level's met5
# straps, so the quad has no ring.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name quad -voltage_domains CORE -pins met4

# met1 rails along the rows
add_pdn_stripe -grid quad -layer met1 -width 0.48 -followpins

# met4 straps every 27.6 um, so that no rail runs over 14 um to one
add_pdn_stripe -grid quad -layer met4 -width 1.6 -pitch 27.6 -offset 13.8
add_pdn_connect -grid quad -layers {met1 met4}

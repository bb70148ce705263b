# Reach of the spare clusters by unit area: LEVEL UNIT MAX_UM, the largest
# distance from a logic cell of the unit to the nearest cluster's centre.
# The plan asks for 200 um at the top and 150 um in the quad. Where it is
# not met, the design specification's section "Spare cells" states the
# unit's reach, as here: at the top the cells without hierarchy (tie cells
# by the west edge) and a unit whose farthest cells stand in an SRAM read
# channel, where the placement leaves no free site for a cluster within the
# plan's reach.
xmux_quad * 150
pickerel_xmux * 200
pickerel_xmux top 375
pickerel_xmux u_bank5 201

# Reach of the spare clusters by unit area: LEVEL UNIT MAX_UM, the largest
# distance from a logic cell of the unit to the nearest cluster's centre.
# The plan asks for 200 um at the top and 150 um in the quad. Where it
# could not be met, the design specification's section "Spare cells
# (release 1.3)" states the unit's reach, as here: the read channels' fill
# lies under held met1 almost everywhere (run T4), and the clusters placed
# there by releasing held nets (runs T5 to T9) leave these units' cells at
# the channels' middles and in the south strip below the quads farther.
xmux_quad * 150
pickerel_xmux * 200
pickerel_xmux top 420
pickerel_xmux u_alloc1 250
pickerel_xmux u_alloc3 210
pickerel_xmux u_bank0 270
pickerel_xmux u_bank1 260
pickerel_xmux u_bank4 210
pickerel_xmux u_bank5 210
pickerel_xmux u_bank6 210
pickerel_xmux u_bank7 220
pickerel_xmux u_config 250
pickerel_xmux u_seq0 250
pickerel_xmux u_seq1 260
pickerel_xmux u_seq2 260
pickerel_xmux u_seq3 210

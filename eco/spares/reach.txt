xmux_quad * 150
pickerel_xmux * 200

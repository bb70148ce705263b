reach_um 200
channels 1
macro_lef build/pickerel_xmux/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef
leaf_slews build/pickerel_xmux_spares/start.leaf_slews
leaf_slew_limit_ps 85

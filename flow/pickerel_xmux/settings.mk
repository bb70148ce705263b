TOP := pickerel_xmux
RTL_FILES := $(wildcard rtl/*.v)
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
BLACKBOXES := xmux_quad $(SRAM)
KEEP_MODULES :=
# groups for placement regions
GROUP_MODULES := 1
SCAN_OUTPUTS := scan_out
CLOCK_PORTS := core_clk fwd_clk0 fwd_clk1 fwd_clk2 bx_clk
SCAN_ENABLE := scan_en
FLOW_TARGETS := route
# Not medium, which relaxed core_clk on the arbiter's pick path and left the
# heads' ring index adders as ripple chains. Max searches longer on the
# sized cells than high, for a smaller netlist: 2,769 um2 and 435 cells
# less at synthesis, and 7,532 um2 less at the end of the flow, in the
# runs of release 1.5 (record "Release 1.5", runs U5 and U6).
SYNTH_EFFORT := max

# quad views
QUAD_VIEWS ?= build/xmux_quad/views

# SRAM view copies
# The SRAM's only Liberty is typical, so it serves every corner.
SRAM_KIT := /opt/pdk/sky130A/libs.ref/sky130_sram_macros
SRAM_LEF := $(B)/macros/$(SRAM).lef
SRAM_LIB := $(B)/macros/$(SRAM).lib
$(SRAM_LEF): $(SRAM_KIT)/lef/$(SRAM).lef flow/pickerel_xmux/sram_lef.tcl
	tclsh flow/pickerel_xmux/sram_lef.tcl $< $@
$(SRAM_LIB): $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib flow/common/sram_view.tcl
	tclsh flow/common/sram_view.tcl $< $@

# quad abstract copy
QUAD_LEF := $(B)/macros/xmux_quad.lef
$(QUAD_LEF): $(QUAD_VIEWS)/xmux_quad.lef flow/pickerel_xmux/quad_lef.tcl
	tclsh flow/pickerel_xmux/quad_lef.tcl $< $@

MACRO_LEFS := $(SRAM_LEF) $(QUAD_LEF)
MACRO_GDS := $(SRAM_KIT)/gds/$(SRAM).gds $(QUAD_VIEWS)/xmux_quad.gds
MACRO_SLOW_LIBS := $(SRAM_LIB) $(QUAD_VIEWS)/xmux_quad.ss_100C_1v60.lib
MACRO_FAST_LIBS := $(SRAM_LIB) $(QUAD_VIEWS)/xmux_quad.ff_n40C_1v95.lib
MACRO_TYPICAL_LIBS := $(SRAM_LIB) $(QUAD_VIEWS)/xmux_quad.tt_025C_1v80.lib
LEVEL_INPUTS := $(MACRO_LEFS) $(SRAM_LIB) $(filter $(QUAD_VIEWS)/%,$(MACRO_SLOW_LIBS) $(MACRO_FAST_LIBS) $(MACRO_TYPICAL_LIBS))

# stage scripts
STAGE_INPUTS_floorplan := flow/pickerel_xmux/geometry.tcl flow/pickerel_xmux/macros.tcl
STAGE_INPUTS_global_place := flow/pickerel_xmux/geometry.tcl
STAGE_INPUTS_cts := flow/pickerel_xmux/geometry.tcl
STAGE_INPUTS_finish := flow/pickerel_xmux/tie_diodes.tcl

TOP := xmux_quad
RTL_FILES := $(filter-out rtl/pickerel_xmux.v,$(wildcard rtl/*.v))
BLACKBOXES :=
KEEP_MODULES :=
GROUP_MODULES := 0
MACRO_LEFS :=
MACRO_GDS :=
SCAN_OUTPUTS := scan_out
CLOCK_PORTS := core_clk fwd_clk
SCAN_ENABLE := scan_en
FLOW_TARGETS := route views

# stage scripts
STAGE_INPUTS_finish := flow/common/clock_sinks.tcl

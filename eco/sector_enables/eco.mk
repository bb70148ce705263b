# Release 1.2: the sector enables, an ECO on the routed top of release 1.1.
# The frozen RTL and bench are copied into the ECO's build folder and
# patched there; rtl/ and tb/ stay as released.

ECO_NAME := sector_enables
ECO_DIR := eco/$(ECO_NAME)
EB := build/pickerel_xmux_$(ECO_NAME)
ECO_RTL := $(patsubst rtl/%,$(EB)/rtl/%,$(wildcard rtl/*.v))
ECO_TB := $(EB)/tb/xmux_model.sv $(EB)/tb/pickerel_xmux_tb.sv

.PHONY: eco_sources
eco_sources: $(EB)/sources.stamp

# a patch that no longer applies stops the build
$(EB)/sources.stamp: $(wildcard rtl/*.v) $(wildcard tb/*.sv) $(ECO_DIR)/rtl.patch $(wildcard $(ECO_DIR)/tb.patch)
	@rm -rf $(EB)/rtl $(EB)/tb
	@mkdir -p $(EB)/rtl $(EB)/tb
	@cp rtl/*.v $(EB)/rtl/
	@cp tb/*.sv $(EB)/tb/
	patch --no-backup-if-mismatch -s -p1 -d $(EB) < $(ECO_DIR)/rtl.patch
	@if [ -s $(ECO_DIR)/tb.patch ]; then patch --no-backup-if-mismatch -s -p1 -d $(EB) < $(ECO_DIR)/tb.patch; fi
	@touch $@

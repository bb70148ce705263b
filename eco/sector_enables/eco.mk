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

# the stages read the 1.1 top's settings, libraries and final database
TOP_B := build/pickerel_xmux
ECO_COMMON = $(TOP_B)/flow.vars tools/tools.mk flow/common/load.tcl flow/common/extract.tcl \
	flow/pickerel_xmux/settings.tcl $(SDC_FUNC) $(SDC_SHIFT) $(LEVEL_INPUTS)

# synthesis of the patched RTL, with the 1.1 top's script and settings
$(EB)/1_synth.v: B := $(EB)
$(EB)/1_synth.v: $(EB)/sources.stamp $(TOP_B)/flow.vars FORCE
	@mkdir -p $(EB)/synth
	$(call run_if_changed,1_synth,$(ECO_COMMON) tools/synth.tcl $(ECO_RTL),BUILD_DIR=$(EB) RTL_FILES="$(ECO_RTL)" $(SYNTHESIZE),$@)

.PHONY: eco_synth
eco_synth: $(EB)/1_synth.v

# stages of the ECO on the routed top; each reads the last one's database
ECO_UNIT := u_config/
ECO_ENV = BUILD_DIR=$(EB) ECO_OUT=$(EB) ECO_START=$(TOP_B)/6_final.odb ECO_UNIT=$(ECO_UNIT) ECO_PATCH=$(EB)/cones/patch_cells.tcl
ECO_LIBERTY = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib
ECO_MACRO_LIBS = $(QUAD_VIEWS)/xmux_quad.ss_100C_1v60.lib $(SRAM_LIB)
ECO_READ_LIBS = $(foreach l,$(ECO_LIBERTY) $(ECO_MACRO_LIBS),read_liberty -lib $(l);)

# the patch: changed and new registers, proved, and their cut cones
FLATTEN = yosys -q -p "$(ECO_READ_LIBS) read_verilog $(1); hierarchy -top pickerel_xmux; flatten; write_json $(2)"
ECO_CONES = mkdir -p $(EB)/cones && $(call FLATTEN,$(EB)/1_synth.v,$(EB)/cones/patched.json) && \
	$(call FLATTEN,$(TOP_B)/6_final.v,$(EB)/cones/start.json) && \
	python3 flow/eco/cones.py $(ECO_LIBERTY) $(EB)/cones/patched.json $(EB)/cones/start.json $(EB)/cones $(ECO_UNIT) && \
	rm $(EB)/cones/patched.json $(EB)/cones/start.json
$(EB)/cones/patch_cells.tcl: B := $(EB)
$(EB)/cones/patch_cells.tcl: $(EB)/1_synth.v FORCE
	$(call run_if_changed,2_cones,$(EB)/1_synth.v $(TOP_B)/6_final.v $(ECO_MACRO_LIBS) flow/eco/cones.py,$(ECO_CONES),$@)

# $(1) stage, $(2) script, $(3) stage before
define eco_stage
$(EB)/$(1).odb: B := $(EB)
$(EB)/$(1).odb: $(3) FORCE
	$$(call run_if_changed,$(1),$$(ECO_COMMON) $(3) flow/eco/eco_lib.tcl flow/eco/$(2).tcl $$(ECO_STAGE_FILES_$(2)),$$(ECO_ENV) $$(ECO_ENV_$(1)) $$(PNR) flow/eco/$(2).tcl,$$@)
endef
ECO_STAGE_FILES_patch := $(TOP_B)/6_final.odb
$(eval $(call eco_stage,2_patch,patch,$(EB)/cones/patch_cells.tcl))
$(eval $(call eco_stage,3_scan,scan,$(EB)/2_patch.odb))
ECO_ENV_4_place := ECO_PLACE_FROM=3_scan ECO_PLACE_TO=4_place
$(eval $(call eco_stage,4_place,place,$(EB)/3_scan.odb))

.PHONY: eco_patch eco_place
eco_patch: $(EB)/3_scan.odb
eco_place: $(EB)/4_place.odb

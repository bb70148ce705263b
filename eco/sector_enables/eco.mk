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
# units whose RTL the patch changes
ECO_CHANGED_UNITS := u_config/ u_alloc
ECO_ENV = BUILD_DIR=$(EB) ECO_OUT=$(EB) ECO_START=$(TOP_B)/6_final.odb ECO_START_DEF=$(TOP_B)/6_final.def ECO_UNIT=$(ECO_UNIT) ECO_PATCH=$(EB)/cones/patch_cells.tcl \
	RELEASE_SLACKS=$(EB)/start.slacks
ECO_LIBERTY = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib
ECO_MACRO_LIBS = $(QUAD_VIEWS)/xmux_quad.ss_100C_1v60.lib $(SRAM_LIB)
ECO_READ_LIBS = $(foreach l,$(ECO_LIBERTY) $(ECO_MACRO_LIBS),read_liberty -lib $(l);)

# The patch: a rectification of the 1.1 netlist (rectify.v, joined to it
# by rectify.map), proved to realise every register function of the
# changed units of the patched synthesis, then cut at 1.1 nets of the same
# function. Run E9 copied the patched synthesis's whole cones instead; the
# rectification keeps each register's 1.1 D cone and adds a gate or two.
FLATTEN = yosys -q -p "$(ECO_READ_LIBS) read_verilog $(1); hierarchy -top pickerel_xmux; flatten; write_json $(2)"
ECO_CONES = mkdir -p $(EB)/cones && $(call FLATTEN,$(EB)/1_synth.v,$(EB)/cones/patched.json) && \
	$(call FLATTEN,$(TOP_B)/6_final.v,$(EB)/cones/start.json) && \
	python3 flow/eco/map_patch.py $(ECO_LIBERTY) $(ECO_DIR)/rectify.v sector_enables_patch \
	    $(EB)/cones/patch.json $(EB)/cones/map_patch.log && \
	python3 flow/eco/rectify.py $(ECO_LIBERTY) $(EB)/cones/start.json $(EB)/cones/patch.json \
	    $(EB)/cones/patched.json $(ECO_DIR)/rectify.map $(EB)/cones/rectified.json && \
	python3 flow/eco/cones.py $(ECO_LIBERTY) $(EB)/cones/patched.json $(EB)/cones/rectified.json \
	    $(EB)/cones/check "$(ECO_CHANGED_UNITS)" --check && \
	python3 flow/eco/cones.py $(ECO_LIBERTY) $(EB)/cones/rectified.json $(EB)/cones/start.json $(EB)/cones "$(ECO_CHANGED_UNITS)" && \
	rm $(EB)/cones/patched.json $(EB)/cones/start.json $(EB)/cones/rectified.json
ECO_CONES_FILES := $(EB)/1_synth.v $(TOP_B)/6_final.v $(ECO_MACRO_LIBS) flow/eco/cones.py flow/eco/rectify.py \
	flow/eco/map_patch.py $(ECO_DIR)/rectify.v $(ECO_DIR)/rectify.map
$(EB)/cones/patch_cells.tcl: B := $(EB)
$(EB)/cones/patch_cells.tcl: $(EB)/1_synth.v FORCE
	$(call run_if_changed,2_cones,$(ECO_CONES_FILES),$(ECO_CONES),$@)

# setup slack at ss of each net of the 1.1 top, on its sign-off
# parasitics: the placements keep the nets of narrow 1.1 paths held
$(EB)/start.slacks: B := $(EB)
$(EB)/start.slacks: FORCE
	$(call run_if_changed,2_slacks,$(ECO_COMMON) $(TOP_B)/6_final.odb $(TOP_B)/6_final.ss_100C_1v60.spef flow/eco/start_slacks.tcl,\
	    BUILD_DIR=$(EB) CORNERS=ss_100C_1v60 ECO_START=$(TOP_B)/6_final.odb ECO_START_SPEF=$(TOP_B)/6_final.ss_100C_1v60.spef \
	    ECO_SLACKS=$@ $(PNR) flow/eco/start_slacks.tcl,$@)

# $(1) stage, $(2) script, $(3) stage before
define eco_stage
$(EB)/$(1).odb: B := $(EB)
$(EB)/$(1).odb: $(3) FORCE
	$$(call run_if_changed,$(1),$$(ECO_COMMON) $(3) flow/eco/eco_lib.tcl flow/eco/$(2).tcl $$(ECO_STAGE_FILES_$(2)),$$(ECO_ENV) $$(ECO_ENV_$(1)) $$(PNR) flow/eco/$(2).tcl,$$@)
endef
ECO_STAGE_FILES_patch := $(TOP_B)/6_final.odb
ECO_STAGE_FILES_place := $(TOP_B)/6_final.def flow/eco/changed_nets.py flow/eco/covered_sites.py
ECO_STAGE_FILES_place += flow/eco/release_place.py $(EB)/3_scan.targets $(EB)/start.slacks
ECO_STAGE_FILES_repair := $(TOP_B)/6_final.def flow/eco/changed_nets.py flow/eco/release_place.py $(EB)/start.slacks
$(eval $(call eco_stage,2_patch,patch,$(EB)/cones/patch_cells.tcl))
ECO_ENV_3_scan := ECO_CHANGED_UNITS="$(ECO_CHANGED_UNITS)"
$(eval $(call eco_stage,3_scan,scan,$(EB)/2_patch.odb))
ECO_ENV_4_place := ECO_PLACE_FROM=3_scan ECO_PLACE_TO=4_place
$(eval $(call eco_stage,4_place,place,$(EB)/3_scan.odb))
$(EB)/4_place.odb: $(EB)/start.slacks

# routing of the changed nets, every other net held
ECO_ROUTE_FILES := flow/eco/route.sh flow/eco/route_nets.tcl flow/eco/hold_nets.py flow/eco/splice_nets.py \
	flow/eco/changed_nets.py flow/eco/covered_sites.py flow/eco/marker_cells.py flow/eco/start_cell_nets.py flow/eco/other_cuts.py flow/eco/move_cuts.tcl flow/eco/unblock.tcl flow/eco/write_def.tcl \
	flow/eco/read_routed.tcl flow/eco/detours.tcl flow/eco/net_lengths.py $(EB)/start.slacks
define eco_route
$(EB)/$(1).odb: B := $(EB)
$(EB)/$(1).odb: $(EB)/$(2).odb FORCE
	$$(call run_if_changed,$(1),$$(ECO_COMMON) $(EB)/$(2).odb $$(wildcard $(EB)/$(2).release) $(TOP_B)/6_final.def flow/eco/eco_lib.tcl $$(ECO_ROUTE_FILES),$$(ECO_ENV) ECO_START_DEF=$(TOP_B)/6_final.def PNR="$$(PNR)" flow/eco/route.sh $(2) $(1),$$@)
endef
$(eval $(call eco_route,5_route,4_place))
ECO_ENV_6_repair := ECO_FROM=5_route ECO_TO=6_repair
$(eval $(call eco_stage,6_repair,repair,$(EB)/5_route.odb))
$(eval $(call eco_route,6_1_route,6_repair))
# A second repair round, on the ECO's nets alone (those that the route
# before listed): run E17's second round, which could rebuffer held nets,
# released further held nets and added 372 cells without converging.
ECO_ENV_6_1_repair := ECO_FROM=6_1_route ECO_TO=6_1_repair
$(eval $(call eco_stage,6_1_repair,repair,$(EB)/6_1_route.odb))
$(eval $(call eco_route,6_1_1_route,6_1_repair))
ECO_ENV_6_2_antenna := ECO_FROM=6_1_1_route ECO_TO=6_2_antenna
$(eval $(call eco_stage,6_2_antenna,antenna,$(EB)/6_1_1_route.odb))
$(eval $(call eco_route,6_3_route,6_2_antenna))
ECO_ENV_6_final := ECO_FROM=6_3_route
$(eval $(call eco_stage,6_final,final,$(EB)/6_3_route.odb))

# GDS and views of the ECO's layout, with the 1.1 flow's scripts
$(EB)/6_final.gds: B := $(EB)
$(EB)/6_final.gds: $(EB)/6_final.odb FORCE
	$(call run_if_changed,6_gds,$(TOP_B)/flow.vars $(EB)/6_final.def flow/common/stream_gds.py $(MACRO_GDS),BUILD_DIR=$(EB) $(KLAYOUT) -zz -r flow/common/stream_gds.py,$@)
$(EB)/views/$(TOP).lef: B := $(EB)
$(EB)/views/$(TOP).lef: $(EB)/6_final.gds FORCE
	$(call run_if_changed,7_views,$(ECO_COMMON) $(EB)/6_final.odb $(EB)/6_final.gds flow/common/views.tcl flow/common/view_corner.tcl,export BUILD_DIR=$(EB); $(MAKE_VIEWS),$@)

.PHONY: eco_patch eco_place eco_route eco_final eco_views
eco_patch: $(EB)/3_scan.odb
eco_place: $(EB)/4_place.odb
eco_route: $(EB)/5_route.odb
eco_final: $(EB)/6_final.odb $(EB)/6_final.gds
eco_views: $(EB)/views/$(TOP).lef

# the flow's own equivalence run, on the ECO's netlist against the patched RTL
.PHONY: eco_equiv
eco_equiv: $(EB)/6_final.odb
	@rm -rf $(EB)/equiv && mkdir -p $(EB)/equiv/ref $(EB)/equiv/net $(EB)/equiv/stages
	BUILD_DIR=$(EB) $(PNR) flow/eco/equiv_netlist.tcl > $(EB)/logs/equiv_netlist.log 2>&1
	$(SYNTH_REFERENCE) --top $(TOP) $(foreach l,$(SLOW_LIBS),--lib $(l)) $(foreach m,$(BLACKBOXES),--blackbox $(m)) \
	    $(foreach p,$(SCAN_OUTPUTS),--remove-port $(p)) -o $(EB)/equiv/ref/$(TOP).v \
	    --findings $(EB)/equiv/ref/findings.txt $(ECO_RTL) > $(EB)/logs/equiv_reference.log 2>&1
	cp -r $(EB)/synth/stages/. $(EB)/equiv/stages/
	tools/equiv_job.sh $(EB)/equiv > $(EB)/equiv/job.yaml
	cd $$(realpath $(EB)/equiv) && $(EQUIVALENCE) job.yaml > ../logs/equiv.log 2>&1; \
	    status=$$?; tail -3 ../logs/equiv.log; exit $$status

# The sign-off configuration's frozen table is committed; it must be what
# the patch stage gives.
ECO_FROZEN := signoff/pickerel_xmux_sector_enables.frozen.toml
.PHONY: eco_frozen
eco_frozen: $(EB)/2_patch.odb
	@python3 flow/eco/frozen_toml.py $(TOP_B)/6_final.def $(EB)/2_patch.cells > $(EB)/frozen.toml
	@cmp -s $(EB)/frozen.toml $(ECO_FROZEN) || { echo "eco_frozen: $(ECO_FROZEN) differs from the patch stage's (see $(EB)/frozen.toml)"; exit 1; }
	@echo "eco_frozen: $(ECO_FROZEN) is the patch stage's"

# the include leaves the Makefile its own first target
.DEFAULT_GOAL :=

# pictures of the ECO's layout (doc/images/pickerel_xmux_sector_enables*.png)
.PHONY: eco_image
eco_image: $(EB)/6_final.odb
	cat $(EB)/*.cells > $(EB)/reports/added.cells
	BUILD_DIR=$(EB) ECO_CELLS=$(EB)/reports/added.cells QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -gui flow/eco/image.tcl > $(EB)/logs/image.log 2>&1
	cp $(EB)/reports/sector_enables.routed.png doc/images/pickerel_xmux_sector_enables.png
	cp $(EB)/reports/sector_enables.unit.png doc/images/pickerel_xmux_sector_enables_unit.png

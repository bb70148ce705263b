# Spare cells in the base layers of both levels, as ECOs on their routed
# layouts: each level starts from its flow's final layout, and the top
# reads the spared quad's views.
# make spares_final LEVEL=xmux_quad, then LEVEL=pickerel_xmux.

SB := build/$(LEVEL)_spares
SPARED_QUAD := build/xmux_quad_spares/views
ifeq ($(LEVEL),xmux_quad)
SPARES_FROM := build/xmux_quad
SPARES_VIEWS_ENV :=
# the quad's new wires keep off its edges, as its flow's routes did
SPARES_LEVEL_ENV := ECO_PIN_EDGES="2.0 0.5"
SPARES_VIEWS :=
else
SPARES_FROM := build/pickerel_xmux
SPARES_SITES_LEFS := build/pickerel_xmux/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SPARES_QUAD_LEF := $(SB)/macros/xmux_quad.lef
SPARES_VIEWS := $(SPARES_QUAD_LEF) $(SPARED_QUAD)/xmux_quad.gds \
	$(foreach c,ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80,$(SPARED_QUAD)/xmux_quad.$(c).lib)
SPARES_VIEWS_ENV = MACRO_LEFS="$(subst $(QUAD_LEF),$(SPARES_QUAD_LEF),$(MACRO_LEFS))" \
	MACRO_GDS="$(subst $(QUAD_VIEWS)/,$(SPARED_QUAD)/,$(MACRO_GDS))" \
	SLOW_LIBS="$(subst $(QUAD_VIEWS)/,$(SPARED_QUAD)/,$(SLOW_LIBS))" \
	FAST_LIBS="$(subst $(QUAD_VIEWS)/,$(SPARED_QUAD)/,$(FAST_LIBS))" \
	TYPICAL_LIBS="$(subst $(QUAD_VIEWS)/,$(SPARED_QUAD)/,$(TYPICAL_LIBS))"
$(SPARES_QUAD_LEF): $(SPARED_QUAD)/xmux_quad.lef flow/pickerel_xmux/quad_lef.tcl
	@mkdir -p $(dir $@)
	tclsh flow/pickerel_xmux/quad_lef.tcl $< $@
endif

# the views that the stages read, as their stamps see them
$(SB)/flow.vars: $(SPARES_QUAD_LEF) FORCE
	@mkdir -p $(SB)
	@printf '%s\n' 'LEVEL=$(LEVEL)' 'FROM=$(SPARES_FROM)' $(SPARES_VIEWS_ENV) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

SPARES_COMMON = $(SB)/flow.vars build/$(LEVEL)/flow.vars tools/tools.mk flow/common/load.tcl flow/common/extract.tcl \
	flow/$(LEVEL)/settings.tcl $(SDC_FUNC) $(SDC_SHIFT) flow/eco/eco_lib.tcl $(SPARES_VIEWS)
SPARES_ENV = LEVEL=$(LEVEL) BUILD_DIR=$(SB) ECO_OUT=$(SB) ECO_START_DEF=$(SPARES_FROM)/6_final.def \
	ECO_START_BOUNDS=1 ECO_FREE_OUTPUTS=$(SB)/plan/keep_free.txt RELEASE_SLACKS=$(SB)/start.slacks $(SPARES_LEVEL_ENV) $(SPARES_VIEWS_ENV)
SPARES_SPEF = $(SPARES_FROM)/6_final.ss_100C_1v60.spef $(SPARES_FROM)/6_final.ff_n40C_1v95.spef

# candidate references of the spare flops, and the start's setup slack by
# net (nets of narrow paths are never released)
$(SB)/references.txt: B := $(SB)
$(SB)/references.txt: $(SB)/flow.vars FORCE
	$(call run_if_changed,1_references,$(SPARES_COMMON) $(SPARES_FROM)/6_final.odb $(SPARES_SPEF) flow/spares/references.tcl,\
	    $(SPARES_ENV) SPARES_START=$(SPARES_FROM)/6_final.odb SPARES_SPEF_SS=$(word 1,$(SPARES_SPEF)) \
	    SPARES_SPEF_FF=$(word 2,$(SPARES_SPEF)) SPARES_OUT=$@ $(PNR) flow/spares/references.tcl,$@)
$(SB)/start.slacks: B := $(SB)
$(SB)/start.slacks: $(SB)/flow.vars FORCE
	$(call run_if_changed,1_slacks,$(SPARES_COMMON) $(SPARES_FROM)/6_final.odb $(word 1,$(SPARES_SPEF)) flow/eco/start_slacks.tcl,\
	    $(SPARES_ENV) CORNERS=ss_100C_1v60 ECO_START=$(SPARES_FROM)/6_final.odb ECO_START_SPEF=$(word 1,$(SPARES_SPEF)) \
	    ECO_SLACKS=$@ $(PNR) flow/eco/start_slacks.tcl,$@)

# clock slew at tt of each register clock net of the start, for the top's
# settings, which keep the spare flops off leaves over a limit
$(SB)/start.leaf_slews: B := $(SB)
$(SB)/start.leaf_slews: $(SB)/flow.vars FORCE
	$(call run_if_changed,1_leaf_slews,$(SPARES_COMMON) $(SPARES_FROM)/6_final.odb $(SPARES_FROM)/view.tt_025C_1v80.spef flow/spares/leaf_slews.tcl,\
	    $(SPARES_ENV) SPARES_START=$(SPARES_FROM)/6_final.odb SPARES_SPEF_TT=$(SPARES_FROM)/view.tt_025C_1v80.spef \
	    SPARES_OUT=$@ $(PNR) flow/spares/leaf_slews.tcl,$@)
SPARES_SITES_INPUTS := $(if $(filter leaf_slews,$(shell cut -d' ' -f1 eco/spares/$(LEVEL).settings)),$(SB)/start.leaf_slews)

# clusters and their sites
$(SB)/plan/plan.tcl: B := $(SB)
$(SB)/plan/plan.tcl: $(SB)/references.txt $(SB)/start.slacks $(SPARES_SITES_INPUTS) FORCE
	$(call run_if_changed,1_sites,$(SPARES_FROM)/6_final.def $(SB)/references.txt $(SB)/start.slacks eco/spares/$(LEVEL).settings \
	    flow/spares/sites.py $(SC_LEF) $(SPARES_SITES_LEFS) $(SPARES_SITES_INPUTS),\
	    python3 flow/spares/sites.py $(SPARES_FROM)/6_final.def $(SC_LEF) $(SB)/references.txt eco/spares/$(LEVEL).settings \
	    $(SB)/start.slacks $(SB)/plan,$@)

# $(1) stage, $(2) script, $(3) stage before
define spares_stage
$(SB)/$(1).odb: B := $(SB)
$(SB)/$(1).odb: $(3) FORCE
	$$(call run_if_changed,$(1),$$(SPARES_COMMON) $(3) $(2) $$(SPARES_FILES_$(1)),$$(SPARES_ENV) $$(SPARES_ENV_$(1)) $$(PNR) $(2),$$@)
endef
SPARES_PLACE_FROM := $(SPARES_FROM)/6_final.odb
SPARES_FILES_2_spares := $(SPARES_PLACE_FROM) $(SB)/plan/plan.tcl $(SB)/plan/release.txt
SPARES_ENV_2_spares = SPARES_START=$(SPARES_PLACE_FROM) SPARES_PLAN=$(SB)/plan/plan.tcl SPARES_RELEASE=$(SB)/plan/release.txt
$(eval $(call spares_stage,2_spares,flow/spares/place.tcl,$(SB)/plan/plan.tcl))

# clock leaves with a spare flop, before the first route: arrival at ss,
# slew at tt, on the start's parasitics with the spares' loads
$(SB)/2_spares.clocks: B := $(SB)
$(SB)/2_spares.clocks: $(SB)/2_spares.odb FORCE
	$(call run_if_changed,2_clocks,$(SPARES_COMMON) $(SB)/2_spares.odb $(SPARES_FROM)/6_final.odb $(word 1,$(SPARES_SPEF)) \
	    $(SPARES_FROM)/view.tt_025C_1v80.spef flow/spares/clock_check.tcl,\
	    for corner in ss_100C_1v60 tt_025C_1v80; do \
	        spef=$(SPARES_FROM)/6_final.$$corner.spef; [ -e $$spef ] || spef=$(SPARES_FROM)/view.$$corner.spef; \
	        $(SPARES_ENV) CORNERS=$$corner SPARES_START=$(SPARES_FROM)/6_final.odb SPARES_SPEF=$$spef \
	        SPARES_LEAVES=$(SB)/2_spares.leaves SPARES_OUT=$(SB)/2_spares.clocks.$$corner $(PNR) flow/spares/clock_check.tcl || exit 1; \
	    done; cat $(SB)/2_spares.clocks.* > $@,$@)
$(SB)/3_route.odb: $(SB)/2_spares.clocks $(SB)/start.slacks

# routing of the changed nets, every other net held
SPARES_ROUTE_FILES := flow/eco/route.sh flow/eco/route_nets.tcl flow/eco/hold_nets.py flow/eco/splice_nets.py \
	flow/eco/changed_nets.py flow/eco/marker_cells.py flow/eco/start_cell_nets.py flow/eco/other_cuts.py \
	flow/eco/move_cuts.tcl flow/eco/unblock.tcl flow/eco/write_def.tcl flow/eco/read_routed.tcl \
	flow/eco/detours.tcl flow/eco/net_lengths.py
define spares_route
$(SB)/$(1).odb: B := $(SB)
$(SB)/$(1).odb: $(SB)/$(2).odb FORCE
	$$(call run_if_changed,$(1),$$(SPARES_COMMON) $(SB)/$(2).odb $$(wildcard $(SB)/$(2).release) $(SB)/plan/keep_free.txt $(SPARES_FROM)/6_final.def $$(SPARES_ROUTE_FILES),$$(SPARES_ENV) PNR="$$(PNR)" flow/eco/route.sh $(2) $(1),$$@)
endef
$(eval $(call spares_route,3_route,2_spares))

# one repair round on the ECO's nets, antennas, routes after each
SPARES_FILES_4_repair := $(SPARES_FROM)/6_final.def flow/eco/changed_nets.py flow/eco/release_place.py $(SB)/start.slacks
SPARES_ENV_4_repair := ECO_FROM=3_route ECO_TO=4_repair
$(eval $(call spares_stage,4_repair,flow/eco/repair.tcl,$(SB)/3_route.odb))
$(SB)/4_repair.odb: $(SB)/start.slacks
$(eval $(call spares_route,4_1_route,4_repair))
SPARES_ENV_5_antenna := ECO_FROM=4_1_route ECO_TO=5_antenna
$(eval $(call spares_stage,5_antenna,flow/eco/antenna.tcl,$(SB)/4_1_route.odb))
$(eval $(call spares_route,5_1_route,5_antenna))
SPARES_ENV_6_final := ECO_FROM=5_1_route
SPARES_FILES_6_final := flow/common/held_ports.tcl
$(eval $(call spares_stage,6_final,flow/eco/final.tcl,$(SB)/5_1_route.odb))

# GDS and views, with the 1.1 flow's scripts
$(SB)/6_final.gds: B := $(SB)
$(SB)/6_final.gds: $(SB)/6_final.odb FORCE
	$(call run_if_changed,6_gds,$(SPARES_COMMON) $(SB)/6_final.def flow/common/stream_gds.py,\
	    BUILD_DIR=$(SB) $(SPARES_VIEWS_ENV) $(KLAYOUT) -zz -r flow/common/stream_gds.py,$@)
$(SB)/views/$(TOP).lef: B := $(SB)
$(SB)/views/$(TOP).lef: $(SB)/6_final.gds FORCE
	$(call run_if_changed,7_views,$(SPARES_COMMON) $(SB)/6_final.odb $(SB)/6_final.gds flow/common/views.tcl flow/common/view_corner.tcl,\
	    export BUILD_DIR=$(SB) $(SPARES_VIEWS_ENV); $(MAKE_VIEWS),$@)

# The sign-off configurations' frozen tables are committed; each must be
# what the place stage gives.
SPARES_FROZEN := signoff/$(LEVEL)_spares.frozen.toml
.PHONY: spares_frozen
spares_frozen: $(SB)/2_spares.odb
	@python3 flow/spares/frozen_toml.py $(SPARES_FROM)/6_final.def $(SB)/2_spares.cells > $(SB)/frozen.toml
	@cmp -s $(SB)/frozen.toml $(SPARES_FROZEN) || { echo "spares_frozen: $(SPARES_FROZEN) differs from the place stage's (see $(SB)/frozen.toml)"; exit 1; }
	@echo "spares_frozen: $(SPARES_FROZEN) is the place stage's"

# pictures of the spared layout (doc/images/LEVEL_spares*.png)
.PHONY: spares_image
spares_image: $(SB)/6_final.odb
	BUILD_DIR=$(SB) $(SPARES_VIEWS_ENV) QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/spares/image.tcl > $(SB)/logs/image.log 2>&1
	cp $(SB)/reports/spares.routed.png doc/images/$(LEVEL)_spares.png
	cp $(SB)/reports/spares.cells.png doc/images/$(LEVEL)_spares_cells.png

.PHONY: spares_plan spares_place spares_route spares_final spares_views
spares_plan: $(SB)/plan/plan.tcl
spares_place: $(SB)/2_spares.odb
spares_route: $(SB)/3_route.odb
spares_final: $(SB)/6_final.odb $(SB)/6_final.gds
spares_views: $(SB)/views/$(TOP).lef

# the include leaves the Makefile its own first target
.DEFAULT_GOAL :=

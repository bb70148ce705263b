LEVEL ?= xmux_quad
LEVELS := xmux_quad pickerel_xmux
B := build/$(LEVEL)

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE synth floorplan place cts route eco recover clock_slew finish views gds image flow flow_level equiv test signoff checks handoff \
	gate gate-case policy utilization

include tools/tools.mk
include flow/$(LEVEL)/settings.mk
include bench/bench.mk
include eco/spares/eco.mk
include eco/spares/release.mk

# kit
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
KIT_RC := $(PDK_ROOT)/sky130A/libs.tech/openlane
export PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export SC_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
export KLAYOUT_TECH := $(PLATFORM_DIR)/sky130hd.lyt
export SLOW_LIBS := $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(MACRO_SLOW_LIBS)
export FAST_LIBS := $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(MACRO_FAST_LIBS)
export TYPICAL_LIBS := $(KIT_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib $(MACRO_TYPICAL_LIBS)
export RC_RULES_MAX := $(KIT_RC)/rules.openrcx.sky130A.max.calibre
export RC_RULES_MIN := $(KIT_RC)/rules.openrcx.sky130A.min.calibre
export RC_RULES_NOM := $(KIT_RC)/rules.openrcx.sky130A.nom.calibre

# cells kept out of every step: flip-flops without a mux-D scan twin, latches,
# three-state drivers, probes and low-power cells
KIT_DONT_USE := dfbbn dfbbp dfrbp dfrtn dfsbp dfxbp edfxbp edfxtp dlrbn dlrbp \
	dlrtn dlrtp dlxbn dlxbp dlxtp dlclkp ebufn einvn einvp probe_p probec_p \
	lpflow_* macro_sparecell
export DONT_USE := $(addprefix sky130_fd_sc_hd__,$(addsuffix *,$(KIT_DONT_USE)))
# synthesis maps no scan flop, lockup latch or delay cell; the flow adds them
export SYNTH_DONT_USE := $(DONT_USE) $(addprefix sky130_fd_sc_hd__,sdf* sedf* dlxtn* dlygate* dlymetal* clkdly*)

# level settings passed to the scripts
export LEVEL TOP THREADS SYNTH_EFFORT KLAYOUT_TECH
export BUILD_DIR := $(B)
export RTL_FILES BLACKBOXES KEEP_MODULES GROUP_MODULES MACRO_LEFS MACRO_GDS SCAN_OUTPUTS
export CLOCK_PORTS SCAN_ENABLE
export EQUIV_SECONDS ?= 1800
export SDC_FUNC := $(wildcard constraints/$(LEVEL).func.sdc)
export SDC_SHIFT := $(wildcard constraints/$(LEVEL).shift.sdc)
FLOW_VARS := LEVEL TOP RTL_FILES BLACKBOXES KEEP_MODULES GROUP_MODULES MACRO_LEFS MACRO_GDS \
	SLOW_LIBS FAST_LIBS TYPICAL_LIBS DONT_USE SYNTH_DONT_USE SDC_FUNC SDC_SHIFT \
	SYNTH_EFFORT TECH_LEF SC_LEF SC_GDS PLATFORM_DIR KLAYOUT_TECH

# inputs of every stage
COMMON_INPUTS = $(B)/flow.vars tools/tools.mk tools/pnr_hooks.tcl flow/common/load.tcl flow/common/extract.tcl \
	flow/$(LEVEL)/settings.tcl $(SDC_FUNC) $(SDC_SHIFT) $(LEVEL_INPUTS)

# A stage runs again only when the sha256 sums of its inputs change, whatever
# their dates. $(1) stage, $(2) inputs, $(3) command, $(4) output.
define run_if_changed
	@mkdir -p $(B)/logs $(B)/stamps $(B)/reports
	@sha256sum $(2) > $(B)/stamps/$(1).new
	@if [ -e $(4) ] && cmp -s $(B)/stamps/$(1).new $(B)/stamps/$(1).sha256; then \
	    echo "$(1): inputs unchanged"; rm $(B)/stamps/$(1).new; \
	else \
	    echo "$(1): running ($(B)/logs/$(1).log)"; rm -f $(4) $(B)/stamps/$(1).sha256; \
	    start=$$(date +%s); \
	    if ( $(3) ) > $(B)/logs/$(1).log 2>&1 && [ -e $(4) ]; then \
	        mv $(B)/stamps/$(1).new $(B)/stamps/$(1).sha256; \
	        echo $$(( $$(date +%s) - start )) > $(B)/reports/$(1).seconds; \
	        echo "$(1): done in $$(< $(B)/reports/$(1).seconds) s"; \
	    else \
	        echo "$(1): failed, see $(B)/logs/$(1).log"; tail -5 $(B)/logs/$(1).log; exit 1; \
	    fi; \
	fi
endef

$(B)/flow.vars: FORCE
	@mkdir -p $(B)
	@printf '%s\n' $(foreach v,$(FLOW_VARS),'$(v)=$($(v))') > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# synthesis
$(B)/1_synth.v: $(B)/flow.vars $(LEVEL_INPUTS) FORCE
	@mkdir -p $(B)/synth
	$(call run_if_changed,1_synth,$(COMMON_INPUTS) tools/synth.tcl $(RTL_FILES),$(SYNTHESIZE),$@)

# layout stages: $(1) stage, $(2) script, $(3) stage before
STAGE_FILES_floorplan := flow/common/pins.tcl flow/$(LEVEL)/pins.tcl
STAGE_FILES_global_place := flow/common/place.tcl
STAGE_FILES_place_repair := flow/common/place.tcl flow/common/held_ports.tcl
STAGE_FILES_cts := flow/common/clock_sinks.tcl flow/common/clock_tree.tcl
STAGE_FILES_finish := flow/common/place.tcl flow/common/pins.tcl flow/common/held_ports.tcl
STAGE_FILES_recover := flow/common/held_ports.tcl
define pnr_stage
$(B)/$(1).odb: $(3) FORCE
	$$(call run_if_changed,$(1),$$(COMMON_INPUTS) $(3) flow/common/$(2).tcl $$(wildcard flow/$$(LEVEL)/$(2).tcl) $$(STAGE_FILES_$(2)) $$(STAGE_INPUTS_$(2)),$$(PNR) flow/common/$(2).tcl,$$@)
endef
$(eval $(call pnr_stage,2_1_floorplan,floorplan,$(B)/1_synth.v))
$(eval $(call pnr_stage,2_2_scan_swap,scan_swap,$(B)/2_1_floorplan.odb))
$(eval $(call pnr_stage,2_3_pdn,pdn,$(B)/2_2_scan_swap.odb))
$(eval $(call pnr_stage,3_1_global_place,global_place,$(B)/2_3_pdn.odb))
$(eval $(call pnr_stage,3_2_scan_stitch,scan_stitch,$(B)/3_1_global_place.odb))
$(eval $(call pnr_stage,3_3_place_repair,place_repair,$(B)/3_2_scan_stitch.odb))
$(eval $(call pnr_stage,3_4_detail_place,detail_place,$(B)/3_3_place_repair.odb))
$(eval $(call pnr_stage,4_cts,cts,$(B)/3_4_detail_place.odb))
$(eval $(call pnr_stage,5_1_global_route,global_route,$(B)/4_cts.odb))
$(eval $(call pnr_stage,5_2_detail_route,detail_route,$(B)/5_1_global_route.odb))
$(eval $(call pnr_stage,5_3_eco,eco,$(B)/5_2_detail_route.odb))
$(eval $(call pnr_stage,5_4_recover,recover,$(B)/5_3_eco.odb))
$(eval $(call pnr_stage,5_5_clock_slew,clock_slew,$(B)/5_4_recover.odb))
$(eval $(call pnr_stage,6_final,finish,$(B)/5_5_clock_slew.odb))

# GDS
KLAYOUT ?= klayout
$(B)/6_final.gds: $(B)/6_final.odb FORCE
	$(call run_if_changed,6_gds,$(B)/flow.vars $(B)/6_final.def flow/common/stream_gds.py $(MACRO_GDS),$(KLAYOUT) -zz -r flow/common/stream_gds.py,$@)

# views, one corner a session
VIEW_CORNERS := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
MAKE_VIEWS = $(PNR) flow/common/views.tcl && for corner in $(VIEW_CORNERS); do \
	CORNERS=$$corner $(PNR) flow/common/view_corner.tcl || exit 1; done
$(B)/views/$(TOP).lef: $(B)/6_final.gds FORCE
	$(call run_if_changed,7_views,$(COMMON_INPUTS) $(B)/6_final.odb $(B)/6_final.gds flow/common/views.tcl flow/common/view_corner.tcl,$(MAKE_VIEWS),$@)

# placed DEF for early sign-off
$(B)/3_4_detail_place.def: $(B)/3_4_detail_place.odb
	@test -e $@ || { echo "$@ is missing: the placement stage wrote no DEF"; exit 1; }

synth: $(B)/1_synth.v
floorplan: $(B)/2_3_pdn.odb
place: $(B)/3_4_detail_place.odb $(B)/3_4_detail_place.def
cts: $(B)/4_cts.odb
route: $(B)/5_2_detail_route.odb
eco: $(B)/5_3_eco.odb
recover: $(B)/5_4_recover.odb
clock_slew: $(B)/5_5_clock_slew.odb
finish: $(B)/6_final.odb $(B)/6_final.gds
gds: $(B)/6_final.gds
views: $(B)/views/$(TOP).lef $(B)/6_final.gds

image: FORCE
	QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/common/image.tcl > $(B)/logs/image.log 2>&1

# every level through routing
flow:
	@for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory flow_level LEVEL=$$level || exit 1; \
	done

FLOW_TARGETS ?= route
flow_level: $(FLOW_TARGETS) $(B)/3_4_detail_place.def

# equivalence check
equiv: $(B)/5_5_clock_slew.odb
	@rm -rf $(B)/equiv && mkdir -p $(B)/equiv/ref $(B)/equiv/net $(B)/equiv/stages
	$(PNR) flow/common/write_netlist.tcl > $(B)/logs/equiv_netlist.log 2>&1
	$(SYNTH_REFERENCE) --top $(TOP) $(foreach l,$(SLOW_LIBS),--lib $(l)) $(foreach m,$(BLACKBOXES),--blackbox $(m)) \
	    $(foreach p,$(SCAN_OUTPUTS),--remove-port $(p)) -o $(B)/equiv/ref/$(TOP).v \
	    --findings $(B)/equiv/ref/findings.txt $(RTL_FILES) > $(B)/logs/equiv_reference.log 2>&1
	cp -r $(B)/synth/stages/. $(B)/equiv/stages/
	tools/equiv_job.sh $(B)/equiv > $(B)/equiv/job.yaml
	cd $$(realpath $(B)/equiv) && $(EQUIVALENCE) job.yaml > ../logs/equiv.log 2>&1; \
	    status=$$?; tail -3 ../logs/equiv.log; exit $$status

# gate on the final layout, which the final stage routes last
gate: $(B)/6_final.odb
	@mkdir -p $(B)/logs
	@$(PNR) flow/common/gate.tcl 2>&1 | tee $(B)/logs/gate.log | grep -E '^(gate|FAIL|pending|Error)'; \
	    exit $${PIPESTATUS[0]}

# The gate's bad case drops one net's wires and passes only when the gate
# fails on that net.
GATE_CASE := $(B)/gate_case
gate-case: $(B)/6_final.odb
	@mkdir -p $(GATE_CASE)
	@net=$$(tclsh tests/cases/flow_gate/unroute_net.tcl $(B)/6_final.def $(GATE_CASE)/unrouted.def) || exit 1; \
	if GATE_LAYOUT=$(GATE_CASE)/unrouted.def BUILD_DIR=$(GATE_CASE) $(PNR) flow/common/gate.tcl > $(GATE_CASE)/gate.log 2>&1; then \
	    echo "gate-case: FAIL, the gate passed a layout without the wires of net $$net"; exit 1; \
	elif grep -qxF "FAIL unrouted/$$net: has no wires" $(GATE_CASE)/gate.log; then \
	    echo "gate-case: PASS, the gate fails on net $$net ($$(grep -E '^gate ' $(GATE_CASE)/gate.log))"; \
	else \
	    echo "gate-case: FAIL, the gate stopped without naming net $$net, see $(GATE_CASE)/gate.log"; exit 1; \
	fi

# floorplan and scan policy
CHECK_LEVEL_xmux_quad := quad
CHECK_LEVEL_pickerel_xmux := top
policy: $(B)/3_4_detail_place.odb
	@mkdir -p $(B)/logs
	@CHECK_LEVEL=$(CHECK_LEVEL_$(LEVEL)) LAYOUT=$(B)/3_4_detail_place.odb FLOW_SETTINGS=flow/$(LEVEL)/settings.tcl \
	    $(PNR) scripts/floorplan_policy.tcl 2>&1 | tee $(B)/logs/policy.log; exit $${PIPESTATUS[0]}

test:
	@if [ -x tests/run ]; then tests/run; else echo "tests/run is missing"; exit 1; fi

# The partition is signed off first, since the top's levels check reads its
# run; then the top, the project's checks, and the spares on both levels,
# the layouts that are handed off. Every step runs, and the target fails
# if any failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change of layout
SIGNOFF_ARGS ?=
signoff: bench
	@status=0; \
	$(MAKE) --no-print-directory flow_level views LEVEL=xmux_quad || status=1; \
	signoff run signoff/xmux_quad.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory flow_level finish LEVEL=pickerel_xmux || status=1; \
	signoff run signoff/pickerel_xmux.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory signoff_spares || status=1; \
	exit $$status

# project checks on the sign-off runs
checks:
	@status=0; \
	for level in quad top; do \
	    CHECK_LEVEL=$$level openroad -exit scripts/scan_chains.tcl || status=1; \
	done; \
	for level in quad top; do scripts/scan_shift.sh $$level || status=1; done; \
	scripts/sta_check.sh capture_skew quad || status=1; \
	for check in capture_skew clock_tree flat_timing; do scripts/sta_check.sh $$check top || status=1; done; \
	tclsh scripts/ir_drop_sum.tcl || status=1; \
	$(MAKE) --no-print-directory utilization LEVEL=pickerel_xmux || status=1; \
	for level in quad top; do tools/xcheck.sh $$level || status=1; done; \
	exit $$status

# utilization over all levels
utilization:
	openroad -exit scripts/utilization.tcl

# area account of each stage by origin, and the rebuffered nets, of LEVEL
.PHONY: account power_account
ACCOUNT_DIR ?= build/account
ACCOUNT_STAGES := 1_synth 2_1_floorplan 2_2_scan_swap 2_3_pdn 3_1_global_place 3_2_scan_stitch \
	3_3_place_repair 3_4_detail_place 4_cts 5_1_global_route 5_2_detail_route 5_3_eco 5_4_recover 5_5_clock_slew 6_final
account:
	@mkdir -p $(ACCOUNT_DIR)/$(LEVEL)
	@for step in $(ACCOUNT_STAGES) rebuffered_nets rebuffered_slack table; do \
	    ACCOUNT_STEP=$$step ACCOUNT_STAGES="$(ACCOUNT_STAGES)" ACCOUNT_OUT=$(ACCOUNT_DIR)/$(LEVEL) $(PNR) scripts/area_account.tcl \
	        > $(ACCOUNT_DIR)/$(LEVEL)/$$step.log 2>&1 || { echo "account: $$step failed, see $(ACCOUNT_DIR)/$(LEVEL)/$$step.log"; \
	        tail -3 $(ACCOUNT_DIR)/$(LEVEL)/$$step.log; exit 1; }; \
	done; \
	cat $(ACCOUNT_DIR)/$(LEVEL)/account.txt $(ACCOUNT_DIR)/$(LEVEL)/rebuffered.txt

# power of each level by origin, from the sign-off runs
ACCOUNT_SIGNOFF ?= build/signoff
power_account:
	@mkdir -p $(ACCOUNT_DIR)
	python3 scripts/power_account.py $(ACCOUNT_DIR) $(foreach level,$(LEVELS),$(ACCOUNT_SIGNOFF)/$(level))

# hand-off package
# The top's views do not build the quad's, so both are made here.
handoff: FORCE
	$(MAKE) --no-print-directory views LEVEL=xmux_quad
	$(MAKE) --no-print-directory views LEVEL=pickerel_xmux
	scripts/handoff.sh

FORCE:

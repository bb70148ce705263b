# checks, sign-off and hand-off of the spared layouts
SPARES_CONFIG := signoff/pickerel_xmux_spares.toml
SPARES_QUAD_CONFIG := signoff/xmux_quad_spares.toml
SPARES_SIGNOFF := build/signoff/pickerel_xmux_spares
SPARES_QUAD_SIGNOFF := build/signoff/xmux_quad_spares
SPARES_CHECKS := build/checks/spares
SPARES_CELL_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
# the top's macros for the spare check, the flow's SRAM abstract and the
# spared quad's, and for utilization the spares ECO's copy of the quad's
SPARES_SRAM_LEF := build/pickerel_xmux/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SPARES_TOP_LEFS := $(SPARES_SRAM_LEF) build/xmux_quad_spares/views/xmux_quad.lef
SPARES_LAYOUT_LEFS := $(SPARES_SRAM_LEF) build/pickerel_xmux_spares/macros/xmux_quad.lef

.PHONY: spare_checks checks_spares checks_top signoff_spares handoff_spares spare_power

# power of each level's spare cells at tt, on its own
spare_power:
	@mkdir -p $(SPARES_CHECKS)
	$(MAKE) --no-print-directory spare_power_level LEVEL=xmux_quad
	$(MAKE) --no-print-directory spare_power_level LEVEL=pickerel_xmux
spare_power_level:
	CORNERS=tt_025C_1v80 SPARE_DB=build/$(LEVEL)_spares/6_final.odb SPARE_OUT=$(SPARES_CHECKS)/$(LEVEL).spare_power.txt \
	    $(SPARES_VIEWS_ENV) $(PNR) scripts/spare_power.tcl > $(SPARES_CHECKS)/$(LEVEL).spare_power.log 2>&1
	@cat $(SPARES_CHECKS)/$(LEVEL).spare_power.txt

# spare check of a level's final layout, with its map and log
# $(1) level, $(2) macro LEFs
SPARE_CHECK = rm -f $(SPARES_CHECKS)/$(1).spares.tsv; \
	python3 scripts/spare_check.py --map $(SPARES_CHECKS)/$(1).spares.tsv $(foreach lef,$(2),--lef $(lef)) \
	    build/$(1)_spares/6_final.def $(SPARES_CELL_LEF) $(TECH_LEF) $(1) eco/spares/reach.txt \
	    2>&1 | tee $(SPARES_CHECKS)/$(1).spare_check.log; \
	[ $${PIPESTATUS[0]} = 0 ] || status=1

spare_checks:
	@status=0; \
	mkdir -p $(SPARES_CHECKS); \
	$(call SPARE_CHECK,xmux_quad,); \
	$(call SPARE_CHECK,pickerel_xmux,$(SPARES_TOP_LEFS)); \
	[ $$status = 0 ] && echo "spare_checks: PASS" || echo "spare_checks: FAIL"; \
	exit $$status

# The quad's checks read its spared sign-off run and write into the
# spares' checks.
SPARES_QUAD_ENV := QUAD_SIGNOFF=$(SPARES_QUAD_SIGNOFF) QUAD_NETLIST=$(SPARES_QUAD_SIGNOFF)/layout/final.v \
	QUAD_CONFIG=$(SPARES_QUAD_CONFIG) CHECK_OUT=$(SPARES_CHECKS) CHAINS_FOLDER=$(SPARES_CHECKS)/scan_chains \
	SHIFT_FOLDER=$(SPARES_CHECKS)/scan_shift

# Held wiring: no net that a route of the spares did not list differs from
# the start layout; the nets that the removed inverters drove are listed
# as removed. $(1) level, $(2) its start's build folder
SPARES_HELD = { cat build/$(1)_spares/*.nets; if [ -e build/$(1)_spares/2_0_unpair.removed ]; then \
	python3 flow/spares/removed_nets.py $(2)/6_final.def build/$(1)_spares/2_0_unpair.removed; fi; } \
	| sort -u > $(SPARES_CHECKS)/$(1).held_nets.txt && \
	python3 flow/eco/held_wiring.py $(2)/6_final.def build/$(1)_spares/6_final.def $(SPARES_CHECKS)/$(1).held_nets.txt \
	| tee $(SPARES_CHECKS)/$(1).held_wiring.log | tail -1; [ $${PIPESTATUS[0]} = 0 ]

# The top's abstract of the quad keeps its size, pins and obstructions but
# for the spare nets' met2 wiring and the wells of the spares that replace
# fill.
SPARES_ABSTRACT_LAYERS := met2 nwell pwell

# The top's checks on a sign-off run of the top: scan chains and shift,
# capture skew, the clock tree and flat timing, IR share, utilization over
# all levels and the four-state check. Every step runs, and the target
# fails if any failed. The chain trace is removed first, because the scan
# shift reads a trace from CHAINS_FOLDER without comparing its date with
# the netlists'. The four-state check reads its bench from scripts/ and
# writes build/checks/xcheck/ in its working folder, so it runs in the
# xcheck folder of the checks, where its log is build/checks/xcheck/top.log.
TOP_CONFIG ?= $(SPARES_CONFIG)
TOP_CHECK_SIGNOFF ?= $(SPARES_SIGNOFF)
TOP_CHECK_QUAD_SIGNOFF ?= $(SPARES_QUAD_SIGNOFF)
TOP_CHECKS ?= $(SPARES_CHECKS)
checks_top:
	@status=0; \
	mkdir -p $(TOP_CHECKS)/scan_chains $(TOP_CHECKS)/xcheck; \
	export TOP_SIGNOFF=$(TOP_CHECK_SIGNOFF) QUAD_SIGNOFF=$(TOP_CHECK_QUAD_SIGNOFF) CHECK_CONFIG=$(TOP_CONFIG) CHECK_OUT=$(TOP_CHECKS); \
	export TOP_NETLIST=$(TOP_CHECK_SIGNOFF)/layout/final.v QUAD_NETLIST=$(TOP_CHECK_QUAD_SIGNOFF)/layout/final.v; \
	export CHAINS_FOLDER=$(TOP_CHECKS)/scan_chains SHIFT_FOLDER=$(TOP_CHECKS)/scan_shift; \
	rm -f $(TOP_CHECKS)/scan_chains/pickerel_xmux.txt; \
	CHECK_LEVEL=top openroad -exit scripts/scan_chains.tcl || status=1; \
	scripts/scan_shift.sh top || status=1; \
	for check in capture_skew clock_tree flat_timing; do scripts/sta_check.sh $$check top || status=1; done; \
	tclsh scripts/ir_drop_sum.tcl $(TOP_CHECK_SIGNOFF)/ir $(TOP_CHECK_QUAD_SIGNOFF)/ir 2>&1 | tee $(TOP_CHECKS)/ir_drop_sum.log; \
	[ $${PIPESTATUS[0]} = 0 ] || status=1; \
	$(MAKE) --no-print-directory utilization LEVEL=pickerel_xmux TOP_LAYOUT=$(TOP_CHECK_SIGNOFF)/layout/final.def \
	    QUAD_DEF=$(TOP_CHECK_QUAD_SIGNOFF)/layout/final.def 2>&1 | tee $(TOP_CHECKS)/utilization.log; \
	[ $${PIPESTATUS[0]} = 0 ] || status=1; \
	ln -sfn $(CURDIR)/scripts $(TOP_CHECKS)/xcheck/scripts; \
	( cd $(TOP_CHECKS)/xcheck && XCHECK_RTL=$(CURDIR)/rtl $(CURDIR)/tools/xcheck.sh top ) || status=1; \
	[ $$status = 0 ] && echo "checks_top: PASS" || echo "checks_top: FAIL"; \
	exit $$status

# Each step is a line of its own, so that make -n runs only the steps that
# are make; a failed step leaves a mark, and the steps after it still run.
# checks_top is one shell line that calls make, which make -n would run
# whole; called through a variable of its own it is only printed.
CHECKS_TOP = $(MAKE) --no-print-directory checks_top

# The project's checks on the spared sign-off runs. The quad's chains gained
# spare flops, so its own chains, shift and capture skew are checked on its
# spared netlist; its chain trace is removed first, because the scan shift
# reads a trace without comparing its date with the netlist's. The top's
# checks then run on the spared runs: the flat checks read
# the spared quad's netlist three times, with the quad's exceptions from its
# spared configuration, and utilization reads both spared DEFs with the spared
# quad's abstract. The target fails if any step failed.
checks_spares:
	@mkdir -p $(SPARES_CHECKS)/scan_chains; rm -f $(SPARES_CHECKS)/checks_spares.failed $(SPARES_CHECKS)/scan_chains/xmux_quad.txt
	@$(MAKE) --no-print-directory spare_checks || touch $(SPARES_CHECKS)/checks_spares.failed
	@$(MAKE) --no-print-directory spares_frozen LEVEL=xmux_quad || touch $(SPARES_CHECKS)/checks_spares.failed
	@$(MAKE) --no-print-directory spares_frozen LEVEL=pickerel_xmux || touch $(SPARES_CHECKS)/checks_spares.failed
	@$(call SPARES_HELD,xmux_quad,build/xmux_quad) || touch $(SPARES_CHECKS)/checks_spares.failed
	@$(call SPARES_HELD,pickerel_xmux,build/pickerel_xmux) || touch $(SPARES_CHECKS)/checks_spares.failed
	@python3 scripts/abstract_diff.py build/xmux_quad/views/xmux_quad.lef build/xmux_quad_spares/views/xmux_quad.lef \
	    --may-change $(SPARES_ABSTRACT_LAYERS) > $(SPARES_CHECKS)/quad_abstract.log 2>&1 || touch $(SPARES_CHECKS)/checks_spares.failed; \
	    cat $(SPARES_CHECKS)/quad_abstract.log
	@$(SPARES_QUAD_ENV) CHECK_LEVEL=quad openroad -exit scripts/scan_chains.tcl || touch $(SPARES_CHECKS)/checks_spares.failed
	@$(SPARES_QUAD_ENV) scripts/scan_shift.sh quad || touch $(SPARES_CHECKS)/checks_spares.failed
	@$(SPARES_QUAD_ENV) CHECK_CONFIG=$(SPARES_QUAD_CONFIG) scripts/sta_check.sh capture_skew quad || touch $(SPARES_CHECKS)/checks_spares.failed
	@QUAD_CONFIG=$(SPARES_QUAD_CONFIG) $(CHECKS_TOP) MACRO_LEFS="$(SPARES_LAYOUT_LEFS)" \
	    || touch $(SPARES_CHECKS)/checks_spares.failed
	@if [ -e $(SPARES_CHECKS)/checks_spares.failed ]; then echo "checks_spares: FAIL"; exit 1; fi; echo "checks_spares: PASS"

# layouts, sign-off runs and checks of the spares, the quad first, since
# the top reads its views; the top's own views come first too, since the
# top's spares read its extraction at tt; the target fails if any step
# failed
signoff_spares:
	@mkdir -p $(SPARES_CHECKS); rm -f $(SPARES_CHECKS)/signoff_spares.failed
	@$(MAKE) --no-print-directory spares_final spares_views LEVEL=xmux_quad || touch $(SPARES_CHECKS)/signoff_spares.failed
	@signoff run $(SPARES_QUAD_CONFIG) $(SIGNOFF_ARGS) || touch $(SPARES_CHECKS)/signoff_spares.failed
	@$(MAKE) --no-print-directory views LEVEL=pickerel_xmux || touch $(SPARES_CHECKS)/signoff_spares.failed
	@$(MAKE) --no-print-directory spares_final spares_views LEVEL=pickerel_xmux || touch $(SPARES_CHECKS)/signoff_spares.failed
	@signoff run $(SPARES_CONFIG) $(SIGNOFF_ARGS) || touch $(SPARES_CHECKS)/signoff_spares.failed
	@$(MAKE) --no-print-directory checks_spares || touch $(SPARES_CHECKS)/signoff_spares.failed
	@if [ -e $(SPARES_CHECKS)/signoff_spares.failed ]; then echo "signoff_spares: FAIL"; exit 1; fi; echo "signoff_spares: PASS"

# Hand-off package, from the spared layouts (into build/handoff/), with the
# spare maps of spare_checks. The spares start from each level's final
# layout, and the top's read the spared quad's views, so these are built
# in that order.
handoff: handoff_spares
handoff_spares:
	$(MAKE) --no-print-directory views LEVEL=xmux_quad
	$(MAKE) --no-print-directory views LEVEL=pickerel_xmux
	$(MAKE) --no-print-directory spares_final spares_views LEVEL=xmux_quad
	$(MAKE) --no-print-directory spares_final spares_views LEVEL=pickerel_xmux
	$(MAKE) --no-print-directory spare_checks

# the include leaves the Makefile its own first target
.DEFAULT_GOAL :=

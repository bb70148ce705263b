# release 1.2 checks, sign-off and hand-off of the ECO's layout
ECO_CONFIG = signoff/pickerel_xmux_$(ECO_NAME).toml
ECO_SIGNOFF ?= build/signoff/pickerel_xmux_$(ECO_NAME)
ECO_QUAD_SIGNOFF ?= build/signoff/xmux_quad
ECO_CHECKS ?= build/checks/$(ECO_NAME)
ECO_RTL_COPY ?= $(EB)/rtl

.PHONY: checks_eco signoff_eco handoff_eco_views handoff_1.1

# The project's checks on the ECO's sign-off run, with the quad of 1.1.
# Every step runs, and the target fails if any failed. The chain trace is
# removed first, because the scan shift reads a trace from CHAINS_FOLDER
# without comparing its date with the netlists'. The four-state check reads
# its bench from scripts/ and writes build/checks/xcheck/ in its working
# folder, so it runs in the xcheck folder of the checks, where its log is
# build/checks/xcheck/top.log.
checks_eco:
	@status=0; \
	mkdir -p $(ECO_CHECKS)/scan_chains $(ECO_CHECKS)/xcheck; \
	export TOP_SIGNOFF=$(ECO_SIGNOFF) QUAD_SIGNOFF=$(ECO_QUAD_SIGNOFF) CHECK_CONFIG=$(ECO_CONFIG) CHECK_OUT=$(ECO_CHECKS); \
	export TOP_NETLIST=$(ECO_SIGNOFF)/layout/final.v QUAD_NETLIST=$(ECO_QUAD_SIGNOFF)/layout/final.v; \
	export CHAINS_FOLDER=$(ECO_CHECKS)/scan_chains SHIFT_FOLDER=$(ECO_CHECKS)/scan_shift; \
	rm -f $(ECO_CHECKS)/scan_chains/pickerel_xmux.txt; \
	CHECK_LEVEL=top openroad -exit scripts/scan_chains.tcl || status=1; \
	scripts/scan_shift.sh top || status=1; \
	for check in capture_skew clock_tree flat_timing; do scripts/sta_check.sh $$check top || status=1; done; \
	tclsh scripts/ir_drop_sum.tcl $(ECO_SIGNOFF)/ir $(ECO_QUAD_SIGNOFF)/ir 2>&1 | tee $(ECO_CHECKS)/ir_drop_sum.log; \
	[ $${PIPESTATUS[0]} = 0 ] || status=1; \
	$(MAKE) --no-print-directory utilization LEVEL=pickerel_xmux TOP_LAYOUT=$(ECO_SIGNOFF)/layout/final.def \
	    QUAD_DEF=$(ECO_QUAD_SIGNOFF)/layout/final.def 2>&1 | tee $(ECO_CHECKS)/utilization.log; \
	[ $${PIPESTATUS[0]} = 0 ] || status=1; \
	ln -sfn $(CURDIR)/scripts $(ECO_CHECKS)/xcheck/scripts; \
	( cd $(ECO_CHECKS)/xcheck && XCHECK_RTL=$(abspath $(ECO_RTL_COPY)) $(CURDIR)/tools/xcheck.sh top ) || status=1; \
	[ $$status = 0 ] && echo "checks_eco: PASS" || echo "checks_eco: FAIL"; \
	exit $$status

# layout, sign-off run and checks of the ECO
signoff_eco:
	@status=0; \
	$(MAKE) --no-print-directory eco_final eco_views LEVEL=pickerel_xmux || status=1; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory checks_eco || status=1; \
	exit $$status

# Hand-off package: RELEASE=1.2 builds release 1.2's from the ECO's layout
# (into build/handoff_1.2/), RELEASE=1.1 that of release 1.1 (into
# build/handoff_1.1/). The default release is set in eco/spares/release.mk.
ifeq ($(RELEASE),1.2)
handoff: handoff_eco_views
endif

# The ECO starts from the 1.1 top and reads the quad's views, so both are
# built before it.
handoff_eco_views:
	$(MAKE) --no-print-directory views LEVEL=xmux_quad
	$(MAKE) --no-print-directory views LEVEL=pickerel_xmux
	$(MAKE) --no-print-directory eco_final eco_views LEVEL=pickerel_xmux

handoff_1.1:
	$(MAKE) --no-print-directory handoff RELEASE=1.1

# the include leaves the Makefile its own first target
.DEFAULT_GOAL :=

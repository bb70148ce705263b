# The bench of the design: the locked bench in tb/ with the project's
# patches applied in order (bench/*.patch), copied into build/bench/tb/.
# tb/ stays as locked; a patch that no longer applies stops the build.

BENCH_DIR := build/bench
BENCH_PATCHES := $(sort $(wildcard bench/*.patch))
BENCH_TB := $(BENCH_DIR)/tb/xmux_model.sv $(BENCH_DIR)/tb/pickerel_xmux_tb.sv

.PHONY: bench
bench: $(BENCH_DIR)/sources.stamp

$(BENCH_DIR)/sources.stamp: $(wildcard tb/*.sv) $(BENCH_PATCHES) bench/bench.mk
	@rm -rf $(BENCH_DIR)/tb
	@mkdir -p $(BENCH_DIR)/tb
	@cp tb/*.sv $(BENCH_DIR)/tb/
	@for p in $(BENCH_PATCHES); do \
	    patch --no-backup-if-mismatch -s -p1 -d $(BENCH_DIR) < $$p || { echo "bench: $$p does not apply"; exit 1; }; \
	done
	@touch $@

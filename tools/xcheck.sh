#!/bin/sh
# usage: tools/xcheck.sh LEVEL   (top or quad)
set -u
level=$1
bench=xcheck_${level}_bench
kit=$PDK_ROOT/sky130A/libs.ref
rtl=${XCHECK_RTL:-rtl}
out=build/checks/xcheck
mkdir -p "$out"
[ -r "scripts/$bench.v" ] || { echo "xcheck: no bench scripts/$bench.v"; exit 2; }
poppy sim --top "$bench" --seed "${XCHECK_SEED:-1}" -DFUNCTIONAL -DUNIT_DELAY= \
    -v "$kit/sky130_fd_sc_hd/verilog/primitives.v" -v "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
    -v "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
    -y "$rtl" +libext+.v "scripts/$bench.v" >"$out/$level.log" 2>&1
status=$?
# The SRAM model reports every access, so only the bench's lines are shown.
grep -Ev "^ *[0-9]+ (Reading|Writing) |warning:|^ +Time:" "$out/$level.log" | tail -40
[ $status = 0 ] && grep -q "^xcheck: PASS" "$out/$level.log"

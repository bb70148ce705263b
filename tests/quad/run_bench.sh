#!/bin/sh
# The quad's own bench in Verilator, on the files of designs/xmux_quad.json,
# one run a seed. It passes only when every seed ends in BENCH PASS.
set -u
cd "$(dirname "$0")/../.."
fail() { echo "quad bench: FAIL, $*"; exit 1; }
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
out=${BUILD:-build}/quad_rtl/bench
rm -rf "$out" "$out".*
mkdir -p "$out" || fail "cannot make $out"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/xmux_quad.json"))["files"]))') ||
    fail "cannot read the file list of designs/xmux_quad.json"
[ -n "$rtl" ] || fail "designs/xmux_quad.json names no files"
for file in $rtl; do
    [ -r "$file" ] || fail "no file $file"
done
echo "quad bench: files $rtl"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
    --top-module xmux_quad_tb -Mdir "$out" -o quad_tb \
    tests/quad/kit_waiver.vlt "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" $rtl tests/quad/xmux_quad_tb.sv > "$out.log" 2>&1 ||
    { tail -30 "$out.log"; fail "the bench does not build, see $out.log"; }
status=0
for seed in ${SEEDS:-1 2 3 4 5 6 7 8}; do
    "$out/quad_tb" +seed=$seed > "$out.seed$seed.log" 2>&1
    grep -E "^seed|^windows" "$out.seed$seed.log"
    if ! grep -q "^BENCH PASS" "$out.seed$seed.log"; then
        grep -E "MISMATCH|counter|BENCH" "$out.seed$seed.log" | head -12
        echo "quad bench: seed $seed did not pass, see $out.seed$seed.log"
        status=1
    fi
done
[ $status = 0 ] || fail "not every seed passed"
echo "quad bench: PASS"

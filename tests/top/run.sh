#!/bin/bash
# The top's directed tests in Verilator: the schedule test, with the quads
# replaced by tests/top/quad_stand_in.v, and the head's distance around the
# orbit's wrap. Each passes only on its bench's BENCH PASS.
set -u
cd "$(dirname "$0")/../.."
fail() { echo "top tests: FAIL, $*"; exit 1; }
KIT=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
OUT=${BUILD:-build}/top_rtl/schedule
rm -rf "$OUT"
mkdir -p "$OUT" || fail "cannot make $OUT"

# the top's files from design.json less the quad's own file, named by the
# top of designs/xmux_quad.json, whose place the stand-in takes; the quad's
# units stay, since the top shares some of them
RTL=$(python3 - <<'PY'
import json, os, sys
files = json.load(open("design.json"))["files"]
quad = json.load(open("designs/xmux_quad.json"))["top"] + ".v"
kept = [name for name in files if os.path.basename(name) != quad]
if len(kept) != len(files) - 1:
    sys.exit(f"design.json has no single file {quad}")
print(" ".join(kept))
PY
) || fail "cannot read the file lists of design.json and designs/xmux_quad.json"
[ -n "$RTL" ] || fail "design.json names no files of the top"
for file in $RTL; do
    [ -r "$file" ] || fail "no file $file"
done
echo "top tests: top files $RTL"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
    --top-module top_schedule_tb --Mdir "$OUT/obj" \
    "$KIT/sky130_fd_sc_hd/verilog/primitives.v" "$KIT/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
    "$KIT/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
    $RTL tests/top/quad_stand_in.v tests/top/top_schedule_tb.sv > "$OUT/build.log" 2>&1 ||
    { tail -30 "$OUT/build.log"; fail "the schedule test does not build, see $OUT/build.log"; }
# without the SRAM model's line for each access
"$OUT/obj/Vtop_schedule_tb" 2>&1 | grep -v -e " Reading " -e " Writing " > "$OUT/run.log"
echo "top tests: schedule test ended with status ${PIPESTATUS[0]}"
grep -e "^checked" -e "^BENCH" "$OUT/run.log"
schedule=0
grep -q "^BENCH PASS" "$OUT/run.log" || schedule=1

# head distance around the orbit's wrap
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
    --top-module head_distance_tb --Mdir "$OUT/distance" \
    "$KIT/sky130_fd_sc_hd/verilog/primitives.v" "$KIT/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
    rtl/xmux_head.v rtl/xmux_clock_gate.v tests/top/head_distance_tb.sv > "$OUT/distance.log" 2>&1 ||
    { tail -30 "$OUT/distance.log"; fail "the head distance test does not build, see $OUT/distance.log"; }
"$OUT/distance/Vhead_distance_tb" > "$OUT/distance_run.log" 2>&1
echo "top tests: head distance test ended with status $?"
grep -e "^checked" -e "^BENCH" "$OUT/distance_run.log"
distance=0
grep -q "^BENCH PASS" "$OUT/distance_run.log" || distance=1

[ $schedule = 0 ] || fail "the schedule test did not pass, see $OUT/run.log"
[ $distance = 0 ] || fail "the head distance test did not pass, see $OUT/distance_run.log"
echo "top tests: PASS"

#!/bin/sh
# usage: scripts/scan_shift.sh LEVEL   (top or quad)
set -u
level=$1
quad_netlist=${QUAD_NETLIST:-build/signoff/xmux_quad/layout/final.v}
top_netlist=${TOP_NETLIST:-build/signoff/pickerel_xmux/layout/final.v}
case $level in
    top) design=pickerel_xmux; netlists="$quad_netlist $top_netlist"; define=-DTOP_LEVEL ;;
    quad) design=xmux_quad; netlists=$quad_netlist; define= ;;
    *) echo "unknown level $level"; exit 2 ;;
esac
chains=${CHAINS_FOLDER:-build/checks/scan_chains}/$design.txt
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
out=${SHIFT_FOLDER:-build/checks/scan_shift}/$level
threads=${THREADS:-4}
case $threads in
    ''|0|*[!0-9]*) echo "scan shift: THREADS must be a whole number above 0, not '$threads'"; exit 2 ;;
esac
for file in $netlists $chains; do
    [ -r "$file" ] || { echo "scan shift: cannot read $file"; exit 2; }
done
# trace newer than the netlists
if [ -z "${CHAINS_FOLDER:-}" ]; then
    for file in $netlists; do
        [ "$chains" -nt "$file" ] || { echo "scan shift: $chains is older than $file; trace the chains again"; exit 2; }
    done
fi

# chain lengths and inversions
args=$(awk '/^chain [0-9]+ flops [0-9]+ latches [0-9]+ inverted [01]( |$)/ { printf "+length%d=%d +inverted%d=%d ", $2, $4, $2, $8; n++ }
            END { if (n != 8) exit 1 }' "$chains") || { echo "scan shift: $chains does not list 8 chains"; exit 2; }

# The SRAM's contents play no part in shifting, so a model of its pins serves.
# Verilator's own split leaves the top's update code in functions of tens of
# thousands of lines, and the compile waits on the one file that holds them.
# Functions of at most 500 statements spread it over the threads; at 200 or
# fewer Verilator inlines the pieces back into large functions.
rm -rf "$out"
mkdir -p "$out"
verilator --binary --timing -j "$threads" --output-split-cfuncs 500 -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique \
    -DFUNCTIONAL -DUNIT_DELAY= $define --top-module scan_shift_bench -Mdir "$out" \
    "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
    $(dirname "$0")/sram_pins.v $netlists $(dirname "$0")/scan_shift_bench.v >"$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; echo "scan shift: the bench did not build"; exit 2; }
"$out/Vscan_shift_bench" +verilator+rand+reset+2 $args | tee "$out/run.log"
status=$?
grep -q "^scan shift: PASS" "$out/run.log" && [ $status = 0 ]

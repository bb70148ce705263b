#!/bin/sh
# The measured latency. The bench's latency run, with a read probe bound
# into each lane reader (read_probe.sv), must give
# min_delay_read_latency_cycles at most 9 on the RTL and more than 9 on a copy of
# the RTL with one register more between the sector output register and the
# pins (extra_register.patch). Exits 0 only then. The sign-off bench may not
# reach inside the design, so this is where the read is measured.
set -u
here=tests/cases/latency
out=${LATENCY_OUT:-build/cases/latency}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
rm -rf "$out"
mkdir -p "$out/extra_register"
make -s bench || { echo "extra_register: the bench does not build"; exit 1; }
cp -r rtl "$out/extra_register/rtl"
patch -s -p1 -d "$out/extra_register" < "$here/extra_register.patch" \
    || { echo "extra_register: the patch does not apply"; exit 1; }

# NAME, RTL folder: one compile and the latency run; prints the figure, or nothing
latency() {
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/$1.obj" --cc --main --exe \
        --prefix Vbench --top-module pickerel_xmux_tb -o bench --x-initial unique --x-assign unique \
        --output-groups 4 --output-split-cfuncs 1000 -Ibuild/bench/tb -I"$2" tests/quad/kit_waiver.vlt \
        "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
        "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
        "$2"/*.v build/bench/tb/xmux_model.sv build/bench/tb/pickerel_xmux_tb.sv "$here/read_probe.sv" >"$out/$1.build.log" 2>&1 \
        && make -s -C "$out/$1.obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >>"$out/$1.build.log" 2>&1 \
        && "$out/$1.obj/bench" +verilator+seed+1 +test=latency +seed=2 +period_ns=9.98 >"$out/$1.log" 2>&1
    sed -n 's/^FIGURE min_delay_read_latency_cycles \([0-9][0-9]*\)$/\1/p' "$out/$1.log" 2>/dev/null | head -1
}

rtl=$(latency rtl rtl)
bad=$(latency extra_register "$out/extra_register/rtl")
echo "extra_register: min_delay_read_latency_cycles ${rtl:-none} on the RTL ($out/rtl.log), ${bad:-none} with the extra register ($out/extra_register.log)"
if [ -z "$rtl" ] || [ -z "$bad" ]; then
    echo "extra_register: FAIL, a run gave no figure"
    exit 1
fi
if [ "$rtl" -gt 9 ] || [ "$bad" -le 9 ]; then
    echo "extra_register: FAIL, expected at most 9 on the RTL and more than 9 with the extra register"
    exit 1
fi
echo "extra_register: PASS"

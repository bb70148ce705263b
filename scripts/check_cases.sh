#!/bin/sh
# A crash or a missing input is no catch, except in the load cases, where
# the flat load must stop on parasitics that do not cover the netlist.
set -u
cases=tests/cases/checks
out=${CHECK_OUT:-build/checks}/cases
mkdir -p "$out"
status=0

# NAME, verdict line, command
expect_failure() {
    name=$1
    verdict=$2
    shift 2
    "$@" >"$out/$name.log" 2>&1
    code=$?
    if [ $code = 0 ]; then
        echo "$name: PASSED its bad case ($out/$name.log)"
        status=1
    elif grep -Eq "^(Error|%Error-)" "$out/$name.log" || ! grep -Eq "$verdict" "$out/$name.log"; then
        echo "$name: could not run on its bad case ($out/$name.log)"
        status=1
    else
        echo "$name: fails as expected: $(grep -E -m1 "$verdict" "$out/$name.log" | tr -s ' ')"
    fi
}

# NAME and a further verdict line
expect_line() {
    if grep -Eq "$2" "$out/$1.log"; then
        echo "$1: also fails as expected: $(grep -E -m1 "$2" "$out/$1.log" | tr -s ' ')"
    else
        echo "$1: no line '$2' ($out/$1.log)"
        status=1
    fi
}

# NAME, load error, command
expect_load_error() {
    name=$1
    message=$2
    shift 2
    "$@" >"$out/$name.log" 2>&1
    code=$?
    if [ $code = 0 ]; then
        echo "$name: PASSED its bad input ($out/$name.log)"
        status=1
    elif ! grep -Eq "^Error: .*$message" "$out/$name.log"; then
        echo "$name: failed on something else than its bad input ($out/$name.log)"
        status=1
    else
        echo "$name: stops as expected: $(grep -E -m1 "^Error: .*$message" "$out/$name.log")"
    fi
}

two=$cases/two_levels
export TOP_NETLIST=$two/pickerel_xmux.v QUAD_NETLIST=$two/xmux_quad.v
export TOP_SPEF=$two/pickerel_xmux.spef QUAD_SPEF=$two/xmux_quad.spef CHECK_SDC=$two/clocks.sdc QUAD_SDC=$two/clocks.sdc

CHECK_LANES=1 expect_failure capture_skew_quad '^0 +ss_100C_1v60 .* FAIL$' scripts/sta_check.sh capture_skew quad
CHECK_LANES=3 expect_failure capture_skew_top '^4 +ss_100C_1v60 .* FAIL$' scripts/sta_check.sh capture_skew top
expect_failure clock_tree '^core_clk +ss_100C_1v60 .* FAIL$' scripts/sta_check.sh clock_tree top
expect_failure flat_timing '^top +func +ss_100C_1v60 +hold .* FAIL$' scripts/sta_check.sh flat_timing top

# The hand-off's verdict: the logs of checks that passed pass; with the
# clock-tree check of the two-level case above, which fails, in place of the
# top's, the hand-off fails on the check's status, and on its FAIL verdict
# alone under a zero status.
if scripts/handoff.sh verdict tests/cases/handoff/logs >"$out/handoff_good.log" 2>&1 \
    && grep -q '^handoff: the checks in tests/cases/handoff/logs pass$' "$out/handoff_good.log"; then
    echo "handoff_good: passes as expected"
else
    echo "handoff_good: did not pass its good case ($out/handoff_good.log)"
    status=1
fi
rm -rf "$out/handoff_clock_status" "$out/handoff_clock_verdict"
cp -r tests/cases/handoff/logs "$out/handoff_clock_status"
CHECK_OUT=$out/handoff_checks scripts/sta_check.sh clock_tree top >"$out/handoff_clock_status/clock_tree_top.log" 2>&1
echo $? >"$out/handoff_clock_status/clock_tree_top.log.status"
cp -r "$out/handoff_clock_status" "$out/handoff_clock_verdict"
echo 0 >"$out/handoff_clock_verdict/clock_tree_top.log.status"
expect_failure handoff_clock_status '^handoff: the clock-tree top check ended with status 1,' \
    scripts/handoff.sh verdict "$out/handoff_clock_status"
expect_failure handoff_clock_verdict "^handoff: the clock-tree top check did not end in 'clock_tree top: PASS'" \
    scripts/handoff.sh verdict "$out/handoff_clock_verdict"
for name in handoff_clock_status handoff_clock_verdict; do
    if grep '^handoff: the .* check' "$out/$name.log" | grep -v -q '^handoff: the clock-tree top check'; then
        echo "$name: fails on another check than the clock tree ($out/$name.log)"
        status=1
    fi
done

# parasitics that miss nets
spef=$two/pickerel_xmux.spef
awk '/^\*D_NET/ && ++nets > 4 { exit } { print }' $spef >"$out/first_nets.spef"
sed '/^\*RES/q' $spef >"$out/cut_in_net.spef"
# u_quad0's pin (*19) taken off fwd_clk0, whose only load lies in that quad
sed '/\*19:fwd_clk/d' $spef >"$out/one_load_off.spef"
sed 's/capture_data1:D/capture_data99:D/' $two/xmux_quad.spef >"$out/other_layout.spef"
QUAD_SPEF=$two/missing.spef expect_load_error load_missing 'cannot read' scripts/sta_check.sh capture_skew top
TOP_SPEF=$out/first_nets.spef expect_load_error load_first_nets 'loaded nets have no parasitics' scripts/sta_check.sh clock_tree top
TOP_SPEF=$out/cut_in_net.spef expect_load_error load_cut_in_net 'syntax error' scripts/sta_check.sh flat_timing top
TOP_SPEF=$out/one_load_off.spef expect_load_error load_one_load_off 'loaded nets have no parasitics, for example fwd_clk0' scripts/sta_check.sh flat_timing top
CHECK_LANES=1 QUAD_SPEF=$out/other_layout.spef expect_load_error load_other_layout 'warnings reading' scripts/sta_check.sh capture_skew quad

expect_failure ir_drop_sum '^power .* u_quad1 .* FAIL$' tclsh scripts/ir_drop_sum.tcl $cases/ir_drop/top $cases/ir_drop/quad

kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd/lef
export TECH_LEF=${TECH_LEF:-$kit/sky130_fd_sc_hd.tlef} SC_LEF=${SC_LEF:-$kit/sky130_fd_sc_hd_merged.lef}
floor=$cases/floorplan
CHECK_LEVEL=quad LAYOUT=$floor/xmux_quad.def FLOW_SETTINGS=$floor/settings.tcl CHAINS_FOLDER=$out/scan_chains \
    expect_failure floorplan_policy '^scan +FAIL +chains of 3 to 4 flops' openroad -no_init -no_splash -exit scripts/floorplan_policy.tcl
MACRO_LEFS="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef $floor/xmux_quad.lef" \
    TOP_LAYOUT=$floor/pickerel_xmux.def QUAD_DEF=$floor/xmux_quad.def \
    expect_failure utilization '^utilization +[0-9.]+ % .* FAIL$' openroad -no_init -no_splash -exit scripts/utilization.tcl

chains=$cases/scan_chains
for level in quad top; do
    QUAD_NETLIST=$chains/xmux_quad.v TOP_NETLIST=$chains/pickerel_xmux.v CHAINS_FOLDER=$out/scan_chains_case CHECK_LEVEL=$level \
        expect_failure scan_chains_$level '^scan +FAIL +7 of 8 chains run from scan_in to scan_out: chain 3: 0 scan loads' \
        openroad -no_init -no_splash -exit scripts/scan_chains.tcl
done
expect_line scan_chains_quad '^scan +FAIL +[0-9]+ of [0-9]+ changes of clock behind a lockup latch: chain 1: fwd_clk to core_clk'
expect_line scan_chains_quad '^scan +FAIL +1 lockup latches .*: chain 4: chain4_change'
expect_line scan_chains_quad '^scan +FAIL +1 chain elements whose clock reaches no clock port: chain 6: chain6_flop1'
expect_line scan_chains_quad "^scan +FAIL +1 chains end on a synchronizer's first stage: chain 2: u_fwd_reset.sync_stage1"
expect_line scan_chains_top '^scan +FAIL +[0-9]+ of [0-9]+ changes of clock behind a lockup latch: chain 0: fwd_clk0 to fwd_clk1 at u_quad1/'
expect_line scan_chains_top "^scan +FAIL +1 chains end on a synchronizer's first stage: chain 5: u_core_reset"

QUAD_NETLIST=$cases/scan_shift/xmux_quad.v CHAINS_FOLDER=$cases/scan_shift SHIFT_FOLDER=$out/scan_shift \
    expect_failure scan_shift '^chain 6: FAIL, the pattern comes out after 4 cycles' scripts/scan_shift.sh quad
expect_line scan_shift '^chain 1: FAIL, [0-9]+ of 256 bits wrong after 3 cycles'

XCHECK_RTL=$cases/xcheck expect_failure xcheck '^ERROR: .*stg\*_valid is unknown' tools/xcheck.sh quad

# accounts: a stage without its checkpoint, a power table with a cut line
LEVEL=account_case TOP=account_case BUILD_DIR=tests/cases/account_area ACCOUNT_OUT=$out/account_area \
    ACCOUNT_STAGES="1_synth 2_1_floorplan" expect_load_error account_missing_stage 'area_account: cannot read .*2_1_floorplan.odb' \
    sh -c 'for step in $ACCOUNT_STAGES; do ACCOUNT_STEP=$step openroad -no_init -no_splash -exit scripts/area_account.tcl || exit 1; done'
expect_failure power_account '^power_account: .*instances.tsv:4: cannot read' \
    python3 scripts/power_account.py $out/account_power tests/cases/account_power

# spare cells: the good case passes every item, each bad case fails its own
spare_check() {
    python3 scripts/spare_check.py --map "$out/spares_$1.map" tests/cases/spares/$1.def \
        "${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef" "$TECH_LEF" \
        spare_case tests/cases/spares/reach.txt
}
spare_check good >"$out/spares_good.log" 2>&1
if [ $? != 0 ] || grep -q '^FAIL' "$out/spares_good.log" || [ "$(grep -c '^PASS' "$out/spares_good.log")" != 9 ] \
    || ! head -1 "$out/spares_good.map" | grep -q '^# generated by scripts/spare_check.py'; then
    echo "spares_good: did not pass its good case ($out/spares_good.log)"
    status=1
else
    echo "spares_good: passes as expected: $(grep -c '^PASS' "$out/spares_good.log") items"
fi
expect_failure spares_tie_level '^FAIL ties: .*spare_c0_nor2_0/A on spare_c0_hi' spare_check bad_tie_level
expect_failure spares_tie_functional '^FAIL nets: .*spare_c0_nand2_1/B on u_a/in' spare_check bad_tie_functional
expect_failure spares_output_net '^FAIL ties: .*spare_c1_inv_0/Y \(output\) on u_b/spare_out' spare_check bad_output_net
expect_failure spares_flop_gated '^FAIL flops: .*u_b/clock_gate/GCLK' spare_check bad_flop_gated
expect_failure spares_flop_inverted '^FAIL flops: .*the joint inverts the chain' spare_check bad_flop_inverted
expect_failure spares_flop_sce '^FAIL flops: .*spare_c1_flop_0/SCE on test_mode' spare_check bad_flop_sce
expect_failure spares_li1_spare '^FAIL li1: .*spare_c0_lo: li1 wire' spare_check bad_li1_spare
expect_failure spares_li1_other '^FAIL li1: .*u_a/in: li1 wire over spare_c0_' spare_check bad_li1_other
expect_failure spares_access '^FAIL access: .*spare_c0_mux2_0/X' spare_check bad_access
expect_failure spares_reach '^FAIL reach u_b: .*u_b/gate_far' spare_check bad_reach
expect_failure spares_counts '^FAIL counts: .*spare_c1_buf_0 is a sky130_fd_sc_hd__buf_1' spare_check bad_counts
expect_failure spares_none '^FAIL counts: no spare cell' spare_check bad_none
expect_failure spares_unreadable '^FAIL read: .*M1M2_UNKNOWN' spare_check bad_unreadable

# the command's skew figure: a sign-off run without its clocks check
mkdir -p "$out/command_skew_run"
echo '{"checks": {"slack": {}}, "figures": {}}' >"$out/command_skew_run/report.json"
expect_load_error command_skew 'command_skew: .* has no clocks check' \
    scripts/command_skew.sh "$out/command_skew_run" "$out/command_skew"

# abstract comparison: the same obstructions cut another way pass; a moved
# pin and a grown obstruction fail
if python3 scripts/abstract_diff.py tests/cases/abstract/old.lef tests/cases/abstract/recut.lef >"$out/abstract_recut.log" 2>&1; then
    echo "abstract_recut: passes as expected"
else
    echo "abstract_recut: did not pass its good case ($out/abstract_recut.log)"
    status=1
fi
expect_failure abstract_pin '^FAIL pins: 1 of 1 differ' \
    python3 scripts/abstract_diff.py tests/cases/abstract/old.lef tests/cases/abstract/pin_moved.lef
expect_failure abstract_obstruction '^FAIL obstructions met3' \
    python3 scripts/abstract_diff.py tests/cases/abstract/old.lef tests/cases/abstract/obs_grown.lef --may-change met2

# the latency figure, measured at the lane readers: one register more between
# the sector output register and the pins raises it above 9 cycles
if LATENCY_OUT=$out/latency sh tests/cases/latency/extra_register.sh >"$out/latency_extra_register.log" 2>&1; then
    echo "latency_extra_register: fails as expected: $(grep -m1 'min_delay_read_latency_cycles' "$out/latency_extra_register.log")"
else
    echo "latency_extra_register: did not fail as expected ($out/latency_extra_register.log)"
    status=1
fi

exit $status

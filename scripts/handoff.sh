#!/bin/bash
set -u

fail() { echo "handoff: FAIL, $*"; exit 1; }

# A check passes on a zero exit status in LOG.status and, where the check
# prints one, on its PASS verdict as the last line of LOG. A missing log or
# status fails.
passed() {
    local log=$1 name=$2 verdict=${3:-} status
    status=$(cat "$log.status" 2>/dev/null || echo missing)
    if [ "$status" != 0 ]; then
        echo "handoff: the $name check ended with status $status, see $log"
        return 1
    fi
    if [ -n "$verdict" ] && [ "$(tail -n 1 "$log" 2>/dev/null)" != "$verdict: PASS" ]; then
        echo "handoff: the $name check did not end in '$verdict: PASS', see $log"
        return 1
    fi
}

# The verdict on the logs of the checks in LOGS: the package read in OpenSTA
# at each mode and corner, where any warning fails too, the capture skew of
# both levels and the clock tree of the top.
checks_pass() {
    local logs=$1 failed=0 mode corner level log
    for mode in func shift; do
        for corner in ss_100C_1v60 ff_n40C_1v95; do
            log=$logs/check_${mode}_$corner.log
            passed "$log" "package $mode $corner" || failed=1
            if grep -q -i -E '^(\[)?(warning|error)' "$log" 2>/dev/null; then
                grep -i -E '^(\[)?(warning|error)' "$log" | head -5
                echo "handoff: $log has warnings"
                failed=1
            fi
        done
    done
    for level in top quad; do
        passed "$logs/capture_skew_$level.log" "capture-skew $level" "capture_skew $level" || failed=1
    done
    passed "$logs/clock_tree_top.log" "clock-tree top" "clock_tree top" || failed=1
    return $failed
}

# scripts/handoff.sh verdict LOGS judges the logs of an earlier run alone.
if [ "${1:-}" = verdict ]; then
    [ -d "${2:-}" ] || fail "usage: scripts/handoff.sh verdict LOGS, with LOGS a folder"
    checks_pass "$2" || fail "see $2"
    echo "handoff: the checks in $2 pass"
    exit 0
fi

# The package is that of the spared layouts: spare cells at both levels as
# ECOs on each level's routed layout, the top's reading the spared quad's
# views.
release=${HANDOFF_RELEASE:-1.6}
top=pickerel_xmux_spares
quad=xmux_quad_spares
folder=build/handoff
spare_levels="pickerel_xmux xmux_quad"
spare_maps=""
layout_note="Release $release: the layouts of both levels from the RTL with the sector enables and a lane FIFO that judges each beat as it arrives and joins no beats of two words, with spare cells for later metal-only changes in clusters of ten spares (one each of mux2, xor2, buf, nor2b, a21oi, o21ai, nand2, nor2, inv and a scan flop) and a tie cell, at both levels, as ECOs on each level's routed layout. pickerel_xmux.spares.tsv and xmux_quad.spares.tsv map the spares: name, cell, x and y in um, orientation, cluster, and the units within reach of the cluster."
package=${HANDOFF:-$folder}
work=${HANDOFF_WORK:-${folder}_work}
top_views=${TOP_VIEWS:-build/$top/views}
quad_views=${QUAD_VIEWS:-build/$quad/views}
top_signoff=${TOP_SIGNOFF:-build/signoff/$top}
quad_signoff=${QUAD_SIGNOFF:-build/signoff/$quad}
config=${HANDOFF_CONFIG:-signoff/$top.toml}
quad_config=${HANDOFF_QUAD_CONFIG:-signoff/$quad.toml}
spare_checks=${SPARE_CHECKS:-build/checks/spares}
export HANDOFF=$package HANDOFF_WORK=$work TOP_SIGNOFF=$top_signoff QUAD_SIGNOFF=$quad_signoff
export TOP_VIEWS=$top_views QUAD_VIEWS=$quad_views HANDOFF_CONFIG=$config QUAD_CONFIG=$quad_config
export HANDOFF_LAYOUT_NOTE=$layout_note HANDOFF_RELEASE=$release
echo "handoff: release $release from $top_views and $top_signoff into $package"

rm -rf "$package" "$work"
mkdir -p "$package" "$work/logs" || fail "cannot make $package and $work"

# sign-off runs of the same layout
for corner in ss_100C_1v60 ff_n40C_1v95; do
    for pair in "$top_views/pickerel_xmux $top_signoff" "$quad_views/xmux_quad $quad_signoff"; do
        set -- $pair
        [ -s "$1.$corner.spef" ] || fail "$1.$corner.spef is missing or empty"
        [ -s "$2/parasitics/$corner.spef" ] || fail "$2/parasitics/$corner.spef is missing or empty"
        # only date and divider differ
        cmp -s <(sed '/^\*DATE /d;/^\*DIVIDER /d' "$1.$corner.spef") \
            <(sed '/^\*DATE /d;/^\*DIVIDER /d' "$2/parasitics/$corner.spef") ||
            fail "$2/parasitics/$corner.spef is not the parasitics of $1.$corner.spef: the sign-off run is of another layout"
    done
done

# views
for file in pickerel_xmux.gds pickerel_xmux.lef pickerel_xmux.ss_100C_1v60.lib pickerel_xmux.tt_025C_1v80.lib \
    pickerel_xmux.ff_n40C_1v95.lib pickerel_xmux.ss_100C_1v60.spef pickerel_xmux.ff_n40C_1v95.spef; do
    cp "$top_views/$file" "$package/" || fail "cannot copy $top_views/$file"
done
for file in xmux_quad.ss_100C_1v60.spef xmux_quad.ff_n40C_1v95.spef; do
    cp "$quad_views/$file" "$package/" || fail "cannot copy $quad_views/$file"
done
# Spare maps, from the spare check of the final layouts that the sign-off
# runs read.
for level in $spare_levels; do
    map=$spare_checks/$level.spares.tsv
    log=$spare_checks/$level.spare_check.log
    signoff=$top_signoff
    [ $level = xmux_quad ] && signoff=$quad_signoff
    def=$(sed -n '1s|^# generated by scripts/spare_check.py from ||p' "$map" 2>/dev/null)
    [ -n "$def" ] || fail "$map is missing or not a spare map; make spare_checks writes it"
    grep -q '^PASS' "$log" 2>/dev/null && ! grep -q '^FAIL' "$log" || fail "the spare check of $level did not pass, see $log"
    [ "$map" -nt "$def" ] || fail "$map is older than $def"
    signed=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' "$signoff/report.json" "$def") ||
        fail "cannot read $signoff/report.json"
    [ "$(sha256sum < "$def" | cut -d' ' -f1)" = "$signed" ] || fail "$map is of $def, which is not the layout that $signoff read"
    cp "$map" "$package/" || fail "cannot copy $map"
    spare_maps="$spare_maps $level.spares.tsv"
done

# tt parasitics, extracted with the nominal rules for the tt timing view
for level in "$top_views/pickerel_xmux" "$quad_views/xmux_quad"; do
    cp "$(dirname "$level")/../view.tt_025C_1v80.spef" "$package/$(basename "$level").tt_025C_1v80.spef" ||
        fail "cannot copy the tt parasitics of $level"
done

# Filler, tap and decap instances are left out of the netlists, since they
# have no connection. The GDS holds them.
for level in "$top_views/pickerel_xmux" "$quad_views/xmux_quad"; do
    grep -v -E '^ *[A-Za-z0-9_]+ +[A-Za-z0-9_]+ +\(\);$' "$level.v" > "$package/$(basename "$level").v" ||
        fail "cannot write the netlist of $level.v"
done

# hand-off SDC of each mode
for mode in func shift; do
    HANDOFF_MODE=$mode openroad -no_splash -threads 2 -exit scripts/handoff_sdc.tcl > "$work/logs/sdc_$mode.log" 2>&1 &
done
status=0
for job in $(jobs -p); do wait "$job" || status=1; done
[ $status = 0 ] || fail "writing the hand-off SDC, see $work/logs/sdc_*.log"

# package read in OpenSTA
for mode in func shift; do
    for corner in ss_100C_1v60 ff_n40C_1v95; do
        log=$work/logs/check_${mode}_$corner.log
        ( HANDOFF_MODE=$mode HANDOFF_CORNER=$corner timeout ${CHECK_TIMEOUT:-900} \
            sta -no_init -no_splash -threads 1 -exit scripts/handoff_check.tcl > "$log" 2>&1
          echo $? > "$log.status" ) &
    done
done
# capture-skew and clock checks
export CHECK_OUT=$work/checks
for level in top quad; do
    level_config=$config
    [ $level = quad ] && level_config=$quad_config
    log=$work/logs/capture_skew_$level.log
    ( CHECK_CONFIG=$level_config scripts/sta_check.sh capture_skew $level > "$log" 2>&1
      echo $? > "$log.status" ) &
done
wait
CHECK_CONFIG=$config scripts/sta_check.sh clock_tree top > "$work/logs/clock_tree_top.log" 2>&1
echo $? > "$work/logs/clock_tree_top.log.status"

checks_pass "$work/logs" || fail "see $work/logs"
{
    echo "# Made by scripts/handoff.sh: scripts/handoff_check.tcl in sta on this package alone, worst slacks in ns"
    grep -h -m 1 '^mode ' "$work/logs/check_func_ss_100C_1v60.log"
    for mode in func shift; do
        for corner in ss_100C_1v60 ff_n40C_1v95; do
            grep -h -E "^$mode +$corner " "$work/logs/check_${mode}_$corner.log"
        done
    done
} > "$package/pickerel_xmux.sdc_check.txt"
{
    echo "# Made by scripts/handoff.sh: scripts/sta_check.sh capture_skew top and quad, on the sign-off runs"
    echo "# in $top_signoff and $quad_signoff; spreads in ns"
    # report lines only
    grep -h -E '^(== |lane |[0-9]+ |capture|  +earliest)' "$work/logs/capture_skew_top.log" "$work/logs/capture_skew_quad.log"
} > "$package/pickerel_xmux.capture_skew.txt"

# package note
tclsh scripts/handoff_note.tcl > "$package/README.txt" || fail "writing the note, see $package/README.txt"

# every file present
for file in pickerel_xmux.gds pickerel_xmux.lef pickerel_xmux.v xmux_quad.v \
    pickerel_xmux.ss_100C_1v60.lib pickerel_xmux.tt_025C_1v80.lib pickerel_xmux.ff_n40C_1v95.lib \
    pickerel_xmux.ss_100C_1v60.spef pickerel_xmux.ff_n40C_1v95.spef xmux_quad.ss_100C_1v60.spef xmux_quad.ff_n40C_1v95.spef \
    pickerel_xmux.tt_025C_1v80.spef xmux_quad.tt_025C_1v80.spef pickerel_xmux.func.sdc pickerel_xmux.shift.sdc pickerel_xmux.capture_skew.txt pickerel_xmux.sdc_check.txt README.txt $spare_maps; do
    [ -s "$package/$file" ] || fail "$package/$file is missing or empty"
done
ls -l "$package"
echo "handoff: PASS"

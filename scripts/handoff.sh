#!/bin/bash
set -u

fail() { echo "handoff: FAIL, $*"; exit 1; }

# Release 1.2 is the sector enables ECO on the top of 1.1. The quad's views
# and sign-off run are those of 1.1 in both releases.
release=${HANDOFF_RELEASE:-1.2}
case $release in
    1.2)
        top=pickerel_xmux_sector_enables
        folder=build/handoff
        layout_note="Release 1.2: the top's layout is the sector enables ECO on the routed top of release 1.1, and the quad's views are those of release 1.1." ;;
    1.1)
        top=pickerel_xmux
        folder=build/handoff_1.1
        layout_note="" ;;
    *) fail "no release $release, only 1.1 and 1.2" ;;
esac
package=${HANDOFF:-$folder}
work=${HANDOFF_WORK:-${folder}_work}
top_views=${TOP_VIEWS:-build/$top/views}
quad_views=${QUAD_VIEWS:-build/xmux_quad/views}
top_signoff=${TOP_SIGNOFF:-build/signoff/$top}
quad_signoff=${QUAD_SIGNOFF:-build/signoff/xmux_quad}
config=${HANDOFF_CONFIG:-signoff/$top.toml}
export HANDOFF=$package HANDOFF_WORK=$work TOP_SIGNOFF=$top_signoff QUAD_SIGNOFF=$quad_signoff
export TOP_VIEWS=$top_views QUAD_VIEWS=$quad_views HANDOFF_CONFIG=$config
export HANDOFF_LAYOUT_NOTE=$layout_note
echo "handoff: release $release from $top_views and $top_signoff into $package"

rm -rf "$package" "$work"
mkdir -p "$package" "$work/logs" || fail "cannot make $package and $work"

# sign-off runs of the same layout
for corner in ss_100C_1v60 ff_n40C_1v95; do
    for pair in "$top_views/pickerel_xmux $top_signoff" "$quad_views/xmux_quad $quad_signoff"; do
        set -- $pair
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
CHECK_CONFIG=$config scripts/sta_check.sh capture_skew top > "$work/logs/capture_skew_top.log" 2>&1 &
scripts/sta_check.sh capture_skew quad > "$work/logs/capture_skew_quad.log" 2>&1 &
wait
CHECK_CONFIG=$config scripts/sta_check.sh clock_tree top > "$work/logs/clock_tree_top.log" 2>&1
echo $? > "$work/logs/clock_tree_top.log.status"

failed=0
for log in "$work"/logs/check_*.log; do
    [ "$(cat "$log.status" 2>/dev/null)" = 0 ] || { echo "handoff: $log ended with status $(cat "$log.status" 2>/dev/null)"; failed=1; }
    # any warning fails the package
    if grep -q -i -E '^(\[)?(warning|error)' "$log"; then
        grep -i -E '^(\[)?(warning|error)' "$log" | head -5
        echo "handoff: $log has warnings"
        failed=1
    fi
done
{
    echo "# Made by scripts/handoff.sh: scripts/handoff_check.tcl in sta on this package alone, worst slacks in ns"
    grep -h -m 1 '^mode ' "$work/logs/check_func_ss_100C_1v60.log"
    for mode in func shift; do
        for corner in ss_100C_1v60 ff_n40C_1v95; do
            grep -h -E "^$mode +$corner " "$work/logs/check_${mode}_$corner.log"
        done
    done
} > "$package/pickerel_xmux.sdc_check.txt"
for level in top quad; do
    tail -1 "$work/logs/capture_skew_$level.log" | grep -q "capture_skew $level: PASS" || { echo "handoff: capture skew fails at the $level level"; failed=1; }
done
grep -q 'clock_tree top: ' "$work/logs/clock_tree_top.log" || { echo "handoff: the clock check gave no verdict"; failed=1; }
[ $failed = 0 ] || fail "see $work/logs"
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
    pickerel_xmux.tt_025C_1v80.spef xmux_quad.tt_025C_1v80.spef pickerel_xmux.func.sdc pickerel_xmux.shift.sdc pickerel_xmux.capture_skew.txt pickerel_xmux.sdc_check.txt README.txt; do
    [ -s "$package/$file" ] || fail "$package/$file is missing or empty"
done
ls -l "$package"
echo "handoff: PASS"

#!/bin/sh
# usage: scripts/sta_check.sh CHECK LEVEL   (CHECK a scripts/CHECK.tcl, LEVEL top or quad)
set -u
check=$1
level=$2
case $level in
    top) name=pickerel_xmux ;;
    quad) name=xmux_quad ;;
    *) echo "unknown level $level"; exit 2 ;;
esac
script=$(dirname "$0")/$check.tcl
[ -r "$script" ] || { echo "no script $script"; exit 2; }
config=${CHECK_CONFIG:-signoff/$name.toml}
modes=func
[ "$check" = flat_timing ] && modes="func shift"
out=${CHECK_OUT:-build/checks}/$check
mkdir -p "$out"

# mode settings from the configuration
mode_setting() {
    python3 - "${3:-$config}" "$1" "$2" <<'PY'
import sys, tomllib
config, mode, key = sys.argv[1:]
with open(config, "rb") as stream:
    modes = {entry["name"]: entry for entry in tomllib.load(stream).get("mode", [])}
if mode not in modes:
    sys.exit(f"{config} has no mode {mode}")
if key == "sdc":
    print(" ".join(modes[mode]["sdc"]))
else:
    print(" ".join(f"{name}={value}" for name, value in modes[mode].get("vars", {}).items()))
PY
}

for corner in ss_100C_1v60 ff_n40C_1v95; do
    for mode in $modes; do
        log=$out/${level}_${corner}_$mode.log
        rm -f "$log" "$log.status"
        (
            sdc=${CHECK_SDC:-$(mode_setting "$mode" sdc)} || { echo "cannot find the SDC of mode $mode" >"$log"; echo 2 >"$log.status"; exit; }
            vars=$(mode_setting "$mode" vars 2>/dev/null || true)
            [ -n "${CHECK_SDC:-}" ] && vars=""
            # quad exceptions for the flat top
            quad_sdc=${QUAD_SDC:-$(mode_setting "$mode" sdc "${QUAD_CONFIG:-signoff/xmux_quad.toml}" 2>/dev/null || true)}
            # One thread a session, since sessions run side by side. A hung
            # session is stopped and fails.
            CHECK_LEVEL=$level CHECK_CORNER=$corner CHECK_MODE=$mode CHECK_SDC=$sdc CHECK_VARS=$vars QUAD_SDC=$quad_sdc \
                timeout ${CHECK_TIMEOUT:-900} sta -no_init -no_splash -threads 1 -exit "$script" >"$log" 2>&1
            echo $? >"$log.status"
        ) &
    done
done
wait

failed=0
for corner in ss_100C_1v60 ff_n40C_1v95; do
    for mode in $modes; do
        log=$out/${level}_${corner}_$mode.log
        echo "== $check, $level, $corner, $mode ($log)"
        cat "$log"
        status=$(cat "$log.status" 2>/dev/null || echo missing)
        if [ "$status" != 0 ]; then
            echo "== $check, $level, $corner, $mode: exit status $status"
            failed=1
        fi
    done
done
[ $failed = 0 ] && echo "$check $level: PASS" || echo "$check $level: FAIL"
exit $failed

#!/bin/sh
# usage: scripts/command_skew.sh RUN OUT   (RUN a sign-off run, build/signoff/NAME, only read; OUT a folder for the sessions' files)
set -u
[ $# = 2 ] || { echo "usage: scripts/command_skew.sh RUN OUT"; exit 2; }
run=$1
out=$2
threads=${THREADS:-4}
mkdir -p "$out" || exit 1

# the command's figure
figure=$(python3 - "$run/report.json" 2>&1 <<'PY'
import json, sys
path = sys.argv[1]
try:
    with open(path) as stream:
        report = json.load(stream)
except (OSError, ValueError) as error:
    sys.exit(f"Error: command_skew: cannot read {path}: {error}")
if "clocks" not in report.get("checks", {}):
    sys.exit(f"Error: command_skew: {path} has no clocks check")
if "clock_skew_ns" not in report.get("figures", {}):
    sys.exit(f"Error: command_skew: {path} has no figure clock_skew_ns")
print(f"{report['figures']['clock_skew_ns']:.6f}")
PY
) || { echo "$figure"; exit 1; }

sessions=$(ls -d "$run"/timing/*/*/ 2>/dev/null | sed 's:/$::')
[ -n "$sessions" ] || { echo "Error: command_skew: $run has no timing sessions"; exit 1; }

# one session a thread, as the command runs them
started=0
for session in $sessions; do
    folder=$out/$(basename "$(dirname "$session")")/$(basename "$session")
    mkdir -p "$folder"
    rm -f "$folder/spread.tsv" "$folder/sinks.tsv" "$folder/related.tsv" "$folder/status"
    (
        SKEW_SESSION=$session SKEW_OUT=$folder timeout "${SKEW_TIMEOUT:-900}" \
            openroad -no_init -no_splash -threads 1 -exit "$(dirname "$0")/command_skew.tcl" >"$folder/session.log" 2>&1
        echo $? >"$folder/status"
    ) &
    started=$((started + 1))
    [ $((started % threads)) = 0 ] && wait
done
wait

# widest spread over sessions and clocks
failed=0
printf "%-8s %-13s %-9s %6s %9s  %s\n" mode corner clock sinks spread "latest and earliest sink (latency, ns)"
for session in $sessions; do
    mode=$(basename "$(dirname "$session")")
    corner=$(basename "$session")
    folder=$out/$mode/$corner
    if [ "$(cat "$folder/status" 2>/dev/null)" != 0 ] || [ ! -s "$folder/spread.tsv" ] || [ ! -s "$folder/related.tsv" ]; then
        echo "Error: command_skew: session $mode/$corner failed ($folder/session.log)"
        failed=1
        continue
    fi
    awk -F'\t' -v mode="$mode" -v corner="$corner" \
        '{ printf "%-8s %-13s %-9s %6d %9.6f  %s (%.6f), %s (%.6f)\n", mode, corner, $1, $2, $3, $4, $5, $6, $7 }' "$folder/spread.tsv"
done
[ $failed = 0 ] || exit 1

widest=$(for session in $sessions; do
    mode=$(basename "$(dirname "$session")")
    corner=$(basename "$session")
    awk -F'\t' -v at="$mode/$corner" '{ print $3 "\t" at "\t" $0 }' "$out/$mode/$corner/spread.tsv"
done | sort -t"$(printf '\t')" -k1,1gr -s | head -n 1)
spread=$(echo "$widest" | cut -f1)
at=$(echo "$widest" | cut -f2)
clock=$(echo "$widest" | cut -f3)
latest=$(echo "$widest" | cut -f6)
earliest=$(echo "$widest" | cut -f8)

# the pair that sets it
echo
echo "figure $figure ns in $run/report.json; widest spread $spread ns, $clock in $at"
awk -F'\t' -v clock="$clock" -v latest="$latest" -v earliest="$earliest" '
    $1 == clock && ($2 == latest || $2 == earliest) {
        printf "%-8s %s (%s), %s edge, early %s, late %s, latency %s ns\n", ($2 == latest ? "latest" : "earliest"), $2, $3, $4, $6, $7, $8
    }' "$out/$at/sinks.tsv" | sort -r

awk -F'\t' -v clock="$clock" '$1 == clock {
    printf "widest skew between sinks that a path may join: %s ns, %s to %s (%d pairs, rising edges)\n", $3, $4, $5, $2 }' "$out/$at/related.tsv"

if awk -v a="$spread" -v b="$figure" 'BEGIN { d = a - b; exit !(d <= 0.005 && d >= -0.005) }'; then
    echo "command_skew: figure reproduced, $spread of $figure ns"
else
    echo "command_skew: FAIL, the widest spread is $spread ns and the figure $figure ns"
    exit 1
fi

#!/bin/sh
# Routes the ECO's changed nets with every other net held.
# usage: flow/eco/route.sh FROM TO   (stage databases in $ECO_OUT)
# Where the held wiring leaves a new cell's pin without access, or the
# router leaves a marker next to a new cell, the cell moves to another free
# site; a held net in a marker of a routed net is routed again too; and the
# route starts again.
set -eu
from=$1
to=$2
work=$ECO_OUT/route_$to
rm -rf "$work"
# lists of an earlier run go: the held-wiring check reads every route's nets
rm -f "$ECO_OUT/$to.nets" "$ECO_OUT/$to.detours"
mkdir -p "$work"
: > "$work/avoided.txt"
# held nets that the placement of the stage before put new cells on
if [ -e "$ECO_OUT/$from.release" ]; then
    cp "$ECO_OUT/$from.release" "$work/release.txt"
else
    : > "$work/release.txt"
fi
seed=0
db=$ECO_OUT/$from.odb

# a stage that changed nothing leaves nothing to route
if [ -e "$ECO_OUT/$from.unchanged" ]; then
    echo "route: $from changed nothing"
    cp "$db" "$ECO_OUT/$to.odb"
    exit 0
fi
for attempt in 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20; do
    ECO_DB=$db ECO_DEF=$work/placed.def $PNR flow/eco/write_def.tcl > "$work/write_def.log" 2>&1
    python3 flow/eco/changed_nets.py "$ECO_START_DEF" "$work/placed.def" "$work/nets.txt"
    sort -u "$work/release.txt" >> "$work/nets.txt"
    cat "$ECO_OUT"/*.cells > "$work/added.cells"
    if ECO_DEF_IN=$work/placed.def ECO_NETS=$work/nets.txt ECO_DEF_OUT=$work/routed.def ECO_WORK=$work/router \
        ECO_ADDED_CELLS=$work/added.cells ECO_ROUTE_SEED=$seed \
        $PNR flow/eco/route_nets.tcl > "$work/route_$attempt.log" 2>&1; then
        echo "route: routed in attempt $attempt"
        cp "$work/nets.txt" "$ECO_OUT/$to.nets"
        ECO_DEF=$work/routed.def ECO_DB=$ECO_OUT/$to.odb $PNR flow/eco/read_routed.tcl > "$work/read_routed.log" 2>&1
        ECO_DB=$ECO_OUT/$to.odb ECO_NETS=$work/nets.txt ECO_DETOURS=$ECO_OUT/$to.detours \
            $PNR flow/eco/detours.tcl > "$work/detours.log" 2>&1 || { tail -5 "$work/detours.log"; exit 1; }
        grep "^detours:" "$work/detours.log"
        exit 0
    fi
    grep -o "No access point for [^ ]*" "$work/route_$attempt.log" | sed 's/^No access point for //; s#/[^/]*$##' | sort -u > "$work/blocked.txt" || true
    if [ -s "$work/blocked.txt" ]; then
        # A start cell that the router cannot reach again keeps its 1.1
        # nets: the new pins on them move to other start nets of the same
        # function.
        cat "$ECO_OUT"/*.cells > "$work/added.cells"
        python3 flow/eco/start_cell_nets.py "$work/placed.def" "$work/blocked.txt" "$work/nets.txt" "$work/added.cells" > "$work/start_nets.txt"
        if [ -s "$work/start_nets.txt" ]; then
            python3 flow/eco/other_cuts.py "$ECO_PATCH" "$work/start_nets.txt" "$work/avoided.txt" > "$work/moves_$attempt.tcl"
            ECO_MOVE_IN=$db ECO_MOVE_OUT=$work/moved_$attempt.odb ECO_MOVES=$work/moves_$attempt.tcl \
                $PNR flow/eco/move_cuts.tcl > "$work/move_cuts_$attempt.log" 2>&1 || { tail -5 "$work/move_cuts_$attempt.log"; exit 1; }
            db=$work/moved_$attempt.odb
        fi
        echo "route: attempt $attempt, $(wc -l < "$work/blocked.txt") cells without pin access move, $(wc -l < "$work/start_nets.txt") start nets get back their 1.1 pins"
    elif grep -q "the router left [0-9]* markers" "$work/route_$attempt.log"; then
        cp "$work/router/drc.rpt" "$work/drc_$attempt.rpt"
        python3 flow/eco/marker_cells.py "$work/placed.def" "$work/drc_$attempt.rpt" "$work/nets.txt" "$work/added.cells" \
            "$work/release_$attempt.txt" > "$work/blocked.txt"
        if [ ! -s "$work/blocked.txt" ] && [ ! -s "$work/release_$attempt.txt" ]; then
            # markers between routed nets alone: the router tries again
            # with another seed of its random choices
            seed=$((seed + 1))
            if [ $seed -gt 3 ]; then
                echo "route: attempt $attempt left markers that no move, release or seed cleared, see $work/drc_$attempt.rpt"
                exit 1
            fi
            echo "route: attempt $attempt left markers between routed nets; the router's seed is now $seed"
            continue
        fi
        cat "$work/release_$attempt.txt" >> "$work/release.txt"
        echo "route: attempt $attempt, $(wc -l < "$work/blocked.txt") new cells next to router markers move, $(wc -l < "$work/release_$attempt.txt") held nets in them are routed again"
        if [ ! -s "$work/blocked.txt" ]; then
            continue
        fi
    else
        echo "route: attempt $attempt failed, see $work/route_$attempt.log"
        tail -5 "$work/route_$attempt.log"
        exit 1
    fi
    cp "$work/blocked.txt" "$work/blocked_$attempt.txt"
    ECO_UNBLOCK_IN=$db ECO_UNBLOCK_OUT=$work/attempt_$attempt.odb ECO_BLOCKED=$work/blocked.txt \
        $PNR flow/eco/unblock.tcl > "$work/unblock_$attempt.log" 2>&1 || { tail -5 "$work/unblock_$attempt.log"; exit 1; }
    db=$work/attempt_$attempt.odb
done
echo "route: no route after 20 attempts"
exit 1

#!/bin/sh
# The held-wiring check on a small layout: a copy whose listed net is routed
# anew must pass, and a copy in which one held net's met2 wire moves by one
# track must fail on that net alone. Exits 0 only then.
set -u
here=$(cd "$(dirname "$0")" && pwd)
check="$here/../../../flow/eco/held_wiring.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# the listed net on the next met1 track
sed -e 's/met1 ( 15870 3570 ) ( 16790 \* )/met1 ( 15870 3910 ) ( 16790 * )/' \
    -e 's/met1 ( 16790 3570 ) M1M2_PR/met1 ( 16790 3910 ) M1M2_PR/' \
    -e 's/met2 ( 16790 3570 ) ( \* 6630 )/met2 ( 16790 3910 ) ( * 6630 )/' \
    -e 's/li1 ( 15870 3570 ) L1M1_PR/li1 ( 15870 3910 ) L1M1_PR/' \
    "$here/start.def" > "$work/rerouted.def"

# a held net's wire one met2 track to the east
sed -e 's/met2 ( 11270 3230 ) ( \* 4590 )/met2 ( 11730 3230 ) ( * 4590 )/' \
    "$work/rerouted.def" > "$work/moved.def"

if cmp -s "$here/start.def" "$work/rerouted.def" || cmp -s "$work/rerouted.def" "$work/moved.def"; then
    echo "moved_wire: an edit of the case did not apply"
    exit 1
fi

python3 "$check" "$here/start.def" "$work/rerouted.def" "$here/nets.txt" > "$work/rerouted.log" 2>&1
rerouted=$?
python3 "$check" "$here/start.def" "$work/moved.def" "$here/nets.txt" > "$work/moved.log" 2>&1
moved=$?
sed 's/^/rerouted: /' "$work/rerouted.log"
sed 's/^/moved: /' "$work/moved.log"

if [ $rerouted != 0 ] || ! grep -q '^held_wiring: PASS' "$work/rerouted.log"; then
    echo "moved_wire: the rerouted copy did not pass (exit $rerouted)"
    exit 1
fi
if [ $moved != 1 ] || ! grep -q '^held_wiring: u_config/data: not listed, and differs in wiring$' "$work/moved.log" \
    || ! grep -q '^held_wiring: FAIL, nets at fault: 1$' "$work/moved.log"; then
    echo "moved_wire: the moved wire was not caught as it should be (exit $moved)"
    exit 1
fi
echo "moved_wire: fails as expected on u_config/data"

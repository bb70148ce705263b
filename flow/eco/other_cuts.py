#!/usr/bin/env python3
# For a start cell whose pin the router cannot reach again, the ECO's pins on
# its nets move to another start net that the patch proved to carry the
# same function. Prints "eco_move INST PIN {NETS}" lines for the next attempt
# (the first of the nets that the database still has is taken; with none,
# the net keeps its wiring).
#
# usage: other_cuts.py PATCH_CELLS_TCL START_CELL_NETS.txt AVOIDED.txt

import re
import sys


def main():
    patch_path, nets_path, avoided_path = sys.argv[1:4]
    blocked = {line.strip().replace("\\", "") for line in open(nets_path) if line.strip()}
    avoided = {line.strip() for line in open(avoided_path) if line.strip()} | blocked
    status = 0
    for line in open(patch_path):
        m = re.match(r"eco_pin \{(.*?)\} (\S+) \{start (.*)\}$", line.strip())
        if not m:
            continue
        inst, pin, options = m.group(1), m.group(2), re.findall(r"\{(.*?)\}", m.group(3))
        if not set(options) & blocked:
            continue
        others = [o for o in options if o not in avoided]
        print("eco_move {%s} %s {%s}" % (inst, pin, " ".join(others)))
    with open(avoided_path, "a") as stream:
        for name in sorted(blocked):
            stream.write(name + "\n")
    sys.exit(status)


if __name__ == "__main__":
    main()

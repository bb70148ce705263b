#!/usr/bin/env python3
# Lengths of the routed nets of a DEF, for the ECO's route bounds.
# usage: net_lengths.py START.def NETS.txt OUT.txt
# OUT gets "net length_um pins" for each net of NETS.txt that START routes:
# a net that a route takes up again should come back about as long as in
# the start layout (run E24: released 1.1 nets of 471 and 558 um came back
# 2,784 and 2,243 um long, round an SRAM column).
import re
import sys

def main():
    def_path, nets_path, out_path = sys.argv[1:4]
    wanted = set(n.replace("\\", "") for n in open(nets_path).read().split())
    text = open(def_path).read()
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    point = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+\S+|\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    out = []
    for block in re.split(r"\n\s*- ", nets)[1:]:
        name = block.split(None, 1)[0]
        if name.replace("\\", "") not in wanted:
            continue
        head = block.split("+ ROUTED", 1)
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head[0]))
        if len(head) < 2:
            continue
        length = 0
        last = None
        for m in point.finditer("+ ROUTED" + head[1]):
            if m.group(1) is None:
                last = None
                continue
            x = last[0] if m.group(1) == "*" else int(m.group(1))
            y = last[1] if m.group(2) == "*" else int(m.group(2))
            if last:
                length += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
        out.append("%s %.1f %d" % (name, length / 1000.0, pins))
    with open(out_path, "w") as f:
        f.write("\n".join(out) + ("\n" if out else ""))
    print("net_lengths: %d of %d nets routed in %s" % (len(out), len(wanted), def_path))

main()

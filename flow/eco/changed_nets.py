#!/usr/bin/env python3
# Nets of an ECO's DEF whose connections differ from the start DEF's, or
# that the start lacks, one name a line: the nets that the ECO routes.
#
# usage: changed_nets.py START.def ECO.def OUT.txt

import re
import sys


def connections(path):
    nets = {}
    inside = False
    name = None
    pins = []
    with open(path) as f:
        for line in f:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                pins = []
                text = text[2 + len(name) + 1:]
            if name is None:
                continue
            head = re.split(r"\s\+\s|;", " " + text, maxsplit=1)[0]
            pins.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
            if "+" in text or ";" in text:
                if name not in nets:
                    nets[name] = frozenset(pins)
                if ";" in text:
                    name = None
    return nets


def main():
    start_path, eco_path, out = sys.argv[1:4]
    start = connections(start_path)
    eco = connections(eco_path)
    changed = sorted(n for n, pins in eco.items() if start.get(n) != pins)
    with open(out, "w") as f:
        for name in changed:
            f.write(name + "\n")
    print("changed nets: %d of %d (new %d)" % (len(changed), len(eco), sum(1 for n in changed if n not in start)))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Nets of the start layout that the removed inverters drove (their Y pins):
# the unpair stage destroys them, so the held-wiring check lists them.
# usage: removed_nets.py START.def REMOVED_CELLS > nets.txt
import re
import sys


def main():
    def_path, removed_path = sys.argv[1:3]
    removed = {line.split()[1] for line in open(removed_path) if line.startswith("removed ")}
    text = open(def_path).read()
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    found = set()
    for block in re.split(r"\n\s*- ", nets)[1:]:
        name = block.split(None, 1)[0]
        head = block.split("+", 1)[0]
        for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if comp in removed and pin == "Y":
                found.add(name)
    if len(found) != len(removed):
        sys.exit("removed_nets: %d nets for %d removed inverters" % (len(found), len(removed)))
    for name in sorted(found):
        print(name)


if __name__ == "__main__":
    main()

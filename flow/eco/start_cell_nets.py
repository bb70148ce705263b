#!/usr/bin/env python3
# The changed nets on the pins of start cells (cells that the ECO did not
# add) in a list of cells, one name a line.
#
# usage: start_cell_nets.py ECO.def CELLS.txt CHANGED_NETS.txt ADDED_CELLS

import re
import sys


def main():
    def_path, cells_path, nets_path, added_path = sys.argv[1:5]
    added = {line.split()[1].replace("\\", "") for line in open(added_path) if line.startswith("added ")}
    cells = {line.strip().replace("\\", "") for line in open(cells_path) if line.strip()} - added
    changed = set(open(nets_path).read().split())
    text = open(def_path).read()
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    for block in re.split(r"\n\s*- ", nets)[1:]:
        name = block.split(None, 1)[0]
        if name not in changed:
            continue
        head = re.split(r"\s\+\s|;", block, maxsplit=1)[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if inst.replace("\\", "") in cells:
                print(name)
                break


if __name__ == "__main__":
    main()

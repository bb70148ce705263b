#!/usr/bin/env python3
# New cells next to the router's markers: each cell of the ECO within 3 um
# of a marker that names a routed net of that cell, or the cell itself.
# They move before the next attempt.
#
# Held nets in a marker of a routed net are written to RELEASE: the next
# attempt routes them too, since the held wiring left the router no legal
# way to the routed net's pin. Clock nets are never released.
#
# A marker between routed nets alone, with no new cell near it, releases
# the held nets of the start cells under it: on run R6's spared top a short
# of clock_leaf406_clock and spare_c0_q over the clock pin of a start flop
# stood through four seeds of the router, whose held nets left it no other
# way past that pin. Only the cells under the marker count, since a
# release of every held net within the reach above (35 nets) left the
# next route 73 markers among them.
#
# usage: marker_cells.py ECO.def DRC_REPORT CHANGED_NETS.txt ADDED_CELLS RELEASE > names.txt

import re
import sys

NEAR = 3000
# the widest start cells near markers (sdfxtp_1, 9.2 um) and the row height
UNDER_WIDTH = 10000
ROW = 2720


def main():
    def_path, drc_path, nets_path, cells_path, release_path = sys.argv[1:6]
    routed = set(open(nets_path).read().split())
    added = {line.split()[1].replace("\\", "") for line in open(cells_path) if line.startswith("added ")}
    markers = []
    text = open(drc_path).read()
    for m in re.finditer(r"srcs:(.*?)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        sources = m.group(1).split()
        box = [round(float(v) * 1000) for v in m.group(2, 3, 4, 5)]
        nets = {s[4:] for s in sources if s.startswith("net:") and s[4:] in routed}
        insts = {s[5:] for s in sources if s.startswith("inst:") and s[5:].replace("\\", "") in added}
        held = {s[4:] for s in sources if s.startswith("net:") and s[4:] not in routed}
        if nets or insts:
            markers.append((box, nets, insts, held))
    if not markers:
        sys.exit("marker_cells: no marker of a routed net or a new cell in %s" % drc_path)
    design = open(def_path).read()
    places = {}
    components = design[design.index("\nCOMPONENTS"):design.index("END COMPONENTS")]
    every = {}
    for m in re.finditer(r"- (\S+) \S+ .*?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)", components):
        every[m.group(1).replace("\\", "")] = (int(m.group(2)), int(m.group(3)))
        if m.group(1).replace("\\", "") in added:
            places[m.group(1).replace("\\", "")] = (int(m.group(2)), int(m.group(3)))
    pins = {}
    nets = design[design.index("\nNETS"):design.index("END NETS")]
    for block in re.split(r"\n\s*- ", nets)[1:]:
        name = block.split(None, 1)[0]
        head = re.split(r"\s\+\s|;", block, maxsplit=1)[0]
        pins[name] = [inst for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    release = set()
    for box, marker_nets, insts, held in markers:
        release |= held
    clocks = sorted(n for n in release if "clock" in n or "clk" in n)
    if clocks:
        sys.exit("marker_cells: a marker names the clock net %s, which stays held" % clocks[0])
    with open(release_path, "w") as stream:
        for name in sorted(release):
            stream.write(name + "\n")
    names = set()
    for box, marker_nets, insts, held in markers:
        names |= insts
        for net in marker_nets:
            for inst in pins.get(net, []):
                inst = inst.replace("\\", "")
                if inst not in places:
                    continue
                x, y = places[inst]
                if box[0] - NEAR - 20000 <= x <= box[2] + NEAR and box[1] - NEAR - 2720 <= y <= box[3] + NEAR:
                    names.add(inst)
    if not names and not release:
        near = set()
        for box, marker_nets, insts, held in markers:
            # a cell's origin at most UNDER_WIDTH left of the marker, in its row
            for inst, (x, y) in every.items():
                if box[0] - UNDER_WIDTH <= x <= box[2] and box[1] - ROW <= y <= box[3]:
                    near.add(inst)
        for name, insts in pins.items():
            if name in routed or "clock" in name or "clk" in name:
                continue
            if any(inst.replace("\\", "") in near for inst in insts):
                release.add(name)
        with open(release_path, "w") as stream:
            for name in sorted(release):
                stream.write(name + "\n")
    for name in sorted(names):
        print(name)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Free sites of an ECO's DEF that held wiring covers on li1 or met1: a new
# cell there has no pin access, since the held nets' wires stay where they
# are. Prints one "eco_hold X Y" line a site, near the new cells only.
#
# usage: covered_sites.py ECO.def CHANGED_NETS.txt CELL_LEF X_LO Y_LO X_HI Y_HI BAD_BOXES MODE > holders.tcl
# (the box around the new cells' start places, in DEF units; BAD_BOXES a
# file of boxes "x0 y0 x1 y1" where the router found no pin access, whose
# free sites are held too). MODE "pins" holds the sites where a cell's li1
# pins would lose their access; MODE "metal" every site under any held li1
# or met1 shape, for cells with met1 shapes of their own.

import collections
import re
import sys

# spacing and half a wire's width around each shape, in DEF units (nm)
HALO = 300
# only sites this far (nm) from the new cells' box are held
WINDOW = 250000
SITE = 460


def cell_sizes(lef):
    sizes = {}
    name = None
    for line in open(lef):
        m = re.match(r"MACRO (\S+)", line)
        if m:
            name = m.group(1)
        m = re.match(r"\s+SIZE\s+([\d.]+) BY\s+([\d.]+)", line)
        if m and name:
            sizes[name] = (round(float(m.group(1)) * 1000), round(float(m.group(2)) * 1000))
    return sizes


def main():
    path, nets_path, lef = sys.argv[1:4]
    x_lo, y_lo, x_hi, y_hi = (int(float(v)) for v in sys.argv[4:8])
    bad = [tuple(int(v) for v in line.split()) for line in open(sys.argv[8]) if line.strip()]
    mode = sys.argv[9]
    if mode not in ("pins", "metal"):
        sys.exit("covered_sites: mode is pins or metal")
    x_lo -= WINDOW
    y_lo -= WINDOW
    x_hi += WINDOW
    y_hi += WINDOW
    sizes = cell_sizes(lef)
    changed = set(open(nets_path).read().split())
    text = open(path).read()

    rows = []
    for m in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        site, x, y, count, step = m.groups()
        rows.append((int(y), int(x), int(count), int(step)))
    height = 2720

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    # sites taken by cells, fill left out, by row; a cell of several rows
    # takes each
    occupied = collections.defaultdict(set)
    pattern = r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \)"
    for m in re.finditer(pattern, components):
        name, master, x, y = m.groups()
        if master not in sizes or "__fill_" in master:
            continue
        x, y = int(x), int(y)
        w, h = sizes[master]
        for row_y in range(y, y + h, height):
            occupied[row_y].update(range(x // SITE, (x + w + SITE - 1) // SITE))

    # Held li1 and met1 shapes, by row. A vertical wire or a via over a site
    # can take the only access of a pin below it; a cell's pins are tall
    # enough to reach past one horizontal wire, but not past two.
    covered = collections.defaultdict(list)
    crossings = collections.defaultdict(lambda: collections.defaultdict(int))
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    for block in re.split(r"\n\s*- ", nets)[1:]:
        if block.split(None, 1)[0] in changed:
            continue
        for seg in re.finditer(r"(?:ROUTED|NEW) (met1|li1) (?:\d+ )?\( (-?\d+) (-?\d+)(?: \d+)? \)(?: \( (\S+) (\S+)(?: \d+)? \))?", block):
            layer, x0, y0, x1, y1 = seg.groups()
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 in (None, "*") else int(x1)
            y1 = y0 if y1 in (None, "*") else int(y1)
            left, right = min(x0, x1) - HALO, max(x0, x1) + HALO
            bottom, top = min(y0, y1) - HALO, max(y0, y1) + HALO
            if right < x_lo or left > x_hi or top < y_lo or bottom > y_hi:
                continue
            horizontal = y0 == y1 and x0 != x1 and mode == "pins"
            for row_y in range((bottom // height) * height, top + 1, height):
                if row_y + height <= bottom:
                    continue
                if horizontal:
                    for k in range(left // SITE, right // SITE + 1):
                        crossings[row_y][k] += 1
                else:
                    covered[row_y].append((left, right))
    for x0, y0, x1, y1 in bad:
        for row_y in range((y0 // height) * height, y1, height):
            if row_y + height > y0:
                covered[row_y].append((x0, x1 - 1))
    for row_y, counts in crossings.items():
        for k, n in counts.items():
            if n >= 2:
                covered[row_y].append((k * SITE, k * SITE))

    sites = 0
    for y, x0, count, step in rows:
        if y < y_lo or y > y_hi or y not in covered or step != SITE or x0 % SITE:
            continue
        taken = occupied[y]
        for left, right in covered[y]:
            first = max(0, (left - x0) // step)
            last = min(count - 1, (right - x0) // step)
            for k in range(first, last + 1):
                sx = x0 + k * step
                if sx < x_lo or sx > x_hi or sx // SITE in taken:
                    continue
                taken.add(sx // SITE)
                print("eco_hold %d %d" % (sx, y))
                sites += 1
    print("# %d covered free sites" % sites)


if __name__ == "__main__":
    main()

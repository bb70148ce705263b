#!/usr/bin/env python3
# Places an ECO's new cells on free sites near their targets, where the
# held 1.1 wiring may cover the site: the held signal nets whose li1 or
# met1 would meet the cell (its li1 anywhere, its pins' met1 access, or any
# met1 for a cell with met1 of its own) are listed to be routed again.
# A place costs its distance from the target plus a length for each net it
# releases, so that a cell stands next to its target at the price of a few
# nets rather than hundreds of um away (run E12: legalisation away from
# every covered site moved cells up to 574 um and their nets missed setup
# by up to 3 ns). Clock nets and long nets are never released.
#
# usage: release_place.py ECO.def CHANGED_NETS.txt TARGETS.txt OUT.tcl RELEASE.txt LEF...
# TARGETS: "name master x y" lines in DEF units; OUT.tcl: "eco_place name x y
# orient" lines; RELEASE.txt: the held nets to route again, one a line.

import collections
import os
import re
import sys

SITE = 460
HEIGHT = 2720
HALO = 300
# length that releasing one net costs, in DEF units (4 um). A released net
# is routed again among held wiring, and in run E13 a few released 1.1
# nets of about 1 mm came back up to twice as long, round an SRAM column:
# nets longer than LONG are never released for a gate. (A limit of 250 um,
# run E15, left no free place near many targets: cells and repair
# buffers went up to 420 um away, and setup fell to -8.4 ns.) A register,
# with met1 of its own over its whole width, may release any signal net.
NET_COST = 4000
LONG = 1000000
# Buffers from repair commands release only nets up to RELEASE_LONG_UM
# (environment): run E20, whose repair placement released 686 held nets of
# any length, left markers in its last route that four seeds did not clear.
if os.environ.get("RELEASE_LONG_UM"):
    LONG = int(float(os.environ["RELEASE_LONG_UM"]) * 1000)
# Nets of narrow 1.1 paths are never released: RELEASE_SLACKS names a file
# of "net slack_ns" lines (setup at ss on the start layout's sign-off
# parasitics, flow/eco/start_slacks.tcl), and a net under KEEP_SLACK stays
# held. In run E27 three released nets of a 1.1 path with 0.66 ns of slack
# got inverter pairs from the repair, and the path ended at -0.02 ns.
KEEP_SLACK = 0.8


def read_slacks():
    path = os.environ.get("RELEASE_SLACKS")
    if not path:
        return set()
    keep = set()
    for line in open(path):
        words = line.split()
        if len(words) == 2 and float(words[1]) < KEEP_SLACK:
            keep.add(words[0].replace("\\", ""))
    return keep


# first search radius; widened when no place is found
RADIUS = (60000, 200000, 600000)


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        in_obs = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "pins": collections.defaultdict(list), "met1": False}
                pin = None
                in_obs = False
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "PIN":
                pin = words[1]
                in_obs = False
            elif words[0] == "USE" and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                masters[name]["pins"].pop(pin, None)
                pin = "supply"
            elif words[0] == "OBS":
                in_obs = True
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer in ("li1", "met1"):
                box = tuple(round(float(v) * 1000) for v in words[1:5])
                if in_obs and layer == "met1":
                    masters[name]["met1"] = True
                elif pin and pin != "supply":
                    masters[name]["pins"][pin].append((layer, box))
                    if layer == "met1":
                        masters[name]["met1"] = True
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def parse_def(path, masters, changed, window):
    text = open(path).read()
    rows = []
    for m in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, orient, count, step = m.groups()
        rows.append((int(y), int(x), int(count), orient))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    occupied = collections.defaultdict(set)
    pattern = r"- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED|LOCKED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)"
    for m in re.finditer(pattern, components):
        name, master, x, y, orient = m.groups()
        x, y = int(x), int(y)
        if "__fill_" in master:
            continue
        if master not in masters or masters[master]["size"] is None:
            raise SystemExit("release_place: no size for %s" % master)
        w, h = masters[master]["size"]
        sites = range(x // SITE, (x + w + SITE - 1) // SITE)
        for row in rows:
            if y <= row[0] < y + h:
                occupied[row[0]].update(sites)

    # held li1 and met1 shapes of unchanged nets, in buckets of a row and
    # BUCKET of x: (x0, x1, y0, y1, layer, net)
    shapes = collections.defaultdict(list)
    clocks = set()
    lengths = collections.defaultdict(int)
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    token = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)|\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
                       r"|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(L1M1_\w+|M1M2_\w+)")
    for block in re.split(r"\n\s*- ", nets)[1:]:
        net = block.split(None, 1)[0]
        if net in changed:
            continue
        clock = "USE CLOCK" in block
        layer = None
        last = None
        for t in token.finditer(block):
            if t.group(1):
                layer = t.group(1)
                last = None
            elif t.group(2) is not None:
                x = last[0] if t.group(2) == "*" else int(t.group(2))
                y = last[1] if t.group(3) == "*" else int(t.group(3))
                if last:
                    lengths[net] += abs(x - last[0]) + abs(y - last[1])
                if layer in ("li1", "met1"):
                    a = last if last else (x, y)
                    add(shapes, window, layer, net, a[0], a[1], x, y)
                last = (x, y)
            elif t.group(4) is not None and last is not None and layer in ("li1", "met1"):
                dx0, dy0, dx1, dy1 = (int(t.group(i)) for i in range(4, 8))
                add(shapes, window, layer, net, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)
            elif t.group(8) and last is not None:
                # a via at the last point: pads on li1 and met1, or on met1
                if t.group(8).startswith("L1M1"):
                    add(shapes, window, "li1", net, last[0], last[1], last[0], last[1])
                add(shapes, window, "met1", net, last[0], last[1], last[0], last[1])
        if clock:
            clocks.add(net)
    # nets that are never released: clock nets, long nets and nets of
    # narrow 1.1 paths; a register, with met1 of its own, releases any other
    keep = read_slacks()
    narrow = {net for net in lengths if net.replace("\\", "") in keep}
    fixed = clocks | narrow | {net for net, length in lengths.items() if length > LONG}
    return rows, occupied, shapes, fixed, clocks | narrow


BUCKET = 10000


def add(shapes, window, layer, net, x0, y0, x1, y1):
    # a wire's half width and the spacing rule around it
    left, right = min(x0, x1) - HALO - 170, max(x0, x1) + HALO + 170
    bottom, top = min(y0, y1) - HALO - 170, max(y0, y1) + HALO + 170
    if right < window[0] or left > window[2] or top < window[1] or bottom > window[3]:
        return
    shape = (left, right, bottom, top, layer, net)
    for row_y in range((bottom // HEIGHT) * HEIGHT, top + 1, HEIGHT):
        for b in range(left // BUCKET, right // BUCKET + 1):
            shapes[(row_y, b)].append(shape)


def overlaps(a, b):
    return a[0] < b[1] and b[0] < a[1] and a[2] < b[3] and b[2] < a[3]


def blocking(master, x, y, orient, shapes):
    """Held nets that a cell at (x, y) would meet."""
    w, h = master["size"]
    cell = (x, x + w, y, y + h)
    pins = []
    for pin_boxes in master["pins"].values():
        for layer, (a, b, c, d) in pin_boxes:
            b_lo, b_hi = (h - d, h - b) if orient == "FS" else (b, d)
            pins.append((x + a, x + c, y + b_lo, y + b_hi))
    found = set()
    seen = set()
    for row_y in range(((y - HALO) // HEIGHT) * HEIGHT, y + h + HALO + 1, HEIGHT):
        for b in range(x // BUCKET, (x + w) // BUCKET + 1):
            for shape in shapes.get((row_y, b), ()):
                if id(shape) in seen:
                    continue
                seen.add(id(shape))
                if not overlaps(shape, cell):
                    continue
                if shape[4] == "li1" or master["met1"] or any(overlaps(shape, p) for p in pins):
                    found.add(shape[5])
    return found


def main():
    def_path, nets_path, targets_path, out_path, release_path = sys.argv[1:6]
    masters = read_lefs(sys.argv[6:])
    changed = set(open(nets_path).read().split())
    targets = [line.split() for line in open(targets_path) if line.strip()]
    if not targets:
        raise SystemExit("release_place: no targets")
    xs = [int(float(t[2])) for t in targets]
    ys = [int(float(t[3])) for t in targets]
    window = (min(xs) - RADIUS[-1], min(ys) - RADIUS[-1], max(xs) + RADIUS[-1], max(ys) + RADIUS[-1])
    rows, occupied, shapes, fixed, clocks = parse_def(def_path, masters, changed, window)
    by_y = collections.defaultdict(list)
    for y, x0, count, orient in rows:
        by_y[y].append((x0, count, orient))
    # places that a route found without pin access (RELEASE_AVOID: boxes
    # "x0 y0 x1 y1"), kept free
    if os.environ.get("RELEASE_AVOID") and os.path.exists(os.environ["RELEASE_AVOID"]):
        for line in open(os.environ["RELEASE_AVOID"]):
            if not line.strip():
                continue
            x0, y0, x1, y1 = (int(float(v)) for v in line.split()[:4])
            for y in by_y:
                if y0 < y + HEIGHT and y < y1:
                    occupied[y].update(range(x0 // SITE, (x1 + SITE - 1) // SITE))
    released = set()
    out = []
    worst = 0
    for name, master_name, tx, ty in targets:
        tx, ty = int(float(tx)), int(float(ty))
        master = masters[master_name]
        w, h = master["size"]
        if h != HEIGHT:
            raise SystemExit("release_place: %s is not one row tall" % master_name)
        sites = (w + SITE - 1) // SITE
        best = None
        for radius in RADIUS:
            for y in sorted(by_y, key=lambda v: abs(v - ty)):
                dy = abs(y - ty)
                if dy > radius:
                    break
                if best and dy >= best[0]:
                    break
                taken = occupied[y]
                for x0, count, orient in by_y[y]:
                    first = max(0, (tx - radius - x0) // SITE)
                    last = min(count - sites, (tx + radius - x0) // SITE)
                    k = first
                    while k <= last:
                        x = x0 + k * SITE
                        dx = abs(x - tx)
                        if best and dx + dy >= best[0]:
                            k += 1
                            continue
                        if any((x // SITE) + j in taken for j in range(sites)):
                            k += 1
                            continue
                        nets = blocking(master, x, y, orient, shapes)
                        if nets & (fixed if not master["met1"] else clocks):
                            k += 1
                            continue
                        cost = dx + dy + NET_COST * len(nets - released)
                        if best is None or cost < best[0]:
                            best = (cost, x, y, orient, nets, dx + dy)
                        k += 1
            if best:
                break
        if best is None:
            raise SystemExit("release_place: no free site for %s near (%d, %d)" % (name, tx, ty))
        cost, x, y, orient, nets, distance = best
        occupied[y].update(range(x // SITE, x // SITE + sites))
        released |= nets
        worst = max(worst, distance)
        out.append("eco_place {%s} %d %d %s" % (name, x, y, "R0" if orient == "N" else "MX"))
    with open(out_path, "w") as f:
        f.write("\n".join(out) + "\n")
    with open(release_path, "w") as f:
        for net in sorted(released):
            f.write(net + "\n")
    print("release_place: %d cells placed, largest distance %.1f um, %d held nets to route again" % (
        len(out), worst / 1000.0, len(released)))


if __name__ == "__main__":
    main()

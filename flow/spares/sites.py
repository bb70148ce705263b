#!/usr/bin/env python3
# Plans the spare clusters of a level on its routed start layout: free
# sites, cluster centres by reach, each cluster's cells on those sites, and
# each spare flop beside its reference register. Writes the place stage's
# commands (plan.tcl) and the plan's table (clusters.txt).
#
# usage: sites.py START.def CELL_LEF REFERENCES SETTINGS SLACKS OUT_FOLDER
# SETTINGS: lines "key value": reach_um, channels (0 or 1), macro_lef
# SLACKS: the start's setup slack at ss by net (start_slacks.tcl)

import collections
import math
import os
import re
import sys

import numpy

SITE = 460
ROW = 2720
# held li1 and met1 shapes keep this far (nm) from a spare: half a wire's
# width and the spacing rule
HALO = 300
# a cluster's cells lie within this distance of its centre (nm)
SPREAD = 25000
# a spare flop stands at most this far from its reference (nm, Manhattan)
FLOP_REACH = 40000
# a cluster's gates stand at most this far from its centre (nm, Manhattan)
GATE_REACH = 25000
# first choice: a reference with a free place this near (nm, Manhattan)
FLOP_NEAR = 15000
# ... among the references this near the cluster's centre (nm)
NEAR_FIRST = 200000
# a reference's chain successor stands at most this far from it (nm)
JOINT_REACH = 60000
# a channel cluster's window lies this near its place along the channel (nm)
WINDOW_REACH = 120000
# a flop farther than this from its cluster's tie cell has its own (nm)
FLOP_TIE_REACH = 50000
GRID = 20000

# One cluster: name type, cell, count, and the tie of each input.
CLUSTER = [
    ("mux2", "sky130_fd_sc_hd__mux2_1", {"A0": "lo", "A1": "lo", "S": "lo"}),
    ("xor2", "sky130_fd_sc_hd__xor2_1", {"A": "lo", "B": "lo"}),
    ("buf", "sky130_fd_sc_hd__buf_4", {"A": "lo"}),
    ("nor2b", "sky130_fd_sc_hd__nor2b_1", {"A": "lo", "B_N": "hi"}),
    ("a21oi", "sky130_fd_sc_hd__a21oi_1", {"A1": "lo", "A2": "lo", "B1": "lo"}),
    ("o21ai", "sky130_fd_sc_hd__o21ai_1", {"A1": "lo", "A2": "lo", "B1": "hi"}),
    ("nand2", "sky130_fd_sc_hd__nand2_1", {"A": "hi", "B": "hi"}),
    ("nor2", "sky130_fd_sc_hd__nor2_1", {"A": "lo", "B": "lo"}),
    ("inv", "sky130_fd_sc_hd__inv_2", {"A": "lo"}),
]
FLOP = "sky130_fd_sc_hd__sdfrtp_1"
TIE = "sky130_fd_sc_hd__conb_1"

# cells that are not the level's logic, for reach
NOT_LOGIC = re.compile(r"__(fill|tapvpwrvgnd|decap|diode|conb|clkbuf|clkinv|sdlclkp|clkdlybuf)")


def cell_sizes(path):
    sizes = {}
    name = None
    for line in open(path):
        m = re.match(r"MACRO (\S+)", line)
        if m:
            name = m.group(1)
        m = re.match(r"\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if m and name:
            sizes[name] = (round(float(m.group(1)) * 1000), round(float(m.group(2)) * 1000))
    return sizes


def section(text, name):
    start = text.find("\n" + name + " ")
    end = text.find("\nEND " + name, start)
    if start < 0 or end < 0:
        sys.exit("sites: no %s section in the DEF" % name)
    return text[start:end]


def lower_vias(text):
    """Vias with an li1 or met1 shape: the kit's and the DEF's own."""
    names = set()
    if "\nVIAS " in text:
        for block in re.split(r"\n\s*- ", section(text, "VIAS"))[1:]:
            if re.search(r"\b(li1|met1)\b", block) or re.search(r"\+ LAYERS li1|\+ LAYERS met1", block):
                names.add(block.split(None, 1)[0])
    return names


def held_shapes(text):
    """Boxes (nm) of every regular net's li1 and met1 wires, vias and
    patches, grown by the halo, with their nets; and the clock nets."""
    own_vias = lower_vias(text)
    boxes = []
    nets = section(text, "NETS")
    clocks = set()
    for block in re.split(r"\n\s*- ", nets)[1:]:
        net = block.split(None, 1)[0]
        if re.search(r"\+ USE CLOCK\b", block):
            clocks.add(net)
        for statement in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+", block)[1:]:
            tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
            layer = tokens[0]
            points = []
            i = 1
            while i < len(tokens):
                token = tokens[i]
                if token == "(":
                    close = tokens.index(")", i)
                    values = tokens[i + 1:close]
                    last = [p for p in points if p != "RECT"]
                    if "*" in values[:2] and not last:
                        sys.exit("sites: a wire starts with '*' in: %s" % statement[:200])
                    x = last[-1][0] if values[0] == "*" else int(values[0])
                    y = last[-1][1] if values[1] == "*" else int(values[1])
                    if points and points[-1] == "RECT":
                        points.pop()
                        x0, y0 = points[-1]
                        dx0, dy0, dx1, dy1 = (int(v) for v in values)
                        if layer in ("li1", "met1"):
                            boxes.append((x0 + dx0 - HALO, y0 + dy0 - HALO, x0 + dx1 + HALO, y0 + dy1 + HALO, net))
                        i = close + 1
                        continue
                    points.append((x, y))
                    i = close + 1
                    continue
                if token == "RECT":
                    points.append("RECT")
                elif token in (";", "+"):
                    break
                elif token in ("MASK", "TAPERRULE", "STYLE"):
                    i += 1
                elif token in ("TAPER", "VIRTUAL"):
                    pass
                elif re.match(r"^[A-Za-z]", token) and points:
                    # a via at the last point
                    x, y = points[-1]
                    if token.startswith(("L1M1", "M1M2")) or token in own_vias:
                        boxes.append((x - 300 - HALO, y - 300 - HALO, x + 300 + HALO, y + 300 + HALO, net))
                i += 1
            if layer not in ("li1", "met1"):
                continue
            points = [p for p in points if p != "RECT"]
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                boxes.append((min(x0, x1) - HALO, min(y0, y1) - HALO, max(x0, x1) + HALO, max(y0, y1) + HALO, net))
            if len(points) == 1:
                x, y = points[0]
                boxes.append((x - HALO, y - HALO, x + HALO, y + HALO, net))
    return boxes, clocks


class Layout:
    def __init__(self, path, sizes):
        text = open(path).read()
        self.rows = {}
        for m in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            x, y, orient, count, step = m.groups()
            if int(step) != SITE:
                sys.exit("sites: row at %s has a step of %s" % (y, step))
            self.rows[int(y)] = (int(x), int(count), orient)
        components = section(text, "COMPONENTS")
        self.cells = []
        self.fill = collections.defaultdict(set)
        pattern = r"^\s*- (\S+) (\S+)\s.*?\+ (PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
        for m in re.finditer(pattern, components, re.M):
            name, master, status, x, y, orient = m.groups()
            x, y = int(x), int(y)
            if master not in sizes:
                continue
            w, h = sizes[master]
            if "__fill_" in master:
                self.fill[y].update(range(x // SITE, (x + w) // SITE))
            else:
                self.cells.append((name, master, x, y, w, h))
        self.free = collections.defaultdict(set)
        for y, sites in self.fill.items():
            self.free[y] = set(sites)
        # the nets over each fill site
        self.over = collections.defaultdict(set)
        boxes, self.clocks = held_shapes(text)
        for x0, y0, x1, y1, net in boxes:
            for row_y in range((y0 // ROW) * ROW, y1 + 1, ROW):
                if row_y + ROW <= y0 or row_y not in self.fill:
                    continue
                for k in range(x0 // SITE, x1 // SITE + 1):
                    if k in self.fill[row_y]:
                        self.free[row_y].discard(k)
                        self.over[(row_y, k)].add(net)
        self.covered = len(self.over)
        self.macros = [(name, x, y, w, h) for name, master, x, y, w, h in self.cells if h > ROW * 4]

    def runs(self):
        """Free runs of sites: (y, first site, last site + 1)."""
        out = []
        for y, sites in self.free.items():
            for k in sorted(sites):
                if k - 1 not in sites:
                    end = k
                    while end in sites:
                        end += 1
                    out.append((y, k, end))
        return out


def logic_cells(layout):
    return [(name, x, y) for name, master, x, y, w, h in layout.cells if h <= ROW * 4 and not NOT_LOGIC.search(master)]


def unit_of(name):
    name = name.replace("\\", "")
    return name.split("/", 1)[0] if "/" in name else "top"


def cover(logic, layout, reach, need_sites, initial=()):
    """Greedy cover: centres on a grid where a cluster's gates fit, each
    taking the most logic cells not yet within reach."""
    xs = numpy.array([x for _, x, _ in logic], dtype=float)
    ys = numpy.array([y for _, _, y in logic], dtype=float)
    # free sites near each grid point
    density = collections.Counter()
    for y, first, end in layout.runs():
        for k in range(first, end):
            density[(k * SITE // GRID, y // GRID)] += 1
    candidates = []
    for (gx, gy), _ in density.items():
        near = sum(density.get((gx + i, gy + j), 0) for i in (-1, 0, 1) for j in (-1, 0, 1))
        if near >= need_sites:
            candidates.append(((gx + 0.5) * GRID, (gy + 0.5) * GRID))
    if not candidates:
        sys.exit("sites: no grid point has free sites for a cluster")
    # counts of uncovered cells on the grid, convolved with a disc of the
    # reach, give each grid point's gain
    width = int(max(xs.max(), max(c[0] for c in candidates)) // GRID) + 1
    height = int(max(ys.max(), max(c[1] for c in candidates)) // GRID) + 1
    span = int(reach // GRID) + 1
    shape = (width + 2 * span + 1, height + 2 * span + 1)
    offsets = numpy.arange(-span, span + 1)
    disc = ((offsets[:, None] ** 2 + offsets[None, :] ** 2) * GRID * GRID <= (reach - SPREAD) ** 2).astype(float)
    kernel = numpy.zeros(shape)
    kernel[:2 * span + 1, :2 * span + 1] = disc
    kernel_f = numpy.fft.rfft2(kernel)
    allowed = numpy.zeros((width, height), dtype=bool)
    for x, y in candidates:
        allowed[int(x // GRID), int(y // GRID)] = True
    uncovered = numpy.ones(len(xs), dtype=bool)
    centres = []
    radius = reach - SPREAD
    for px, py in initial:
        uncovered &= (xs - px) ** 2 + (ys - py) ** 2 > radius * radius
    while uncovered.any():
        counts = numpy.zeros(shape)
        numpy.add.at(counts, ((xs[uncovered] // GRID).astype(int), (ys[uncovered] // GRID).astype(int)), 1)
        gain = numpy.fft.irfft2(numpy.fft.rfft2(counts) * kernel_f, s=shape)[span:span + width, span:span + height]
        gain[~allowed] = 0
        gx, gy = numpy.unravel_index(numpy.argmax(gain), gain.shape)
        if gain[gx, gy] < 0.5:
            break
        px, py = (gx + 0.5) * GRID, (gy + 0.5) * GRID
        centres.append((px, py, "reach"))
        # the cells that the disc counted, bin by bin, as the gain did
        bx = xs // GRID - gx
        by = ys // GRID - gy
        uncovered &= (bx ** 2 + by ** 2) * GRID * GRID > radius * radius
    # a centre whose cells all lie within reach of others goes
    if centres:
        px = numpy.array([c[0] for c in centres])
        py = numpy.array([c[1] for c in centres])
        inside = ((xs[:, None] - px[None, :]) ** 2 + (ys[:, None] - py[None, :]) ** 2) <= (radius + GRID) ** 2
        keep = numpy.ones(len(centres), dtype=bool)
        for i in numpy.argsort(inside.sum(axis=0)):
            others = inside[:, keep].sum(axis=1) - inside[:, i]
            if not (inside[:, i] & (others == 0)).any():
                keep[i] = False
        centres = [c for c, k in zip(centres, keep) if k]
    # where the cells beyond reach lie, by 200 um square
    places = collections.Counter(zip((xs[uncovered] // 200000).astype(int) * 200, (ys[uncovered] // 200000).astype(int) * 200))
    for (x, y), count in sorted(places.items(), key=lambda item: -item[1])[:8]:
        print("sites: %d logic cells beyond reach in the square at (%d, %d) um" % (count, x, y))
    return centres, int(numpy.count_nonzero(uncovered))


def channels(layout):
    """Channels between SRAM rows within each bank column: (x0, y0, x1, y1)."""
    columns = collections.defaultdict(list)
    for name, x, y, w, h in layout.macros:
        if "sram" in name or "u_bank" in name:
            columns[(x, w)].append((y, h))
    out = []
    for (x, w), rows in sorted(columns.items()):
        rows.sort()
        for (y0, h0), (y1, _) in zip(rows, rows[1:]):
            out.append((x, y0 + h0, x + w, y1))
    return out


def main():
    def_path, lef_path, refs_path, settings_path, slacks_path, out = sys.argv[1:7]
    settings = dict(line.split(None, 1) for line in open(settings_path) if line.strip() and not line.startswith("#"))
    reach = float(settings["reach_um"]) * 1000
    sizes = cell_sizes(lef_path)
    for path in settings.get("macro_lef", "").split():
        sizes.update(cell_sizes(path))
    layout = Layout(def_path, sizes)
    runs = layout.runs()
    print("sites: %d free sites in %d runs, %d fill sites under held li1 or met1" % (
        sum(e - f for _, f, e in runs), len(runs), layout.covered))

    gate_sites = sum(sizes[cell][0] // SITE for _, cell, _ in CLUSTER) + sizes[TIE][0] // SITE + 2
    logic = logic_cells(layout)

    # Channels between SRAM rows: clusters about 400 um apart along each.
    # The read channels' fill lies under held met1 almost everywhere, so a
    # cluster there takes the row window whose covering nets are fewest and
    # may all be released: no clock net, none of a path under 0.8 ns of
    # setup slack at ss. They are routed again within their length bounds.
    windows = []
    released = set()
    if settings.get("channels", "0").strip() == "1":
        slacks = {}
        for line in open(slacks_path):
            name, value = line.split()
            slacks[name.replace("\\", "")] = float(value)

        def releasable(net):
            return net not in layout.clocks and slacks.get(net.replace("\\", ""), 9.0) >= 0.8

        used = set()
        pitch = float(settings.get("channel_pitch_um", "400")) * 1000
        for x0, y0, x1, y1 in channels(layout):
            parts = max(1, math.ceil((x1 - x0) / pitch))
            for i in range(parts):
                px = x0 + (x1 - x0) * (i + 0.5) / parts
                py = (y0 + y1) / 2
                best = None
                for row_y, sites in layout.fill.items():
                    if row_y < y0 or row_y + ROW > y1:
                        continue
                    for k in range(int((px - WINDOW_REACH) // SITE), int((px + WINDOW_REACH) // SITE)):
                        window = range(k, k + gate_sites)
                        if not all(j in sites and (row_y, j) not in used for j in window):
                            continue
                        nets = set()
                        for j in window:
                            nets |= layout.over.get((row_y, j), set())
                        if not all(releasable(n) for n in nets):
                            continue
                        # fewest released nets first, then nearest (run T8,
                        # which weighed a net as 30 um of distance, released
                        # four nets that no route of the channel could part)
                        score = (len(nets), abs(k * SITE - px) + abs(row_y - py))
                        if best is None or score < best[0]:
                            best = (score, row_y, k, nets)
                if best is None:
                    print("sites: no window in the channel at (%.0f, %.0f) um" % (px / 1000, py / 1000))
                    continue
                _, row_y, k, nets = best
                used.update((row_y, j) for j in range(k, k + gate_sites))
                windows.append((row_y, k))
                released |= nets
        print("sites: %d clusters in the channels between SRAM rows, %d held nets over them released" % (len(windows), len(released)))

    initial = [((k + gate_sites / 2) * SITE, row_y + ROW / 2) for row_y, k in windows]
    centres, left = cover(logic, layout, reach, 2 * gate_sites, initial)
    centres = [(x, y, "channel") for x, y in initial] + centres
    print("sites: %d clusters for a reach of %.0f um over %d logic cells" % (len(centres), reach / 1000, len(logic)))
    if left:
        print("sites: %d logic cells beyond reach of any place with free sites" % left)

    print("sites: %d clusters of %d spares: %d spares" % (len(centres), len(CLUSTER) + 1, len(centres) * (len(CLUSTER) + 1)))

    os.makedirs(out, exist_ok=True)
    plan = open(os.path.join(out, "plan.tcl"), "w")
    table = open(os.path.join(out, "clusters.txt"), "w")
    plan.write("# generated by flow/spares/sites.py; do not edit\n")
    table.write("# generated by flow/spares/sites.py: cluster, centre x y (um), kind, cells, reference, flop distance (um)\n")

    free = {y: set(sites) for y, sites in layout.free.items()}

    def take(y, first, width):
        for k in range(first, first + width):
            free[y].discard(k)

    def place_near(cx, cy, width, limit, pad=0):
        """The free place of `width` sites (with `pad` free sites each side)
        nearest a point, within `limit` (nm, Manhattan)."""
        best = None
        for row_y in range(int((cy - limit) // ROW) * ROW, int(cy + limit) + ROW, ROW):
            if row_y not in free:
                continue
            dy = abs(row_y - cy)
            if dy > limit:
                continue
            sites = free[row_y]
            k0 = int((cx - limit) // SITE)
            k1 = int((cx + limit) // SITE)
            for k in range(k0, k1 + 1):
                if all((k + j) in sites for j in range(-pad, width + pad)):
                    d = abs(k * SITE - cx) + dy
                    if d <= limit and (best is None or d < best[0]):
                        best = (d, row_y, k)
        return best

    # references: free-running core_clk leaves, slack as planned, one
    # spare a reference, chains kept level
    places = {name.replace("\\", ""): (x, y) for name, master, x, y, w, h in layout.cells}
    # A leaf's clock slew at tt in the start, where the settings give a
    # limit: the spare's pin and the leaf's new wire add up to 56 ps once
    # routed (run U8), so a leaf over the limit takes no spare.
    leaf_slews = {}
    slew_limit = float(settings.get("leaf_slew_limit_ps", "inf"))
    if "leaf_slews" in settings:
        for line in open(settings["leaf_slews"].strip()):
            if line.strip() and not line.startswith("#"):
                net, slew = line.split()
                leaf_slews[net.replace("\\", "")] = float(slew)
    slow_leaves = 0
    references = []
    for line in open(refs_path):
        f = line.split()
        # name x y chain next setup hold clock_net driver gated clocks next_clock
        fields = re.findall(r"\{(?:[^{}]|\{[^}]*\})*\}|\S+", line)
        name, x, y, chain, nxt, setup, hold, leaf, driver, gated, clocks = fields[:11]
        loads = set(re.findall(r"\{[^}]*\}|\S+", fields[12].strip("{}"))) if len(fields) > 12 else set()
        name = name.strip("{}")
        setup = float("inf") if setup == "INF" else float(setup)
        hold = float("inf") if hold == "INF" else float(hold)
        # synchroniser stages keep their Q nets to themselves
        if gated != "0" or clocks != "core_clk" or setup < 0.8 or hold < 0.15 or "sync_stage" in name:
            continue
        # the chain joint that the spare splits stays short, so its Q net
        # stays local (run T2: a 150 um joint in the east strip could not
        # be routed past the held wiring)
        following = places.get(nxt.strip("{}").replace("\\", ""))
        if following is None or abs(following[0] - int(x)) + abs(following[1] - int(y)) > JOINT_REACH:
            continue
        # a joint net of few loads, routed again whole, stays simple (run
        # T3: two joint nets of six and four loads met at one cell's pins
        # and no router seed parted them)
        if len(loads) > 4:
            continue
        leaf_net = leaf.strip("{}").replace("\\", "")
        if leaf_slews and leaf_net not in leaf_slews:
            sys.exit("sites: no clock slew for leaf %s in %s" % (leaf_net, settings["leaf_slews"].strip()))
        if leaf_slews.get(leaf_net, 0.0) > slew_limit:
            slow_leaves += 1
            continue
        references.append((name, int(x), int(y), int(chain), nxt.strip("{}"), leaf.strip("{}"), loads))
    print("sites: %d reference candidates, %d more on leaves over %g ps at tt" % (len(references), slow_leaves, slew_limit))
    used_references = set()
    used_successors = set()
    used_loads = set()
    chain_adds = collections.Counter()
    chains = sorted({r[3] for r in references})

    tie_sites = sizes[TIE][0] // SITE
    flop_sites = sizes[FLOP][0] // SITE
    for k, (cx, cy, kind) in enumerate(centres):
        cells = [("spare_c%d_%s_0" % (k, short), cell, ties) for short, cell, ties in CLUSTER]
        placed = []
        window = windows[k] if kind == "channel" else None
        for name, cell, ties in [("spare_c%d_tie" % k, TIE, None)] + cells:
            width = sizes[cell][0] // SITE
            pad = 1 if cell == TIE else 0
            if window:
                # a channel cluster fills its window from the left
                row_y, first = window
                spot = (0, row_y, first + pad)
                window = (row_y, first + width + 2 * pad)
                for j in range(first, first + width + 2 * pad):
                    free.setdefault(row_y, set()).add(j)
            else:
                # a gate that finds no place near the centre goes a little further
                spot = place_near(cx, cy, width, GATE_REACH, pad) or place_near(cx, cy, width, 2 * GATE_REACH, pad)
            if spot is None:
                sys.exit("sites: no free place for %s within %d um of (%.1f, %.1f)" % (name, 2 * GATE_REACH // 1000, cx / 1000, cy / 1000))
            _, row_y, first = spot
            take(row_y, first - pad, width + 2 * pad)
            if cell == TIE:
                tie_x, tie_y = first * SITE, row_y
            orient = layout.rows[row_y][2]
            plan.write("spare_cell %s %s %d %d %s\n" % (name, cell, first * SITE, row_y, orient))
            if ties:
                for pin, level in ties.items():
                    plan.write("spare_tie %s %s spare_c%d_%s\n" % (name, pin, k, level))
            placed.append(name)
        # flop: nearest reference to the centre on a chain that is not ahead
        lowest = min(chain_adds[c] for c in chains)
        order = sorted(references, key=lambda r: abs(r[1] - cx) + abs(r[2] - cy))
        flop = None
        # chains stay within two of each other at each level where a
        # reference allows it
        # A reference with a free place for the flop close by comes first:
        # the leaf's new wire is then short (run T9: leaves that gained up
        # to 40 um came back 30 to 120 um longer, and one reached 159.7 ps
        # of clock slew at tt).
        tries = [(near, slack, r) for near in (FLOP_NEAR, FLOP_REACH) for slack in (1, 3) for r in order]
        # Then on any chain: on the top of run U7 no chain within three of
        # the lowest had a reference left for cluster 68.
        tries += [(FLOP_REACH, len(references), r) for r in order]
        for near, slack, (name, rx, ry, chain, nxt, leaf, loads) in tries:
            if flop is not None:
                break
            if near == FLOP_NEAR and abs(rx - cx) + abs(ry - cy) > NEAR_FIRST:
                continue
            if name in used_references or name in used_successors or nxt in used_references:
                continue
            # no two joint nets share a load cell
            if loads & used_loads:
                continue
            if chain_adds[chain] > lowest + slack:
                continue
            spot = place_near(rx, ry, flop_sites, near)
            if spot is None:
                continue
            distance, row_y, first = spot
            take(row_y, first, flop_sites)
            flop = "spare_c%d_flop_0" % k
            plan.write("spare_cell %s %s %d %d %s\n" % (flop, FLOP, first * SITE, row_y, layout.rows[row_y][2]))
            # A flop away from its cluster takes a tie cell of its own, so
            # that no tie net runs across the die.
            suffix = ""
            fx, fy = first * SITE, row_y
            if abs(fx - tie_x) + abs(fy - tie_y) > FLOP_TIE_REACH:
                suffix = "_1"
                tie = place_near(fx, fy, tie_sites, GATE_REACH, 1) or place_near(fx, fy, tie_sites, 2 * GATE_REACH, 1)
                if tie is None:
                    sys.exit("sites: no free place for spare_c%d_tie_1 near its flop" % k)
                _, tie_row, tie_first = tie
                take(tie_row, tie_first - 1, tie_sites + 2)
                plan.write("spare_cell spare_c%d_tie_1 %s %d %d %s\n" % (k, TIE, tie_first * SITE, tie_row, layout.rows[tie_row][2]))
            plan.write("spare_tie %s D spare_c%d_lo%s\n" % (flop, k, suffix))
            plan.write("spare_tie %s RESET_B spare_c%d_hi%s\n" % (flop, k, suffix))
            plan.write("spare_flop %s {%s} spare_c%d_q\n" % (flop, name, k))
            used_references.add(name)
            used_successors.add(nxt)
            used_loads |= loads
            chain_adds[chain] += 1
            placed.append(flop)
            table.write("%d %.1f %.1f %s %d {%s} %.1f %.1f\n" % (k, cx / 1000, cy / 1000, kind, len(placed) + 1, name,
                        distance / 1000, (abs(rx - cx) + abs(ry - cy)) / 1000))
        if flop is None:
            sys.exit("sites: no reference for the flop of cluster %d" % k)
    plan.close()
    table.close()
    with open(os.path.join(out, "release.txt"), "w") as stream:
        for net in sorted(released):
            stream.write(net + "\n")
    # the channel clusters' gates, whose open outputs the routes of the
    # released nets must leave free
    with open(os.path.join(out, "keep_free.txt"), "w") as stream:
        for k in range(len(windows)):
            for short, _, _ in CLUSTER:
                stream.write("spare_c%d_%s_0\n" % (k, short))
    print("sites: chain additions %s" % " ".join("%d:%d" % (c, chain_adds[c]) for c in chains))


if __name__ == "__main__":
    main()

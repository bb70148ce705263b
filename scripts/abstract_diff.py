#!/usr/bin/env python3
# Compares two abstracts (LEF) of one block: its size, each pin's shapes,
# and the obstructions of each layer as regions (klayout's Region merges
# them, so a different cutting of the same area is no change). Exits 1 when
# the size or a pin differs, or when a layer's obstructions change outside
# the layers given with --may-change.
# usage: $PYTHON_EXE scripts/abstract_diff.py OLD.lef NEW.lef [--may-change met2 ...]
import re
import sys

import klayout.db as db


def read(path):
    text = open(path).read()
    size = re.search(r"\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text)
    if not size:
        sys.exit("abstract_diff: no SIZE in %s" % path)
    pins = {}
    for m in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        pins[m.group(1)] = " ".join(m.group(2).split())
    if "\n  OBS" not in text:
        sys.exit("abstract_diff: no OBS in %s" % path)
    obs = text[text.index("\n  OBS"):]
    obs = obs[:obs.index("\n  END")]
    regions = {}
    layer = None
    for line in obs.splitlines():
        m = re.match(r"\s+LAYER (\S+)", line)
        if m:
            layer = m.group(1)
            regions.setdefault(layer, db.Region())
            continue
        m = re.match(r"\s+RECT\s+(\S+) (\S+) (\S+) (\S+)", line)
        if m:
            x0, y0, x1, y1 = (int(round(float(v) * 1000)) for v in m.groups())
            regions[layer].insert(db.Box(x0, y0, x1, y1))
        elif line.strip() and line.strip() != "OBS" and not line.strip().startswith("END"):
            sys.exit("abstract_diff: unread obstruction line in %s: %s" % (path, line.strip()))
    for region in regions.values():
        region.merge()
    return size.groups(), pins, regions


def main():
    args = sys.argv[1:]
    if len(args) < 2:
        sys.exit(__doc__ if __doc__ else "usage: abstract_diff.py OLD.lef NEW.lef [--may-change LAYER ...]")
    old_path, new_path = args[:2]
    may_change = set(args[3:]) if args[2:3] == ["--may-change"] else set()
    old_size, old_pins, old_obs = read(old_path)
    new_size, new_pins, new_obs = read(new_path)
    status = 0
    if old_size != new_size:
        print("FAIL size: %s by %s, was %s by %s" % (new_size + old_size))
        status = 1
    else:
        print("PASS size: %s by %s um" % new_size)
    changed = sorted(name for name in set(old_pins) | set(new_pins) if old_pins.get(name) != new_pins.get(name))
    if changed:
        print("FAIL pins: %d of %d differ, the first %s" % (len(changed), len(new_pins), changed[0]))
        status = 1
    else:
        print("PASS pins: %d pins, every shape the same" % len(new_pins))
    for layer in sorted(set(old_obs) | set(new_obs)):
        old = old_obs.get(layer, db.Region())
        new = new_obs.get(layer, db.Region())
        added = (new - old).area() / 1e6
        removed = (old - new).area() / 1e6
        if added == 0 and removed == 0:
            print("PASS obstructions %s: unchanged" % layer)
        elif layer in may_change:
            print("NOTE obstructions %s: %.1f um2 added, %.1f um2 removed" % (layer, added, removed))
        else:
            print("FAIL obstructions %s: %.1f um2 added, %.1f um2 removed" % (layer, added, removed))
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())

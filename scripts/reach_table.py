#!/usr/bin/env python3
"""Reach by unit: the design specification's table (section "Spare cells").

usage: scripts/reach_table.py TOP_DEF QUAD_DEF CELL_LEF TECH_LEF REACH [MACRO_LEF...]

Reads the two spared final DEFs as the spare check reads them
(scripts/spare_check.py) and prints the table's rows in reStructuredText:
each unit's logic cells, the plan's target, the reach that REACH states and
the farthest logic cell's distance to the nearest cluster's centre. The
reset stages of the top share one row with the largest of their figures.
The table in doc/spec.rst is this script's output, pasted whole.
"""
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_check as check  # noqa: E402

TARGETS = {"pickerel_xmux": 200.0, "xmux_quad": 150.0}
NAMES = {"pickerel_xmux": "top", "xmux_quad": "quad"}
RESET_ROW = "``u_<unit>_reset`` (30 stages) and ``u_core_reset``"


def reach_by_unit(def_path, tech, cells):
    layout = check.Layout(def_path, tech, cells)
    centres = list(check.clusters_of(layout).values())
    if not centres:
        raise SystemExit(f"reach_table: no spare cluster in {def_path}")
    count = defaultdict(int)
    farthest = defaultdict(float)
    for name, place in check.logic_cells(layout):
        unit = check.unit_of(name, layout.divider)
        nearest = min(math.hypot(place[0] - cx, place[1] - cy) for cx, cy in centres) / layout.units
        count[unit] += 1
        farthest[unit] = max(farthest[unit], nearest)
    return count, farthest


def rows(level, count, farthest, limits):
    target = TARGETS[level]
    merged = defaultdict(lambda: [0, 0.0, 0.0])
    for unit in count:
        label = f"``{unit}``"
        if level == "pickerel_xmux" and (unit.endswith("_reset") and unit != "top"):
            label = RESET_ROW
        if unit == "top":
            label = "``top`` (cells outside a unit)"
        row = merged[label]
        row[0] += count[unit]
        row[1] = max(row[1], farthest[unit])
        row[2] = max(row[2], limits.get(unit, limits.get("*", target)))
    order = sorted(merged, key=lambda label: (label.startswith("``top``"), label == RESET_ROW,
                                              [int(part) if part.isdigit() else part
                                               for part in re.split(r"(\d+)", label)]))
    for label in order:
        cells_, reach, stated = merged[label]
        yield [NAMES[level], label, f"{cells_:,}", f"{target:g} um", f"{stated:g} um", f"{reach:.1f} um"]


def main():
    if len(sys.argv) < 6:
        print(__doc__.strip())
        return 2
    top_def, quad_def, cell_lef, tech_lef, reach_path = sys.argv[1:6]
    tech = check.read_tech(tech_lef)
    cells = check.read_cells(cell_lef)
    for path in sys.argv[6:]:
        cells.update(check.read_cells(path))
    print(".. list-table:: Reach by unit")
    print("   :header-rows: 1")
    print()
    print("   * - Level\n     - Unit\n     - Logic cells\n     - Target\n     - Stated\n     - Measured")
    for level, def_path in (("pickerel_xmux", top_def), ("xmux_quad", quad_def)):
        count, farthest = reach_by_unit(def_path, tech, cells)
        for row in rows(level, count, farthest, check.read_reach(reach_path, level)):
            print("   * - " + row[0])
            for value in row[1:]:
                print("     - " + value)
    return 0


if __name__ == "__main__":
    sys.exit(main())

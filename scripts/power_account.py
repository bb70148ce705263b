#!/usr/bin/env python3
"""usage: python3 scripts/power_account.py OUT RUN [RUN ...]

RUN is a sign-off run's folder, such as build/signoff/pickerel_xmux."""

import json
import math
import re
import sys
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ["clock network", "registers", "combinational logic", "repair buffers", "macros", "other"]
CLOCK_KINDS = [
    ("builder's buffers", r"^clkbuf_"),
    ("rib delay cells", r"^clock_rib_\w+_delay\d+$"),
    ("leaf delay cells", r"_leaf_?\d+_delay\d*$"),
    ("balance delay cells", r"^clock_balance\d+$|^quad_clock_leaf\d+_delay$"),
    ("trunk and ribs", r"^clock_spine$|^clock_rib_[A-Z]\d+$"),
    ("quads' branch", r"^quad_clock_(trunk|leaf)\d+$"),
    ("levels and middle buffers", r"_level\d+_\d+$|_middle\d+_\d+$"),
    ("leaf buffers", r"^clock_leaf\d+$|_leaf_?\d+$"),
]
REPAIR_KINDS = [
    ("rebuffer", r"^rebuffer\d+$"),
    ("slew and load", r"^(load_slew|max_cap|wire)\d+$"),
    ("hold", r"^hold\d+$"),
    ("port buffers", r"^(input|output)\d+$|^port_buffer_\d+$"),
]
OTHER_KINDS = [
    ("tap cells", r"__tapvpwrvgnd_"),
    ("fill", r"__fill_|__decap_"),
    ("antenna diodes", r"__diode_"),
    ("tie cells", r"__conb_"),
]
REGISTER_CELL = r"__(s?df|s?edf|dl)[a-z]*_\d+$"


class Unreadable(Exception):
    pass


def read_instances(path):
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Unreadable(f"{path}:1: columns {header}, not {COLUMNS}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                raise Unreadable(f"{path}:{number}: cannot read '{line.rstrip()}'") from None
            if not all(math.isfinite(value) for value in watts):
                raise Unreadable(f"{path}:{number}: cannot read '{line.rstrip()}'")
            rows.append((fields[0], fields[1], *watts))
    if not rows:
        raise Unreadable(f"{path} holds no instance")
    return rows


# Cells whose output carries a clock, and the registers, as the power run
# traced them with the run's own constraints.
def read_groups(path):
    groups = {"clock": set(), "sequential": set()}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"GROUP (clock|sequential) (\S+)$", line.rstrip("\n"))
            if match:
                groups[match.group(1)].add(match.group(2))
    if not groups["clock"]:
        raise Unreadable(f"{path} names no clock cell")
    return groups


def kind_of(name, kinds):
    leaf = name.rsplit("/", 1)[-1]
    for kind, pattern in kinds:
        if re.search(pattern, leaf):
            return kind
    return None


def classify(name, cell, groups):
    if not cell.startswith("sky130_fd_sc_hd__"):
        return "macros", "quads" if cell == "xmux_quad" else "SRAM banks" if "sram" in cell else cell
    if name in groups["clock"]:
        if "__sdlclkp_" in cell:
            leaf = name.rsplit("/", 1)[-1]
            return "clock network", "gate copies" if re.search(r"^clock_gate_copy\d+|_split$", leaf) else "gates"
        return "clock network", kind_of(name, CLOCK_KINDS) or "other clock cells"
    if name in groups["sequential"] or re.search(REGISTER_CELL, cell):
        return "registers", "latches" if "__dl" in cell else "flops"
    repair = kind_of(name, REPAIR_KINDS)
    if repair:
        return "repair buffers", repair
    for kind, pattern in OTHER_KINDS:
        if re.search(pattern, cell):
            return "other", kind
    if re.search(r"^(antbuf|antload)\d+$", name.rsplit("/", 1)[-1]):
        return "other", "antenna repeaters and loads"
    if re.search(r"^remap\d+$", name.rsplit("/", 1)[-1]):
        return "combinational logic", "restructured by setup repair"
    return "combinational logic", "logic"


def mw(watts):
    return round(1e3 * watts, 3) + 0.0


def account(run, out, levels):
    level = run.name
    rows = read_instances(run / "power" / "instances.tsv")
    groups = read_groups(run / "power" / "clocks.log")
    names = {row[0] for row in rows}
    missing = sorted((groups["clock"] | groups["sequential"]) - names)
    if missing:
        raise Unreadable(f"{run}/power/clocks.log names {len(missing)} instances that the table lacks, such as {missing[0]}")

    power = {}
    kinds = {}
    lines = ["instance\tcell\tclass\tkind\ttotal_w"]
    for name, cell, internal, switching, leakage, total in rows:
        if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
            raise Unreadable(f"{run}/power/instances.tsv: {name} totals {total} W, its parts {internal + switching + leakage} W")
        group, kind = classify(name, cell, groups)
        power.setdefault(group, []).append(total)
        kinds.setdefault((group, kind), []).append(total)
        lines.append(f"{name}\t{cell}\t{group}\t{kind}\t{total!r}")
    (out / f"{level}.power_instances.tsv").write_text("\n".join(lines) + "\n")

    table_mw = 1e3 * math.fsum(row[5] for row in rows)
    class_mw = {group: 1e3 * math.fsum(power.get(group, [])) for group in CLASSES}
    text = [f"Power of {level} by origin, mW ({run}/power/instances.tsv, {len(rows)} instances)",
            f"{'class':28s} {'cells':>7s} {'mW':>9s} {'share':>6s}"]
    for group in CLASSES:
        text.append(f"{group:28s} {len(power.get(group, [])):7d} {mw(class_mw[group] / 1e3):9.3f} {round(100 * class_mw[group] / table_mw, 1) + 0.0:5.1f}%")
        for (kind_group, kind), values in sorted(kinds.items(), key=lambda item: -math.fsum(item[1])):
            if kind_group == group:
                text.append(f"  {kind:26s} {len(values):7d} {mw(math.fsum(values)):9.3f}")
    difference = math.fsum(class_mw.values()) - table_mw
    text.append(f"{'sum of classes':28s} {len(rows):7d} {math.fsum(class_mw.values()):9.3f}")
    text.append(f"{'table total':28s} {'':7s} {table_mw:9.3f}")
    text.append(f"check: sum less total {difference:.6f} mW")
    clock = class_mw["clock network"]
    text.append(f"clock network share {100 * clock / table_mw:.1f}%; by kind, of the clock network:")
    for (group, kind), values in sorted(kinds.items(), key=lambda item: -math.fsum(item[1])):
        if group == "clock network":
            text.append(f"  {kind:26s} {mw(math.fsum(values)):9.3f} {100e3 * math.fsum(values) / clock:5.1f}%")

    # The sign-off figure adds each block's own run and the configuration's
    # estimate for macros whose view gives no power.
    report = run / "report.json"
    if report.exists():
        figures = json.loads(report.read_text()).get("figures", {})
        if "power_mw" in figures:
            outside = figures["power_mw"] - table_mw
            text.append(f"sign-off power_mw {figures['power_mw']:.3f} mW: the table and {round(outside, 3) + 0.0:.3f} mW outside it")
            for block, total in levels.items():
                count = sum(1 for row in rows if row[1] == block)
                if count:
                    text.append(f"  {block}'s own run, {count} x {total:.3f} mW: {count * total:.3f} mW")
                    outside -= count * total
            text.append(f"  the configuration's macro estimates: {round(outside, 3) + 0.0:.3f} mW")
    if abs(difference) > 1e-6:
        raise Unreadable(f"{level}: the classes add up to {math.fsum(class_mw.values())} mW, the table to {table_mw} mW")
    return text, table_mw


def main(arguments):
    if len(arguments) < 2:
        print(__doc__.strip())
        return 2
    out = Path(arguments[0])
    out.mkdir(parents=True, exist_ok=True)
    report = []
    levels = {}
    try:
        for folder in arguments[1:]:
            text, total = account(Path(folder), out, levels)
            levels[Path(folder).name] = total
            report += text + [""]
    except (Unreadable, OSError) as fault:
        print(f"power_account: {fault}")
        return 1
    (out / "power_account.txt").write_text("\n".join(report))
    print("\n".join(report), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

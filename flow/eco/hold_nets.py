#!/usr/bin/env python3
"""usage: python3 flow/eco/hold_nets.py

Reads ECO_DEF_IN, ECO_NETS and TECH_LEF from the environment and writes
ECO_WORK/held.def, in which each routed net that is not listed is a special
net of the same shapes, and the listed nets have no wiring."""

import os
import sys

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Unsupported(Exception):
    pass


def fail(message):
    sys.exit(f"hold_nets: {message}")


def routing_widths(tech_lef):
    widths = {}
    layer = None
    routing = False
    with open(tech_lef) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and words[-1] != ";":
                layer = words[1]
                routing = False
            elif words[0] == "END" and layer and words[1:2] == [layer]:
                layer = None
            elif layer and words[0] == "TYPE":
                routing = words[1] == "ROUTING"
            elif layer and routing and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1])
    if not widths:
        fail(f"{tech_lef} gives no routing layer a width")
    return widths


# The routing layers of each via of the tech LEF, for paths that go on
# after a via.
def via_layers(tech_lef, routing):
    vias = {}
    via = None
    with open(tech_lef) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif words[0] == "END" and via and words[1:2] == [via]:
                via = None
            elif via and words[0] == "LAYER" and words[1] in routing:
                vias[via].append(words[1])
    return vias


# A path that goes on after a via becomes two: one that ends at the via, and
# one from the via's point on its other layer (the final stage's own wiring
# of a net writes such paths).
def split_at_vias(path, vias):
    layer = path[0]
    words = path[1:]
    last = None
    for i, word in enumerate(words):
        if word == "(":
            end = words.index(")", i)
            x = words[i + 1] if words[i + 1] != "*" else last[0]
            y = words[i + 2] if words[i + 2] != "*" else last[1]
            last = (x, y)
        elif word in vias and i + 1 < len(words) and words[i + 1] == "(" and last is not None:
            others = [other for other in vias[word] if other != layer]
            if len(others) != 1:
                raise Unsupported(f"via {word} on layer {layer} has no single other layer")
            rest = [others[0], "(", last[0], last[1], ")"] + words[i + 1:]
            return [[layer] + words[:i + 1]] + split_at_vias(rest, vias)
    return [path]


def section(lines, name):
    first = next((i for i, line in enumerate(lines) if line.startswith(name + " ")), None)
    if first is None:
        return None, None
    last = next(i for i in range(first, len(lines)) if lines[i].startswith("END " + name))
    return first, last


# (first line, last line) of each statement between a section's header and end
def statements(lines, first, last):
    start = None
    for i in range(first + 1, last):
        words = lines[i].split()
        if not words:
            continue
        if start is None:
            start = i
        if words[-1] == ";":
            yield start, i
            start = None


def nondefault_rules(lines):
    rules = {}
    first, last = section(lines, "NONDEFAULTRULES")
    if first is None:
        return rules
    for start, end in statements(lines, first, last):
        words = " ".join(lines[start:end + 1]).split()
        layers = rules.setdefault(words[1], {})
        for i, word in enumerate(words):
            if word == "LAYER" and words[i + 2] == "WIDTH":
                layers[words[i + 1]] = int(words[i + 3])
    return rules


# Tokens split at each '+' outside parentheses; the wiring options
# '+ SHAPE', '+ STYLE' and '+ MASK' stay in their group.
def groups(words):
    parts = [[]]
    depth = 0
    for i, word in enumerate(words):
        if word == "(":
            depth += 1
        elif word == ")":
            depth -= 1
        elif word == "+" and depth == 0 and words[i + 1] not in {"SHAPE", "STYLE", "MASK"}:
            parts.append([])
            continue
        parts[-1].append(word)
    return parts


def split_paths(group):
    paths = [[]]
    for word in group[1:]:
        if word == "NEW":
            paths.append([])
        else:
            paths[-1].append(word)
    return paths


# One regular path as special wiring: paths of explicit width, vias at a
# point, and patches as rectangles.
def special_path(path, default_widths, net_rule, rules):
    layer = path[0]
    words = path[1:]
    width = net_rule.get(layer, default_widths.get(layer))
    if words and words[0] == "TAPER":
        width = default_widths.get(layer)
        words = words[1:]
    elif words and words[0] == "TAPERRULE":
        width = rules.get(words[1], {}).get(layer, default_widths.get(layer))
        words = words[2:]
    if width is None:
        raise Unsupported(f"no width for layer {layer}")
    points = []
    via = None
    rects = []
    i = 0
    while i < len(words):
        word = words[i]
        if word == "(":
            end = words.index(")", i)
            values = words[i + 1:end]
            if via is not None:
                raise Unsupported("a path that goes on after a via")
            x = values[0] if values[0] != "*" else points[-1][0]
            y = values[1] if values[1] != "*" else points[-1][1]
            points.append([x, y] + values[2:])
            i = end + 1
        elif word == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in words[i + 2:i + 6])
            x, y = int(points[-1][0]), int(points[-1][1])
            left, bottom, right, top = x + dx1, y + dy1, x + dx2, y + dy2
            # The DEF reader drops a special rectangle whose sides are both
            # odd, so such a patch is written as two that overlap by one unit.
            if (right - left) % 2 and (top - bottom) % 2:
                rects.append(f"+ RECT {layer} ( {left} {bottom} ) ( {right - 1} {top} )")
                left += 1
            rects.append(f"+ RECT {layer} ( {left} {bottom} ) ( {right} {top} )")
            i += 7
        elif word in {"VIRTUAL", "MASK", "STYLE", "TAPER", "TAPERRULE"}:
            raise Unsupported(f"{word} in a path")
        else:
            via = word
            if i + 1 < len(words) and words[i + 1] in ORIENTATIONS:
                via += " " + words[i + 1]
                i += 1
            i += 1
    # A regular wire ends half its width past each point, a special one at
    # the point, unless the point gives the extension.
    if len(points) > 1:
        for point in points:
            if len(point) == 2:
                point.append(str(width // 2))
    text = " ".join(f"( {' '.join(point)} )" for point in points)
    wire = None
    if via is not None:
        wire = f"{layer} {width if len(points) > 1 else 0} {text} {via}"
    elif len(points) > 1:
        wire = f"{layer} {width} {text}"
    return wire, rects


def main():
    for name in ("ECO_DEF_IN", "ECO_NETS", "ECO_WORK", "TECH_LEF"):
        if not os.environ.get(name):
            fail(f"{name} is not set")
    work = os.environ["ECO_WORK"]
    os.makedirs(work, exist_ok=True)
    with open(os.environ["ECO_NETS"]) as stream:
        listed = {line.strip() for line in stream if line.strip()}
    # listed nets that keep their old wiring as regular wiring, which the
    # router extends to their new pins
    keep_wiring = set()
    if os.environ.get("ECO_KEEP_WIRING") and os.path.exists(os.environ["ECO_KEEP_WIRING"]):
        with open(os.environ["ECO_KEEP_WIRING"]) as stream:
            keep_wiring = {line.strip() for line in stream if line.strip()}
    if not listed:
        fail(f"{os.environ['ECO_NETS']} lists no net")
    with open(os.environ["ECO_DEF_IN"]) as stream:
        lines = stream.read().split("\n")

    units = next((int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        fail("ECO_DEF_IN has no UNITS line")
    default_widths = {layer: round(width * units) for layer, width in routing_widths(os.environ["TECH_LEF"]).items()}
    vias = via_layers(os.environ["TECH_LEF"], set(default_widths) | {"li1"})
    rules = nondefault_rules(lines)
    nets_first, nets_last = section(lines, "NETS")
    special_first, special_last = section(lines, "SPECIALNETS")
    if nets_first is None:
        fail("ECO_DEF_IN has no NETS section")

    # held nets as special wiring
    held = []
    kept = []
    found = set()
    held_nets = 0
    shapes = 0
    for start, end in statements(lines, nets_first, nets_last):
        words = " ".join(lines[start:end + 1]).split()[:-1]
        name = words[1]
        parts = groups(words)
        wiring = [part for part in parts[1:] if part[0] in WIRING]
        others = [part for part in parts[1:] if part[0] not in WIRING]
        if name in listed and name in keep_wiring:
            found.add(name)
            kept.extend(lines[start:end + 1])
            continue
        if name in listed:
            found.add(name)
            kept.append("    " + " + ".join(" ".join(part) for part in [parts[0]] + others) + " ;")
            continue
        if not wiring:
            kept.extend(lines[start:end + 1])
            continue
        rule_name = next((part[1] for part in others if part[0] == "NONDEFAULTRULE"), None)
        if rule_name is not None and rule_name not in rules:
            fail(f"net {name} names the rule {rule_name}, which ECO_DEF_IN does not define")
        wires = []
        rects = []
        for group in wiring:
            if group[0] == "NOSHIELD":
                fail(f"net {name} has NOSHIELD wiring, which cannot be held")
            for path in [part for whole in split_paths(group) for part in split_at_vias(whole, vias)]:
                try:
                    wire, patches = special_path(path, default_widths, rules.get(rule_name, {}), rules)
                except (Unsupported, IndexError, ValueError) as error:
                    fail(f"net {name}: cannot hold its wiring '{' '.join(path)}': {error}")
                if wire:
                    wires.append(wire)
                rects.extend(patches)
        shapes += len(wires) + len(rects)
        header = " + ".join(" ".join(part) for part in [parts[0]] + others if part[0] != "NONDEFAULTRULE")
        statement = ["    " + header]
        statement += [f"      {'+ ROUTED' if i == 0 else 'NEW'} {wire}" for i, wire in enumerate(wires)]
        statement += [f"      {rect}" for rect in rects]
        statement[-1] += " ;"
        held.extend(statement)
        held_nets += 1
    missing = sorted(listed - found)
    if missing:
        fail(f"{len(missing)} listed nets are not in ECO_DEF_IN's NETS, the first {missing[0]}")

    # scratch DEF: the special nets of ECO_DEF_IN, then the held nets
    kept_nets = sum(1 for line in kept if line.lstrip().startswith("- "))
    nets = [f"NETS {kept_nets} ;"] + kept + lines[nets_last:]
    if special_first is None:
        out = lines[:nets_first] + [f"SPECIALNETS {held_nets} ;"] + held + ["END SPECIALNETS"] + nets
    elif special_first < nets_first:
        special_count = int(lines[special_first].split()[1]) + held_nets
        out = lines[:special_first] + [f"SPECIALNETS {special_count} ;"] + lines[special_first + 1:special_last]
        out += held + lines[special_last:nets_first] + nets
    else:
        fail("ECO_DEF_IN has its SPECIALNETS after its NETS")
    with open(os.path.join(work, "held.def"), "w") as stream:
        stream.write("\n".join(out))
    print(f"hold_nets: {held_nets} nets held as special nets ({shapes} wires, vias and patches), "
          f"{len(listed)} listed nets without wiring, {kept_nets - len(listed)} nets without wiring as before")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""usage: python3 flow/eco/held_wiring.py START_DEF ECO_DEF NETS_FILE

Fails where a net that NETS_FILE does not list differs in wiring,
connections or attributes between START_DEF and ECO_DEF, or where a listed
net of two or more pins has no wiring in ECO_DEF. Special nets count too,
but for the connections of the supplies. A listed net that only START_DEF
holds counts as removed."""

import hashlib
import sys

WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD", "RECT", "POLYGON", "VIA"}


class Unreadable(Exception):
    pass


# groups of words split at each '+' outside parentheses, but for the
# options inside special wiring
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


# One path's words with each '*' replaced by the coordinate it repeats, and
# the two ends of a plain wire in a fixed order, since writers differ in it.
def path_key(keyword, words):
    items = []
    points = []
    i = 0
    while i < len(words):
        if words[i] != "(":
            items.append(words[i])
            i += 1
            continue
        end = words.index(")", i)
        values = words[i + 1:end]
        if items[-1:] != ["RECT"]:
            for axis in (0, 1):
                if values[axis] == "*":
                    values[axis] = points[-1][axis]
            points.append(values)
        items.append("( " + " ".join(values) + " )")
        i = end + 1
    ends = items[-2:]
    if len(points) == 2 and all(item.startswith("(") for item in ends):
        items[-2:] = sorted(ends)
    return " ".join([keyword] + items)


def read_nets(path):
    nets = {}
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}") from None
    sections = 0
    for section in ("SPECIALNETS", "NETS"):
        start = text.find(f"\n{section} ")
        if start < 0:
            continue
        end = text.find(f"\nEND {section}", start)
        if end < 0:
            raise Unreadable(f"{path}: {section} has no end")
        sections += 1
        words = text[text.index("\n", start + 1):end].split()
        statement = []
        for word in words:
            statement.append(word)
            if word == ";":
                if statement[0] != "-":
                    raise Unreadable(f"{path}: a statement in {section} that is no net: {' '.join(statement[:6])}")
                name, record = net_record(statement[1:-1])
                if name in nets:
                    raise Unreadable(f"{path}: net {name} stands twice")
                nets[name] = (section,) + record
                statement = []
        if statement:
            raise Unreadable(f"{path}: {section} ends inside a statement")
    if sections == 0:
        raise Unreadable(f"{path} has no NETS section")
    return nets


# connections, attributes and the wiring's digest and size
def net_record(words):
    parts = groups(words)
    name = parts[0][0]
    head = parts[0][1:]
    connections = []
    i = 0
    while i < len(head):
        end = head.index(")", i)
        connections.append(" ".join(head[i + 1:end]))
        i = end + 1
    attributes = []
    elements = []
    for part in parts[1:]:
        if part[0] not in WIRING:
            attributes.append(" ".join(part))
            continue
        path = []
        for word in part[1:] + ["NEW"]:
            if word == "NEW":
                elements.append(path_key(part[0], path))
                path = []
            else:
                path.append(word)
    digest = hashlib.blake2b("\n".join(sorted(elements)).encode(), digest_size=16).hexdigest()
    return name, (tuple(sorted(connections)), tuple(sorted(attributes)), digest, len(elements))


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip())
        return 2
    start_path, eco_path, nets_path = sys.argv[1:]
    try:
        with open(nets_path) as stream:
            listed = {line.strip() for line in stream if line.strip()}
        start = read_nets(start_path)
        eco = read_nets(eco_path)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"held_wiring: cannot run: {error}")
        return 2
    if not listed:
        print(f"held_wiring: cannot run: {nets_path} lists no net")
        return 2

    failures = []
    held = 0
    held_wired = 0
    routed = 0
    single = 0
    removed = 0
    for name in sorted(set(start) | set(eco) | listed):
        before = start.get(name)
        after = eco.get(name)
        if name in listed:
            if after is None and before is None:
                failures.append(f"{name}: listed, and in neither DEF")
            elif after is None:
                removed += 1
            elif after[4] > 0:
                routed += 1
            elif len(after[1]) < 2:
                single += 1
            else:
                failures.append(f"{name}: listed, and has no wiring in the ECO DEF")
            continue
        if before is None or after is None:
            failures.append(f"{name}: not listed, and only in the {'start' if after is None else 'ECO'} DEF")
            continue
        # A supply net's connections change with every cell that is added or
        # removed, and writers list them by name or by pattern.
        supply = {"USE POWER", "USE GROUND"} & set(before[2])
        changes = [what for what, index in (("section", 0), ("connections", 1), ("attributes", 2), ("wiring", 3))
                   if before[index] != after[index] and not (supply and what == "connections")]
        if changes:
            failures.append(f"{name}: not listed, and differs in {' and '.join(changes)}")
            continue
        held += 1
        held_wired += before[4] > 0

    print(f"held_wiring: nets not listed and the same in both DEFs: {held}, {held_wired} of them with wiring")
    print(f"held_wiring: nets listed: {len(listed)}, routed {routed}, with one pin and no wiring {single}, "
          f"removed {removed}")
    for failure in failures[:20]:
        print(f"held_wiring: {failure}")
    if len(failures) > 20:
        print(f"held_wiring: and {len(failures) - 20} more")
    print(f"held_wiring: {'FAIL' if failures else 'PASS'}, nets at fault: {len(failures)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

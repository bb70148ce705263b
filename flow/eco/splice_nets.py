#!/usr/bin/env python3
"""usage: python3 flow/eco/splice_nets.py

Reads ECO_DEF_IN, ECO_NETS, TECH_LEF and the router's ECO_WORK/routed.def
from the environment and writes ECO_DEF_OUT: ECO_DEF_IN with the listed
nets' new wiring."""

import os
import sys

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def fail(message):
    sys.exit(f"splice_nets: {message}")


def section(lines, name):
    first = next((i for i, line in enumerate(lines) if line.startswith(name + " ")), None)
    if first is None:
        return None, None
    last = next(i for i in range(first, len(lines)) if lines[i].startswith("END " + name))
    return first, last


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


# index of the first wiring keyword's '+' in a statement's words, outside
# parentheses
def wiring_start(words):
    depth = 0
    for i, word in enumerate(words[:-1]):
        if word == "(":
            depth += 1
        elif word == ")":
            depth -= 1
        elif word == "+" and depth == 0 and words[i + 1] in WIRING:
            return i
    return None


# via names in one path: the words outside parentheses after its layer
def path_vias(words):
    vias = []
    depth = 0
    skip = 2 if words[0] == "NEW" else 3
    for i, word in enumerate(words):
        if word == "(":
            depth += 1
        elif word == ")":
            depth -= 1
        elif i < skip or depth > 0:
            continue
        elif word in {"TAPERRULE", "MASK", "STYLE"}:
            skip = i + 2
        elif word not in {"TAPER", "RECT", "VIRTUAL", "N", "S", "E", "W", "FN", "FS", "FE", "FW"}:
            vias.append(word)
    return vias


def via_names(tech_lef):
    names = set()
    with open(tech_lef) as stream:
        for line in stream:
            words = line.split()
            if len(words) > 1 and words[0] == "VIA":
                names.add(words[1])
    return names


def main():
    for name in ("ECO_DEF_IN", "ECO_NETS", "ECO_WORK", "ECO_DEF_OUT", "TECH_LEF"):
        if not os.environ.get(name):
            fail(f"{name} is not set")
    with open(os.environ["ECO_NETS"]) as stream:
        listed = {line.strip() for line in stream if line.strip()}
    routed_path = os.path.join(os.environ["ECO_WORK"], "routed.def")
    with open(routed_path) as stream:
        routed = stream.read().split("\n")
    with open(os.environ["ECO_DEF_IN"]) as stream:
        lines = stream.read().split("\n")

    # wiring of the listed nets, one line a path
    wiring = {}
    first, last = section(routed, "NETS")
    if first is None:
        fail(f"{routed_path} has no NETS section")
    for start, end in statements(routed, first, last):
        words = " ".join(routed[start:end + 1]).split()
        if words[1] not in listed:
            continue
        at = wiring_start(words)
        if at is None:
            if words.count("(") > 1:
                fail(f"net {words[1]} has no wiring in {routed_path}")
            wiring[words[1]] = []
            continue
        if "+" in words[at + 2:]:
            fail(f"net {words[1]} has words after its wiring in {routed_path}")
        paths = []
        for word in words[at + 1:-1]:
            if word in WIRING and not paths:
                paths.append(["+", word])
            elif word == "NEW":
                paths.append([word])
            else:
                paths[-1].append(word)
        wiring[words[1]] = ["      " + " ".join(path) for path in paths]
    missing = sorted(listed - set(wiring))
    if missing:
        fail(f"{len(missing)} listed nets are not in {routed_path}, the first {missing[0]}")

    # Vias of the new wiring that neither ECO_DEF_IN nor TECH_LEF defines
    # are copied from the router's VIAS section.
    first, last = section(lines, "VIAS")
    known = via_names(os.environ["TECH_LEF"])
    if first is not None:
        known |= {lines[start].split()[1] for start, end in statements(lines, first, last)}
    used = {via for paths in wiring.values() for path in paths for via in path_vias(path.split())}
    added = []
    if used - known:
        routed_first, routed_last = section(routed, "VIAS")
        if routed_first is not None:
            for start, end in statements(routed, routed_first, routed_last):
                if routed[start].split()[1] in used - known:
                    added.extend(routed[start:end + 1])
                    known.add(routed[start].split()[1])
        if used - known:
            fail(f"the new wiring uses the via {sorted(used - known)[0]}, which nothing defines")

    # the listed nets' statements in ECO_DEF_IN, with the new wiring
    first, last = section(lines, "NETS")
    if first is None:
        fail("ECO_DEF_IN has no NETS section")
    out = []
    done = 0
    kept = first + 1
    for start, end in statements(lines, first, last):
        words = " ".join(lines[start:end + 1]).split()
        if words[1] not in listed:
            continue
        header = lines[start:end + 1]
        for i, line in enumerate(header):
            line_words = line.split()
            if line_words[0] == "NEW" or line_words[:1] == ["+"] and line_words[1] in WIRING:
                header = header[:i]
                break
        header_words = " ".join(header).split()
        at = wiring_start(words)
        if wiring_start(header_words) is not None or at is not None and len(header_words) != at:
            fail(f"net {words[1]} has wiring that does not start a line in ECO_DEF_IN")
        if at is not None and "+" in words[at + 2:]:
            fail(f"net {words[1]} has words after its wiring in ECO_DEF_IN")
        if header_words[-1] == ";":
            header[-1] = header[-1].rstrip()[:-1].rstrip()
        body = wiring[words[1]]
        if body:
            body = body[:-1] + [body[-1] + " ;"]
        else:
            header[-1] += " ;"
        out += lines[kept:start] + header + body
        kept = end + 1
        done += 1
    out = lines[:first + 1] + out + lines[kept:]
    added_vias = sum(1 for line in added if line.lstrip().startswith("- "))
    if added:
        at = section(out, "VIAS")[0]
        if at is None:
            at = next(i for i, line in enumerate(out) if line.startswith(("SPECIALNETS ", "NETS ")))
            out[at:at] = [f"VIAS {added_vias} ;"] + added + ["END VIAS"]
        else:
            out[at] = f"VIAS {int(out[at].split()[1]) + added_vias} ;"
            out[at + 1:at + 1] = added
    with open(os.environ["ECO_DEF_OUT"], "w") as stream:
        stream.write("\n".join(out))
    paths = sum(len(paths) for paths in wiring.values())
    print(f"splice_nets: wiring of {done} nets spliced ({paths} wires, vias and patches), {added_vias} vias added")


if __name__ == "__main__":
    main()

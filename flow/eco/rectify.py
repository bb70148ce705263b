#!/usr/bin/env python3
# The rectified netlist of an ECO: the routed start netlist with a small
# patch module joined to it. The patch (mapped to cells by Yosys) takes its
# inputs from start registers' Q and D nets and drives the D pins of the
# changed registers and of the registers that the patch adds, as a map file
# says. cones.py then proves the result against the patched synthesis and
# cuts the patch's cones at start nets, as for any patched netlist.
#
# usage: rectify.py LIBERTY START.json PATCH.json PATCHED.json MAP OUT.json
# (START: the start layout's netlist flattened to JSON; PATCH: the mapped
# patch module; PATCHED: the patched synthesis, which names the added
# registers and their cells)

import fnmatch
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cones  # noqa: E402

KINDS = {"q": "input", "d": "input", "new_q": "input", "rewire": "output", "new_d": "output"}


def expand(word):
    m = re.match(r"^(.*)\[(\d+):(\d+)\]$", word)
    if not m:
        return [word]
    low, high = int(m.group(2)), int(m.group(3))
    return ["%s[%d]" % (m.group(1), i) for i in range(low, high + 1)]


def read_map(path):
    joins = {}
    reset = None
    for line in open(path):
        line = line.split("#")[0].split()
        if not line:
            continue
        if line[0] == "reset":
            reset = line[1]
            continue
        port, kind = line[0], line[1]
        if kind not in KINDS:
            raise SystemExit("map: unknown kind %s for port %s" % (kind, port))
        registers = [r for word in line[2:] for r in expand(word)]
        joins[port] = (kind, registers)
    if reset is None:
        raise SystemExit("map: no reset register is named")
    return joins, reset


def main():
    liberty, start_path, patch_path, patched_path, map_path, out_path = sys.argv[1:7]
    lib = cones.read_liberty(liberty)
    cones.LIB = lib
    joins, reset_register = read_map(map_path)

    raw = json.load(open(start_path))
    top = raw["modules"]["pickerel_xmux"]
    cells = top["cells"]

    # start registers by their RTL name: the netlist may add "$..."
    registers = {}
    for name, cell in cells.items():
        if lib.get(cell["type"], {}).get("sequential"):
            registers.setdefault(name.split("$")[0], name)

    def start_register(name):
        if name not in registers:
            raise SystemExit("no start register %s" % name)
        return cells[registers[name]]

    patch = json.load(open(patch_path))["modules"]["sector_enables_patch"]
    for port in patch["ports"]:
        if port not in joins:
            raise SystemExit("map: port %s of the patch is not joined" % port)
        if patch["ports"][port]["direction"] != KINDS[joins[port][0]]:
            raise SystemExit("map: port %s is an %s" % (port, patch["ports"][port]["direction"]))
        if len(joins[port][1]) != len(patch["ports"][port]["bits"]):
            raise SystemExit("map: port %s has %d bits, the map names %d registers" % (
                port, len(patch["ports"][port]["bits"]), len(joins[port][1])))
    for port in joins:
        if port not in patch["ports"]:
            raise SystemExit("map: the patch has no port %s" % port)

    # the added registers, named and typed as in the patched synthesis
    patched = cones.Netlist(patched_path, lib, ".")
    patched_registers = {n.split("$")[0]: n for n in patched.registers()}
    added = {}

    next_bit = [1 + max(b for c in cells.values() for bits in c["connections"].values()
                        for b in bits if isinstance(b, int))]

    def fresh():
        next_bit[0] += 1
        return next_bit[0] - 1

    def added_register(name):
        if name not in added:
            if name not in patched_registers:
                raise SystemExit("the patched synthesis has no register %s" % name)
            if name in registers:
                raise SystemExit("register %s is in the start netlist already" % name)
            full = patched_registers[name]
            added[name] = {"name": full, "type": patched.cells[full]["type"], "Q": fresh(), "D": None}
        return added[name]

    # the patch's bits on start bits: inputs first, then outputs and inner nets
    bit_map = {}
    for port, info in patch["ports"].items():
        kind, names = joins[port]
        if KINDS[kind] != "input":
            continue
        for bit, name in zip(info["bits"], names):
            if kind == "q":
                bit_map[bit] = start_register(name)["connections"]["Q"][0]
            elif kind == "d":
                bit_map[bit] = start_register(name)["connections"]["D"][0]
            else:
                bit_map[bit] = added_register(name)["Q"]

    def start_bit(bit):
        if not isinstance(bit, int):
            return bit
        if bit not in bit_map:
            bit_map[bit] = fresh()
        return bit_map[bit]

    dont_use = os.environ.get("SYNTH_DONT_USE", "").split()
    count = 0
    for name, cell in sorted(patch["cells"].items()):
        if cell["type"] not in lib:
            raise SystemExit("patch cell %s is no library cell (%s)" % (name, cell["type"]))
        if any(fnmatch.fnmatch(cell["type"], p) for p in dont_use):
            raise SystemExit("patch cell %s is a cell that synthesis may not use (%s)" % (name, cell["type"]))
        count += 1
        cells["sector_enables_%d" % count] = {
            "type": cell["type"],
            "connections": {p: [start_bit(b) for b in bits] for p, bits in cell["connections"].items()},
            "port_directions": cell.get("port_directions", {}),
        }

    rewired = 0
    for port, info in patch["ports"].items():
        kind, names = joins[port]
        for bit, name in zip(info["bits"], names):
            if kind == "rewire":
                start_register(name)["connections"]["D"] = [start_bit(bit)]
                rewired += 1
            elif kind == "new_d":
                added_register(name)["D"] = start_bit(bit)

    reference = start_register(reset_register)["connections"]
    for name, register in sorted(added.items()):
        if register["D"] is None:
            raise SystemExit("added register %s has no D in the map" % name)
        pins = {"D": [register["D"]], "Q": [register["Q"]],
                "CLK": reference["CLK"], "RESET_B": reference["RESET_B"]}
        missing = [p for p in patched.cells[register["name"]]["connections"] if p not in pins]
        if missing:
            raise SystemExit("added register %s has pins the patch does not join: %s" % (name, missing))
        cells[register["name"]] = {"type": register["type"], "connections": pins}

    names = {b for net in top["netnames"].values() for b in net["bits"] if isinstance(b, int)}
    for bit in sorted(b for b in bit_map.values() if isinstance(b, int) and b not in names):
        top["netnames"]["sector_enables_net_%d" % bit] = {"bits": [bit], "hide_name": 0, "attributes": {}}

    json.dump(raw, open(out_path, "w"))
    print("rectify: %d patch cells, %d registers added, %d D pins rewired" % (count, len(added), rewired))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# The functional patch of an ECO, computed from two netlists flattened to
# JSON: the patched synthesis and the routed start layout. A register is
# changed where its D or reset function differs on 65,536 random vectors
# (scan enable and test mode at 0); a register that the start layout lacks
# is new. Each changed or new register's fan-in cone is copied from the
# patched synthesis, cut at every net whose function a start net already
# has, so that only logic that is really new is added.
#
# usage: cones.py LIBERTY PATCHED.json START.json OUT_DIR "UNIT_PREFIX..." [--check]
# (the instance prefixes of the units whose RTL the patch changes: only
# their registers can change function)
# writes OUT_DIR/registers.txt, OUT_DIR/patch_cells.tcl, OUT_DIR/cones.txt
# With --check it only proves the registers and fails unless none is
# changed or new: START is then a netlist that should realise PATCHED.

import hashlib
import json
import os
import random
import re
import subprocess
import sys

VECTORS = 1 << 16
MASK = (1 << VECTORS) - 1
HELD_LOW = {"scan_en", "test_mode"}


def read_liberty(path):
    cells = {}
    name = None
    pin = None
    for line in open(path):
        m = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
        if m:
            name = m.group(1)
            cells[name] = {"functions": {}, "sequential": False, "inputs": [], "outputs": []}
            pin = None
            continue
        if name is None:
            continue
        m = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if m:
            pin = m.group(1)
            continue
        m = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if m and pin:
            cells[name]["inputs" if m.group(1) == "input" else "outputs"].append(pin)
            continue
        m = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if m and pin:
            cells[name]["functions"][pin] = m.group(1)
            continue
        if re.match(r'\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(', line) or "clock_gating_integrated_cell" in line:
            cells[name]["sequential"] = True
    return cells


# Liberty function to a Python expression on bit vectors; "~" binds
# tighter than "&", as "!" does in Liberty, and the result is masked
def compile_function(text):
    out = []
    previous = None
    for t in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()&|^*+]", text):
        operand = re.match(r"[A-Za-z_01(!]", t)
        if previous is not None and operand and re.match(r"[A-Za-z_0-9)]", previous):
            out.append("&")
        if t == "!":
            out.append("~")
        elif t == "*":
            out.append("&")
        elif t == "+":
            out.append("|")
        elif t == "1":
            out.append("MASK")
        elif re.match(r"[A-Za-z_]", t):
            out.append("v['" + t + "']")
        else:
            out.append(t)
        previous = t
    return compile("(" + " ".join(out) + ") & MASK", text, "eval")


class Netlist:
    def __init__(self, path, cells, separator):
        module = json.load(open(path))["modules"]
        top = [m for m in module.values() if m.get("attributes", {}).get("top")] or list(module.values())
        top = module["pickerel_xmux"] if "pickerel_xmux" in module else top[0]
        self.lib = cells
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.names = {}
        self.ports = {}
        for name, port in top["ports"].items():
            for i, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else "%s[%d]" % (name, i)
                self.ports[bit] = (label, port["direction"])
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label)
        for name, net in top["netnames"].items():
            for i, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and not net.get("hide_name"):
                    label = name if len(net["bits"]) == 1 else "%s[%d]" % (name, i)
                    self.names.setdefault(bit, label)
        # flattened names join instances with "."; generate blocks keep theirs
        scopes = sorted((n for n, c in top["cells"].items() if c["type"] == "$scopeinfo"), key=len, reverse=True)
        for raw, cell in top["cells"].items():
            if cell["type"] == "$scopeinfo":
                continue
            name = raw
            if separator == ".":
                for scope in scopes:
                    if raw.startswith(scope + "."):
                        name = scope.replace(".", "/") + "/" + raw[len(scope) + 1:]
                        break
            self.cells[name] = cell
            library = cells.get(cell["type"])
            for pin, bits in cell["connections"].items():
                output = library and pin in library["outputs"]
                if library is None:
                    output = cell.get("port_directions", {}).get(pin) == "output"
                for i, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if output:
                        self.driver[bit] = (name, pin if len(bits) == 1 else "%s[%d]" % (pin, i))
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        self.values = {}

    def is_source(self, name):
        library = self.lib.get(self.cells[name]["type"])
        return library is None or library["sequential"]

    def registers(self):
        return [n for n in self.cells if self.lib.get(self.cells[n]["type"], {}).get("sequential")
                and "D" in self.cells[n]["connections"]]

    def pin_bit(self, name, pin):
        bits = self.cells[name]["connections"].get(pin)
        return bits[0] if bits else None

    # value of a net on the random vectors; sources get a value from their name
    def value(self, bit):
        if bit == "0" or bit == "x" or bit == "z":
            return 0
        if bit == "1":
            return MASK
        if bit in self.values:
            return self.values[bit]
        stack = [bit]
        while stack:
            b = stack[-1]
            if b in self.values:
                stack.pop()
                continue
            source = self.driver.get(b)
            if source is None:
                self.values[b] = 0
                stack.pop()
                continue
            name, pin = source
            if name == "port":
                self.values[b] = 0 if pin in HELD_LOW else source_value("port:" + pin)
                stack.pop()
                continue
            if self.is_source(name):
                self.values[b] = source_value(name + "/" + pin)
                stack.pop()
                continue
            cell = self.cells[name]
            pending = [x for p, x in self.inputs(name) if isinstance(x, int) and x not in self.values]
            if pending:
                stack.extend(pending)
                continue
            v = {p: self.value_of(x) for p, x in self.inputs(name)}
            v["MASK"] = MASK
            self.values[b] = eval(function_code(cell["type"], pin), {"MASK": MASK}, {"v": v}) & MASK
            stack.pop()
        return self.values[bit]

    def value_of(self, bit):
        if isinstance(bit, int):
            return self.values[bit]
        return self.value(bit)

    def inputs(self, name):
        library = self.lib[self.cells[name]["type"]]
        return [(p, self.cells[name]["connections"][p][0]) for p in library["inputs"]
                if p in self.cells[name]["connections"]]


SOURCES = {}


# Four blocks of vectors with a share of ones of 1/2, 1/8, 7/8 and 1/32,
# so that conditions on wide fields, such as an address of zero, occur.
def source_value(label):
    if label not in SOURCES:
        seed = int.from_bytes(hashlib.sha256(label.encode()).digest()[:8], "big")
        r = random.Random(seed)
        block = VECTORS // 4
        words = [r.getrandbits(block) for _ in range(5)]
        half = words[0]
        eighth = words[0] & words[1] & words[2]
        seven_eighths = words[0] | words[1] | words[2]
        thirty_second = words[0] & words[1] & words[2] & words[3] & words[4]
        SOURCES[label] = half | (eighth << block) | (seven_eighths << 2 * block) | (thirty_second << 3 * block)
    return SOURCES[label]


CODES = {}


def function_code(cell_type, pin):
    key = (cell_type, pin)
    if key not in CODES:
        CODES[key] = compile_function(LIB[cell_type]["functions"][pin])
    return CODES[key]


def signature(value):
    return hashlib.sha256(value.to_bytes(VECTORS // 8, "big")).hexdigest()


# Liberty function to a Verilog expression on the nets of a cell
def verilog_function(text, nets):
    out = []
    previous = None
    for t in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()&|^*+]", text):
        operand = re.match(r"[A-Za-z_01(!]", t)
        if previous is not None and operand and re.match(r"[A-Za-z_0-9)]", previous):
            out.append("&")
        if t == "!":
            out.append("~")
        elif t == "*":
            out.append("&")
        elif t == "+":
            out.append("|")
        elif t in ("0", "1"):
            out.append("1'b" + t)
        elif re.match(r"[A-Za-z_]", t):
            out.append(nets[t])
        else:
            out.append(t)
        previous = t
    return " ".join(out)


SOURCE_IDS = {}


# A combinational view of a netlist for the proof: sources are inputs, each
# obligation an output.
def write_view(netlist, obligations, prefix):
    lines = []
    inputs = set()
    done = set()

    def net(bit):
        if bit in ("0", "x", "z"):
            return "1'b0"
        if bit == "1":
            return "1'b1"
        return "%s%d" % (prefix, bit)

    def visit(root):
        work = [root]
        while work:
            bit = work.pop()
            if not isinstance(bit, int) or bit in done:
                continue
            done.add(bit)
            source = netlist.driver.get(bit)
            if source is None:
                lines.append("  assign %s = 1'b0;" % net(bit))
                continue
            name, pin = source
            if name == "port" or netlist.is_source(name):
                label = ("port:" + pin) if name == "port" else (name + "/" + pin)
                if name == "port" and pin in HELD_LOW:
                    lines.append("  assign %s = 1'b0;" % net(bit))
                    continue
                ident = SOURCE_IDS.setdefault(label, "s%d" % len(SOURCE_IDS))
                inputs.add(ident)
                lines.append("  assign %s = %s;" % (net(bit), ident))
                continue
            pins = dict(netlist.inputs(name))
            lines.append("  assign %s = %s;" % (net(bit), verilog_function(
                LIB[netlist.cells[name]["type"]]["functions"][pin], {p: net(x) for p, x in pins.items()})))
            work.extend(pins.values())

    for key, bit in obligations.items():
        visit(bit)
    return lines, inputs


def write_module(path, lines, inputs, all_inputs, outputs):
    with open(path, "w") as f:
        ports = sorted(all_inputs) + sorted(outputs)
        f.write("module view(%s);\n" % ", ".join(ports))
        for i in sorted(all_inputs):
            f.write("  input %s;\n" % i)
        for o, expression in sorted(outputs.items()):
            f.write("  output %s;\n" % o)
        wires = set(re.findall(r"\b[gh]\d+\b", "\n".join(lines)))
        for w in sorted(wires):
            f.write("  wire %s;\n" % w)
        f.write("\n".join(lines) + "\n")
        # Each output goes through two inverters of its own, so that the proof
        # does not take one obligation's output as an assumed-equal point
        # inside another's cone.
        for o, expression in sorted(outputs.items()):
            f.write("  assign %s = ~(~(%s));\n" % (o, expression))
        f.write("endmodule\n")


# Net names differ between the two views (g and h), so that the proof
# matches only inputs and obligations.
def view_net(bit, prefix):
    if bit in ("0", "1"):
        return "1'b" + bit
    if bit in ("x", "z") or bit is None:
        return "1'b0"
    return "%s%d" % (prefix, bit)


# Proof of each obligation by Yosys: the two views, matched output by output
def prove(patched, start, obligations, folder, name):
    gate_bits = {k: v[0] for k, v in obligations.items()}
    gold_bits = {k: v[1] for k, v in obligations.items()}
    gate_lines, gate_inputs = write_view(patched, {k: b for k, b in gate_bits.items() if isinstance(b, int)}, "h")
    gold_lines, gold_inputs = write_view(start, {k: b for k, b in gold_bits.items() if isinstance(b, int)}, "g")
    all_inputs = gate_inputs | gold_inputs
    folder = folder + "/" + name
    os.makedirs(folder, exist_ok=True)
    write_module(folder + "/gate_view.v", gate_lines, gate_inputs, all_inputs, {k: view_net(b, "h") for k, b in gate_bits.items()})
    write_module(folder + "/gold_view.v", gold_lines, gold_inputs, all_inputs, {k: view_net(b, "g") for k, b in gold_bits.items()})
    with open(folder + "/obligations.txt", "w") as f:
        for k, v in sorted(obligations.items(), key=lambda kv: int(kv[0][1:])):
            f.write("%s %s\n" % (k, " ".join(str(x) for x in v)))
    with open(folder + "/sources.txt", "w") as f:
        for label, ident in sorted(SOURCE_IDS.items(), key=lambda kv: int(kv[1][1:])):
            f.write("%s %s\n" % (ident, label))
    script = folder + "/prove.ys"
    with open(script, "w") as f:
        f.write("read_verilog %s/gold_view.v\nrename view gold\n" % folder)
        f.write("read_verilog %s/gate_view.v\nrename view gate\n" % folder)
        f.write("equiv_make gold gate equiv\nhierarchy -top equiv\nequiv_simple\nequiv_status\n")
    log = folder + "/prove.log"
    status = subprocess.run(["yosys", "-q", "-l", log, "-s", script], stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    text = open(log).read()
    m = re.search(r"Found (\d+) \$equiv cells", text)
    if status.returncode != 0 or not m:
        raise SystemExit("the proof did not run: see " + log)
    matched = set(re.findall(r"Presumably equivalent wires: (\S+)_gold", text))
    unproven = set(re.findall(r"Unproven \$equiv \S+: \\(\S+)_gold", text))
    missing = [k for k in obligations if k not in matched]
    if missing:
        raise SystemExit("the proof left %d obligations unmatched (%s): see %s" % (len(missing), missing[0], log))
    return {k for k in obligations if k not in unproven}


def main():
    global LIB
    liberty, patched_path, start_path, out, prefixes = sys.argv[1:6]
    check = sys.argv[6:] == ["--check"]
    if sys.argv[6:] and not check:
        raise SystemExit("usage: cones.py LIBERTY PATCHED.json START.json OUT_DIR PREFIXES [--check]")
    prefix = tuple(prefixes.split())
    LIB = read_liberty(liberty)
    patched = Netlist(patched_path, LIB, ".")
    start = Netlist(start_path, LIB, "/")
    compared = ("D", "RESET_B", "SET_B")

    # registers: new where the start lacks them; for the unit's others the
    # next-state and reset functions are proved equal or found changed
    added = sorted(n for n in patched.registers() if n not in start.cells)
    obligations = {}
    for name in sorted(patched.registers()):
        if name in added or not name.startswith(prefix):
            continue
        for pin in compared:
            a = patched.pin_bit(name, pin)
            b = start.pin_bit(name, pin)
            if (a is None) != (b is None):
                raise SystemExit("register %s has pin %s in one netlist only" % (name, pin))
            if a is not None:
                obligations["r%d" % len(obligations)] = (a, b, name, pin)
    lost = [n for n in start.registers() if n.startswith(prefix) and n not in patched.cells]
    if lost:
        raise SystemExit("registers of the start without a partner: %s" % " ".join(lost[:10]))
    proved = prove(patched, start, obligations, out, "registers")
    changed = [(v[2], v[3]) for k, v in obligations.items() if k not in proved]
    if check:
        os.makedirs(out, exist_ok=True)
        with open(out + "/check.txt", "w") as f:
            f.write("register functions of %s compared %d, proved equal %d, changed %d, new %d\n" % (
                " ".join(prefix), len(obligations), len(proved), len(changed), len(added)))
            for n, p in changed:
                f.write("changed %s %s\n" % (n, p))
            for n in added:
                f.write("new %s\n" % n)
        print(open(out + "/check.txt").read(), end="")
        if changed or added or not obligations:
            raise SystemExit("check: the netlist does not realise the patched synthesis (see %s/check.txt)" % out)
        return

    # start nets by function on the random vectors: candidates for cuts
    by_signature = {}
    for bit, (name, pin) in start.driver.items():
        if name == "port" or not isinstance(bit, int) or bit not in start.names:
            continue
        if start.cells[name]["type"] == "sky130_fd_sc_hd__conb_1":
            continue
        by_signature.setdefault(signature(start.value(bit)), []).append(bit)

    roots = [patched.pin_bit(n, p) for n, p in changed]
    roots += [patched.pin_bit(n, p) for n in added for p in compared if patched.pin_bit(n, p) is not None]
    new_nets = {}
    for n in added:
        for pin in LIB[patched.cells[n]["type"]]["outputs"]:
            bit = patched.pin_bit(n, pin)
            if bit is not None:
                new_nets[bit] = "eco_" + clean(n) + "_" + pin

    # candidate cuts of the cones, each proved before it is used
    candidates = {}
    work = list(roots)
    seen = set()
    while work:
        bit = work.pop()
        if not isinstance(bit, int) or bit in seen or bit in new_nets:
            continue
        seen.add(bit)
        source = patched.driver.get(bit)
        if source and source[0] == "port":
            continue
        value = patched.value(bit)
        options = []
        if value in (0, MASK):
            options = ["1" if value else "0"]
        options += by_signature.get(signature(value), [])
        if options:
            candidates[bit] = options
        if source and not patched.is_source(source[0]):
            work.extend(x for p, x in patched.inputs(source[0]))
    cut_obligations = {}
    for bit, options in candidates.items():
        for option in options:
            cut_obligations["c%d" % len(cut_obligations)] = (bit, option, None, None)
    proved_cuts = prove(patched, start, cut_obligations, out, "cuts")
    cuts = {}
    for key in sorted(proved_cuts, key=lambda k: int(k[1:])):
        bit, option = cut_obligations[key][:2]
        cuts.setdefault(bit, []).append(option)

    # the cones, cut at proved start nets
    cells = {n: patched.cells[n]["type"] for n in added}
    nets = dict(new_nets)
    work = list(roots)
    seen = set()
    while work:
        bit = work.pop()
        if not isinstance(bit, int) or bit in seen or bit in nets or bit in cuts:
            continue
        seen.add(bit)
        name, pin = patched.driver[bit]
        if name == "port":
            continue
        if patched.is_source(name):
            raise SystemExit("cone reaches source %s/%s with no start net of its function" % (name, pin))
        cells[name] = patched.cells[name]["type"]
        nets[bit] = "eco_net_%d" % bit
        work.extend(x for p, x in patched.inputs(name))

    def describe(bit):
        if bit in ("0", "1"):
            return "const" + bit
        if bit in nets:
            return "{new %s}" % nets[bit]
        source = patched.driver.get(bit)
        if source and source[0] == "port":
            return "{port %s}" % source[1]
        if bit in cuts:
            options = cuts[bit]
            if options[0] in ("0", "1"):
                return "const" + options[0]
            return "{start %s}" % " ".join("{%s}" % start.names[o] for o in options)
        return "{open %s}" % patched.names.get(bit, bit)

    with open(out + "/registers.txt", "w") as f:
        for n, p in changed:
            f.write("changed %s %s\n" % (n, p))
        for n in added:
            f.write("new %s\n" % n)
    types = {}
    for n, t in cells.items():
        types[t] = types.get(t, 0) + 1
    with open(out + "/cones.txt", "w") as f:
        f.write("registers of %s compared %d, changed %d, new %d\n" % (" ".join(prefix), len(obligations), len({n for n, p in changed}), len(added)))
        f.write("cut candidates %d, proved %d\n" % (len(cut_obligations), len(proved_cuts)))
        f.write("cells copied %d (new registers %d)\n" % (len(cells), len(added)))
        for t in sorted(types):
            f.write("  %s %d\n" % (t, types[t]))
    with open(out + "/patch_cells.tcl", "w") as f:
        f.write("# generated by flow/eco/cones.py from the patched synthesis; do not edit\n")
        for n in sorted(cells):
            f.write("eco_cell {%s} %s\n" % (eco_name(n, added), cells[n]))
        for n in sorted(cells):
            for p, bits in sorted(patched.cells[n]["connections"].items()):
                f.write("eco_pin {%s} %s %s\n" % (eco_name(n, added), p, describe(bits[0])))
        for n, p in changed:
            f.write("eco_rewire {%s} %s %s\n" % (n, p, describe(patched.pin_bit(n, p))))
    print(open(out + "/cones.txt").read(), end="")


def clean(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def eco_name(name, added):
    return name if name in added else "eco_" + clean(name)


if __name__ == "__main__":
    main()

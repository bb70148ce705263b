#!/usr/bin/env python3
# Writes the spare check's cases: good.def, one bad_*.def a fault, and
# reach.txt. Pins are reached where the kit's cell LEF has them, so the
# kit must be installed: python3 tests/cases/spares/make_cases.py

import copy
import os
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "..", "..", "scripts"))
from spare_check import place_rect, read_cells  # noqa: E402

KIT = "sky130_fd_sc_hd__"
LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef")
ROW = 2720
SITE = 460
ROWS = 8
DIE = (300000, 70000)
CLUSTER = [("tie", "conb_1"), ("inv_0", "inv_2"), ("inv_1", "inv_2"), ("nand2_0", "nand2_1"),
           ("nand2_1", "nand2_1"), ("nor2_0", "nor2_1"), ("nor2_1", "nor2_1"), ("nor2b_0", "nor2b_1"),
           ("nor2b_1", "nor2b_1"), ("a21oi_0", "a21oi_1"), ("o21ai_0", "o21ai_1"), ("mux2_0", "mux2_1"),
           ("xor2_0", "xor2_1"), ("buf_0", "buf_4")]
TIES = {"inv": {"A": "lo"}, "nand2": {"A": "hi", "B": "hi"}, "nor2": {"A": "lo", "B": "lo"},
        "nor2b": {"A": "lo", "B_N": "hi"}, "a21oi": {"A1": "lo", "A2": "lo", "B1": "lo"},
        "o21ai": {"A1": "lo", "A2": "lo", "B1": "hi"}, "mux2": {"A0": "lo", "A1": "lo", "S": "lo"},
        "xor2": {"A": "lo", "B": "lo"}, "buf": {"A": "lo"}}
cells = read_cells(LEF)


class Case:
    def __init__(self):
        self.components = {}
        self.nets = {}
        self.extra = {}
        self.ports = []

    def place(self, name, master, x_sites, row):
        self.components[name] = (KIT + master, 10120 + x_sites * SITE, ROW * (row + 1), "N" if row % 2 == 0 else "FS")

    def connect(self, net, comp, pin, use="SIGNAL"):
        self.nets.setdefault(net, {"use": use, "pins": []})["pins"].append((comp, pin))

    def disconnect(self, comp, pin):
        for net in self.nets.values():
            if (comp, pin) in net["pins"]:
                net["pins"].remove((comp, pin))

    def width(self, name):
        return round(cells[self.components[name][0]]["size"][0] * 1000)

    # the middle of the pin's largest shape, on li1 where it has one
    def access(self, comp, pin):
        master, x, y, orient = self.components[comp]
        cell = cells[master]
        shapes = cell["pins"][pin]["shapes"]
        layer = "li1" if any(s[0] == "li1" for s in shapes) else "met1"
        rects = [place_rect(s[1:], orient, *cell["size"], 0, 0) for s in shapes if s[0] == layer]
        x0, y0, x1, y1 = max(rects, key=lambda r: (r[2] - r[0]) * (r[3] - r[1]))
        px = x + round((x0 + x1) * 500 / 5) * 5
        py = y + round((y0 + y1) * 500 / 5) * 5
        return layer, px, py

    def pin_box(self, comp, pin):
        master, x, y, orient = self.components[comp]
        cell = cells[master]
        rects = [place_rect(s[1:], orient, *cell["size"], 0, 0) for s in cell["pins"][pin]["shapes"]]
        return (x + round(min(r[0] for r in rects) * 1000), y + round(min(r[1] for r in rects) * 1000),
                x + round(max(r[2] for r in rects) * 1000), y + round(max(r[3] for r in rects) * 1000))

    # Each pin is reached by an mcon and a via to met2, which climbs to
    # the net's own met3 track above the rows.
    def routing(self, name, track):
        paths = []
        points = []
        for comp, pin in self.nets[name]["pins"]:
            if comp == "PIN":
                continue
            layer, x, y = self.access(comp, pin)
            if layer == "li1":
                paths.append(f"li1 ( {x} {y} ) L1M1_PR")
            paths.append(f"met1 ( {x} {y} ) M1M2_PR")
            paths.append(f"met2 ( {x} {y} ) ( * {track} )")
            paths.append(f"met2 ( {x} {track} ) M2M3_PR")
            points.append(x)
        if len(points) > 1:
            paths.append(f"met3 ( {min(points)} {track} ) ( {max(points)} * )")
        return paths + self.extra.get(name, [])

    def text(self, design="spare_case"):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
                 "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;"]
        for row in range(ROWS):
            lines.append(f"ROW ROW_{row} unithd 10120 {ROW * (row + 1)} {'N' if row % 2 == 0 else 'FS'} "
                         f"DO 600 BY 1 STEP {SITE} 0 ;")
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, (master, x, y, orient) in sorted(self.components.items()):
            source = " + SOURCE DIST" if "__fill" in master or "__tap" in master else ""
            lines.append(f"    - {name} {master}{source} + PLACED ( {x} {y} ) {orient} ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.ports)} ;")
        for k, port in enumerate(sorted(self.ports)):
            lines.append(f"    - {port} + NET {port} + DIRECTION INPUT + USE SIGNAL")
            lines.append("      + PORT")
            lines.append("        + LAYER met3 ( -150 -150 ) ( 150 150 )")
            lines.append(f"        + PLACED ( 300 {30000 + 1000 * k} ) N ;")
        lines.append("END PINS")
        lines.append("SPECIALNETS 2 ;")
        for supply, pin, first in (("VDD", "VPWR", 1), ("VSS", "VGND", 0)):
            lines.append(f"    - {supply} ( * {pin} ) + USE {'POWER' if supply == 'VDD' else 'GROUND'}")
            rails = [f"met1 480 + SHAPE FOLLOWPIN ( 10120 {ROW * (k + 1)} ) ( {10120 + 600 * SITE} * )"
                     for k in range(first, ROWS + 1, 2)]
            lines.append("      + ROUTED " + "\n      NEW ".join(rails) + " ;")
        lines.append("END SPECIALNETS")
        lines.append(f"NETS {len(self.nets)} ;")
        for k, name in enumerate(sorted(self.nets)):
            net = self.nets[name]
            pins = " ".join(f"( {comp} {pin} )" for comp, pin in net["pins"])
            lines.append(f"    - {name} {pins} + USE {net['use']}")
            paths = self.routing(name, 26000 + 340 * k)
            if paths:
                lines.append("      + ROUTED " + "\n      NEW ".join(paths))
            lines[-1] += " ;"
        lines.append("END NETS")
        lines.append("END DESIGN")
        return "\n".join(lines) + "\n"


def good():
    case = Case()
    case.ports = ["clk", "scan_en", "scan_in", "scan_out", "rst_n", "in_a", "in_b", "test_mode"]

    # two clusters, the gates in one row and the flop in the next
    for k, start in ((0, 40), (1, 300)):
        x = start
        for suffix, master in CLUSTER:
            name = f"spare_c{k}_{suffix}"
            case.place(name, master, x, 2)
            x += case.width(name) // SITE
        case.place(f"spare_c{k}_flop_0", "sdfrtp_1", start, 3)
        case.connect(f"spare_c{k}_lo", f"spare_c{k}_tie", "LO")
        case.connect(f"spare_c{k}_hi", f"spare_c{k}_tie", "HI")
        for suffix, master in CLUSTER[1:]:
            for pin, level in TIES[suffix.rsplit("_", 1)[0]].items():
                case.connect(f"spare_c{k}_{level}", f"spare_c{k}_{suffix}", pin)
        case.connect(f"spare_c{k}_lo", f"spare_c{k}_flop_0", "D")
        case.connect(f"spare_c{k}_hi", f"spare_c{k}_flop_0", "RESET_B")

    # registers of the units, the spares' references among them
    case.place("u_a/state_reg", "sdfrtp_1", 80, 3)
    case.place("u_b/state_reg", "sdfrtp_1", 340, 3)
    case.place("u_b/last_reg", "sdfrtp_1", 380, 5)
    case.place("clock_leaf_0", "clkbuf_4", 200, 4)
    case.connect("clk", "PIN", "clk", "CLOCK")
    case.connect("clk", "clock_leaf_0", "A", "CLOCK")
    case.connect("clknet_leaf_0", "clock_leaf_0", "X", "CLOCK")
    registers = ["u_a/state_reg", "spare_c0_flop_0", "u_b/state_reg", "spare_c1_flop_0", "u_b/last_reg"]
    for register in registers:
        case.connect("clknet_leaf_0", register, "CLK", "CLOCK")
        case.connect("scan_en", register, "SCE")
    case.connect("scan_en", "PIN", "scan_en")
    for register in ("u_a/state_reg", "u_b/state_reg", "u_b/last_reg"):
        case.connect("rst_n", register, "RESET_B")
    case.connect("rst_n", "PIN", "rst_n")

    # The chain: scan_in, u_a/state_reg, spare 0, u_b/state_reg, spare 1,
    # a hold buffer and u_b/last_reg.
    case.connect("scan_in", "PIN", "scan_in")
    case.connect("scan_in", "u_a/state_reg", "SCD")
    case.place("hold_1", "dlygate4sd3_1", 400, 4)
    for previous, register, net in (("u_a/state_reg", "spare_c0_flop_0", "u_a/state"),
                                    ("spare_c0_flop_0", "u_b/state_reg", "spare_c0_q"),
                                    ("u_b/state_reg", "spare_c1_flop_0", "u_b/state")):
        case.connect(net, previous, "Q")
        case.connect(net, register, "SCD")
    case.connect("spare_c1_q", "spare_c1_flop_0", "Q")
    case.connect("spare_c1_q", "hold_1", "A")
    case.connect("net_hold_1", "hold_1", "X")
    case.connect("net_hold_1", "u_b/last_reg", "SCD")
    case.connect("u_b/last", "u_b/last_reg", "Q")
    case.connect("u_b/last", "PIN", "scan_out")

    # logic of the units, spread along the rows
    for unit, port, sites in (("u_a", "in_a", (20, 60, 100, 140)), ("u_b", "in_b", (280, 330, 390, 450))):
        case.connect(f"{unit}/in", "PIN", port)
        for n, x in enumerate(sites):
            gate = f"{unit}/gate_{n}"
            case.place(gate, "nand2_1", x, 0 if n % 2 else 6)
            case.connect(f"{unit}/in", gate, "B")
            case.connect(f"{unit}/state" if unit == "u_a" or n else "u_b/last", gate, "A")
            case.connect(f"{unit}/next_{n}", gate, "Y")
        case.connect(f"{unit}/next_0", f"{unit}/state_reg", "D")
    case.connect("u_b/next_1", "u_b/last_reg", "D")
    case.place("rebuffer_1", "buf_1", 240, 1)
    case.connect("u_a/next_2", "rebuffer_1", "A")

    # cells that are not logic, some far from every cluster
    case.place("FILLER_0_590", "fill_8", 590, 0)
    case.place("TAP_0_580", "tapvpwrvgnd_1", 580, 0)
    case.place("ANTENNA_1", "diode_2", 585, 1)
    case.place("PHY_EDGE_ROW_7_Right_7", "decap_3", 590, 7)
    return case


def write(name, case):
    with open(os.path.join(here, name), "w") as stream:
        stream.write(case.text())


def main():
    base = good()
    write("good.def", base)

    # an input tied at the wrong level
    case = copy.deepcopy(base)
    case.disconnect("spare_c0_nor2_0", "A")
    case.connect("spare_c0_hi", "spare_c0_nor2_0", "A")
    write("bad_tie_level.def", case)

    # an input on a functional net
    case = copy.deepcopy(base)
    case.disconnect("spare_c0_nand2_1", "B")
    case.connect("u_a/in", "spare_c0_nand2_1", "B")
    write("bad_tie_functional.def", case)

    # an output on a net
    case = copy.deepcopy(base)
    case.disconnect("u_b/gate_3", "A")
    case.connect("u_b/spare_out", "spare_c1_inv_0", "Y")
    case.connect("u_b/spare_out", "u_b/gate_3", "A")
    write("bad_output_net.def", case)

    # a spare flop and its reference on a clock gate's output
    case = copy.deepcopy(base)
    case.place("u_b/clock_gate", "sdlclkp_1", 320, 5)
    case.connect("clknet_leaf_0", "u_b/clock_gate", "CLK", "CLOCK")
    case.connect("u_b/in", "u_b/clock_gate", "GATE")
    case.connect("scan_en", "u_b/clock_gate", "SCE")
    case.connect("u_b/gated_clk", "u_b/clock_gate", "GCLK", "CLOCK")
    for register in ("u_b/state_reg", "spare_c1_flop_0"):
        case.disconnect(register, "CLK")
        case.connect("u_b/gated_clk", register, "CLK")
    write("bad_flop_gated.def", case)

    # a chain joint that inverts: one inverter in place of the hold buffer
    case = copy.deepcopy(base)
    _, x, y, orient = case.components["hold_1"]
    case.components["hold_1"] = (KIT + "inv_1", x, y, orient)
    case.disconnect("hold_1", "X")
    case.connect("net_hold_1", "hold_1", "Y")
    write("bad_flop_inverted.def", case)

    # a spare flop's scan enable on another net than its reference's
    case = copy.deepcopy(base)
    case.disconnect("spare_c1_flop_0", "SCE")
    case.connect("test_mode", "PIN", "test_mode")
    case.connect("test_mode", "spare_c1_flop_0", "SCE")
    write("bad_flop_sce.def", case)

    # a tie net drawn partly in li1
    case = copy.deepcopy(base)
    _, x0, y0 = case.access("spare_c0_nor2_0", "A")
    _, x1, y1 = case.access("spare_c0_nor2_1", "A")
    case.extra["spare_c0_lo"] = [f"li1 ( {x0} {y0} ) ( {x1} * )", f"li1 ( {x1} {y0} ) ( * {y1} )"]
    write("bad_li1_spare.def", case)

    # another net's li1 wire across a spare
    case = copy.deepcopy(base)
    box = case.pin_box("spare_c0_xor2_0", "A")
    y = (box[1] + box[3]) // 2 // 5 * 5
    _, x, _, _ = case.components["spare_c0_xor2_0"]
    case.extra["u_a/in"] = [f"li1 ( {x - 1000} {y} ) ( {x + case.width('spare_c0_xor2_0') + 1000} * )"]
    write("bad_li1_other.def", case)

    # another net's met1 over an open output, with no room for an mcon
    case = copy.deepcopy(base)
    x0, y0, x1, y1 = case.pin_box("spare_c0_mux2_0", "X")
    case.extra["u_a/in"] = [f"met1 ( {x0} {y0} ) RECT ( -100 -100 {x1 - x0 + 100} {y1 - y0 + 100} )"]
    write("bad_access.def", case)

    # a logic cell of u_b beyond its reach
    case = copy.deepcopy(base)
    case.place("u_b/gate_far", "nand2_1", 590, 4)
    case.connect("u_b/in", "u_b/gate_far", "B")
    write("bad_reach.def", case)

    # a spare of another cell than the plan's
    case = copy.deepcopy(base)
    _, x, y, orient = case.components["spare_c1_buf_0"]
    case.components["spare_c1_buf_0"] = (KIT + "buf_1", x, y, orient)
    write("bad_counts.def", case)

    # no spare at all
    case = copy.deepcopy(base)
    case.components = {name: value for name, value in case.components.items() if not name.startswith("spare_")}
    case.nets = {name: net for name, net in case.nets.items() if not name.startswith("spare_")}
    for net in case.nets.values():
        net["pins"] = [(comp, pin) for comp, pin in net["pins"] if not comp.startswith("spare_")]
    case.connect("u_a/state", "u_b/state_reg", "SCD")
    case.connect("u_b/state", "hold_1", "A")
    write("bad_none.def", case)

    # a via that no LEF or DEF defines
    case = copy.deepcopy(base)
    _, x, y = case.access("u_b/gate_0", "Y")
    case.extra["u_b/next_0"] = [f"met1 ( {x} {y} ) M1M2_UNKNOWN"]
    write("bad_unreadable.def", case)

    with open(os.path.join(here, "reach.txt"), "w") as stream:
        stream.write("# level unit max_um\nspare_case * 100\nspare_case u_a 60\nother_level * 10\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Maps an ECO's patch module to library cells with Yosys, leaving out the
# cells that the flow's synthesis may not use (SYNTH_DONT_USE, as globs).
# Yosys's abc takes only whole cell names, so the globs are expanded here.
#
# usage: map_patch.py LIBERTY VERILOG MODULE OUT.json LOG

import fnmatch
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cones  # noqa: E402

liberty, verilog, module, out, log = sys.argv[1:6]
patterns = os.environ.get("SYNTH_DONT_USE", "").split()
if not patterns:
    raise SystemExit("map_patch: SYNTH_DONT_USE is not set")
cells = cones.read_liberty(liberty)
barred = sorted(c for c in cells if any(fnmatch.fnmatch(c, p) for p in patterns))
script = "; ".join([
    "read_liberty -lib %s" % liberty,
    "read_verilog %s" % verilog,
    # mapped module by module and flattened after, so that copies that a
    # patch keeps in instances of their own stay copies
    "synth -top %s" % module,
    "abc -liberty %s %s" % (liberty, " ".join("-dont_use " + c for c in barred)),
    "flatten",
    "opt_clean -purge",
    "stat -liberty %s" % liberty,
    "write_json %s" % out,
])
status = subprocess.run(["yosys", "-q", "-l", log, "-p", script], stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
if status.returncode != 0:
    raise SystemExit("map_patch: Yosys failed, see " + log)
print("map_patch: %s mapped with %d cells barred" % (module, len(barred)))
